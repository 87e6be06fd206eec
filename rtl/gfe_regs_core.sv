// Register file on clk_core: access handshake, CONFIG, STATUS and the statistics counters.
module gfe_regs_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        access_req,         // from clk_reg, not yet synchronized
  input  logic        access_write,       // held from request to acknowledge
  input  logic [11:0] access_addr,
  input  logic [13:0] access_wdata,
  output logic        access_ack,
  output logic [31:0] access_rdata,       // held from acknowledge to the fall of the request

  output logic [13:0] cfg_max_length,

  input  logic [1:0]  dl_state,
  input  logic        ev_odu_frame,
  input  logic [3:0]  ev_corrected,
  input  logic [3:0]  ev_sync_loss,
  input  logic [3:0]  ev_idle,
  input  logic [7:0]  ev_drop,
  input  logic [7:0]  cmf_upi,
  input  logic        ev_stored,
  input  logic [13:0] ev_stored_length,
  input  logic        ev_full,
  input  logic        ev_sent
);

  localparam logic [31:0] BLOCK_ID = 32'h4746_4531;
  localparam logic [13:0] MAX_LENGTH_RESET = 14'd9600;
  localparam int COUNTERS = 15;

  // HANDSHAKE
  logic req_core;
  logic start;
  logic captured;
  logic perform;

  gfe_sync2 u_req_sync (
    .clk (clk),
    .d   (access_req),
    .q   (req_core)
  );

  assign start = req_core && !captured && !access_ack && !rst;
  assign perform = captured;

  // A reset leaves a raised acknowledge up until the request falls. Dropping
  // it early could make the clk_reg side miss it and wait forever, or let a
  // stale request start a second access whose acknowledge would answer the
  // next one.
  always_ff @(posedge clk) begin
    captured <= start;
    if (rst) begin
      access_ack <= access_ack && req_core;
    end else if (captured) begin
      access_ack <= 1'b1;
    end else if (!req_core) begin
      access_ack <= 1'b0;
    end
  end

  // Request capture
  logic        capture_clk;
  logic        write;
  logic [11:0] addr;
  logic [13:0] wdata;

  gfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write <= access_write;
    addr <= access_addr;
    wdata <= access_wdata;
  end

  // CONFIG
  logic config_load;
  logic config_clk;

  assign config_load = rst || (perform && write && addr == 12'h001);

  gfe_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (config_load),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      cfg_max_length <= MAX_LENGTH_RESET;
    end else begin
      cfg_max_length <= wdata;
    end
  end

  // STATUS
  logic       cmf_seen;
  logic [7:0] cmf_upi_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmf_seen <= 1'b0;
      cmf_upi_last <= '0;
    end else if (ev_drop[6]) begin
      cmf_seen <= 1'b1;
      cmf_upi_last <= cmf_upi;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0] counts;

  gfe_counter u_rx_frames_ok (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_stored),
    .count (counts[0])
  );

  gfe_counter #(
    .STEP_WIDTH (14)
  ) u_rx_bytes_ok (
    .clk   (clk),
    .rst   (rst),
    .step  ({14{ev_stored}} & ev_stored_length),
    .count (counts[1])
  );

  gfe_counter u_tx_frames (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_sent),
    .count (counts[2])
  );

  // Drop reasons in ev_drop order: FCS, runt, oversize, tHEC, unknown
  for (genvar i = 0; i < 5; i++) begin : g_drop
    gfe_counter u_drop (
      .clk   (clk),
      .rst   (rst),
      .step  (ev_drop[i]),
      .count (counts[3 + i])
    );
  end

  // The buffer and the extraction's output queue can each drop a frame as full in one cycle
  gfe_counter #(
    .STEP_WIDTH (2)
  ) u_drop_full (
    .clk   (clk),
    .rst   (rst),
    .step  (2'(ev_full) + 2'(ev_drop[7])),
    .count (counts[8])
  );

  gfe_counter u_drop_abort (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_drop[5]),
    .count (counts[9])
  );

  gfe_counter u_cmf_frames (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_drop[6]),
    .count (counts[10])
  );

  gfe_counter #(
    .STEP_WIDTH (4)
  ) u_idle_frames (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_idle),
    .count (counts[11])
  );

  gfe_counter #(
    .STEP_WIDTH (4)
  ) u_chec_corrected (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_corrected),
    .count (counts[12])
  );

  gfe_counter #(
    .STEP_WIDTH (4)
  ) u_sync_loss (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_sync_loss),
    .count (counts[13])
  );

  gfe_counter u_odu_frames (
    .clk   (clk),
    .rst   (rst),
    .step  (ev_odu_frame),
    .count (counts[14])
  );

  // READ
  // The counters are sampled before this edge's increment, so a read in the
  // cycle of an increment returns the old value.
  logic [31:0] read_value;
  logic        read_clk;

  always_comb begin
    read_value = '0;
    case (addr)
      12'h000: read_value = BLOCK_ID;
      12'h001: read_value = {18'd0, cfg_max_length};
      12'h002: read_value = {15'd0, cmf_seen, cmf_upi_last, 6'd0, dl_state};
      default: begin
        if (addr[11:4] == 8'h01 && addr[3:0] != 4'hf) begin
          read_value = counts[addr[3:0]];
        end
      end
    endcase
  end

  gfe_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (perform),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    access_rdata <= read_value;
  end

  // CHECKS
  core_no_ack_in_reset: assert property (
    @(posedge clk) rst && !access_ack |=> !access_ack
  );

  core_ack_after_access: assert property (
    @(posedge clk) $rose(access_ack) |-> $past(perform)
  );

endmodule
