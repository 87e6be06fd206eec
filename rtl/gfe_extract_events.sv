// Spreads the drop counts of each cycle into one pulse a reason a cycle.
module gfe_extract_events (
  input  logic       clk,
  input  logic       rst,
  input  logic       fcs_fail,
  input  logic [2:0] count_runt,
  input  logic       count_oversize,
  input  logic [2:0] count_thec,
  input  logic [2:0] count_unknown,
  input  logic       count_abort,
  input  logic [2:0] count_cmf,
  input  logic       overrun,
  input  logic [7:0] cmf_upi_last,
  output logic [7:0] ev_drop,
  output logic [7:0] cmf_upi
);

  // Several short frames can end in one word, but the counters take one
  // event a reason a cycle, so the surplus waits here.
  logic [2:0] arriving [8];
  logic [7:0] pending [8];
  logic [8:0] sum [8];
  logic [7:0] leaving;

  always_comb begin
    arriving[0] = {2'd0, fcs_fail};
    arriving[1] = count_runt;
    arriving[2] = {2'd0, count_oversize};
    arriving[3] = count_thec;
    arriving[4] = count_unknown;
    arriving[5] = {2'd0, count_abort};
    arriving[6] = count_cmf;
    arriving[7] = {2'd0, overrun};
    for (int r = 0; r < 8; r++) begin
      leaving[r] = pending[r] != 8'd0;
      sum[r] = {1'b0, pending[r]} + {6'd0, arriving[r]} - {8'd0, leaving[r]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_drop <= 8'd0;
      cmf_upi <= 8'd0;
      for (int r = 0; r < 8; r++) begin
        pending[r] <= 8'd0;
      end
    end else begin
      ev_drop <= leaving;
      cmf_upi <= cmf_upi_last;
      for (int r = 0; r < 8; r++) begin
        pending[r] <= sum[r][8] ? 8'hff : sum[r][7:0];
      end
    end
  end

  // CHECKS
  for (genvar r = 0; r < 8; r++) begin : g_check
    no_lost_event: assert property (@(posedge clk) disable iff (rst !== 1'b0) !sum[r][8]);
  end

endmodule
