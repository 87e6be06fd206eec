// Scan shift through every chain of the placed gfe netlist.
`timescale 1ns/10ps

module scan_tb;

  import scan_chains::*;

  localparam realtime HALF     = 2.0;   // all three clocks at 4 ns in shift
  localparam int      MARGIN   = 32;    // stream bits beyond the longest chain
  localparam int      REPORTED = 5;     // mismatches printed for each chain

  // PORTS
  logic              clk_core;
  logic              clk_otn;
  logic              clk_reg;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  gfe dut (
    .clk_core     (clk_core),
    .clk_otn      (clk_otn),
    .clk_reg      (clk_reg),
    .rst_core_n   (1'b1),
    .rst_otn_n    (1'b1),
    .rst_reg_n    (1'b1),
    .odu_data     (256'd0),
    .odu_valid    (1'b0),
    .odu_frame    (1'b0),
    .shim_request (3'd0),
    .shim_block   (),
    .shim_valid   (),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (),
    .reg_rdata    (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // STREAMS
  // Each chain gets its own pseudo-random stream followed by the complement of that stream, so
  // every flop shifts both values and a chain of the wrong length or polarity shows at once.
  int stream_length;
  bit stream [CHAINS][];

  task automatic build_streams();
    int longest;
    logic [15:0] lfsr;

    longest = 0;
    for (int k = 0; k < CHAINS; k++) begin
      longest = LENGTH[k] > longest ? LENGTH[k] : longest;
    end
    stream_length = 2 * (longest + MARGIN);
    for (int k = 0; k < CHAINS; k++) begin
      stream[k] = new[stream_length];
      lfsr = 16'hace1 + 16'(k);
      for (int t = 0; t < stream_length / 2; t++) begin
        lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
        stream[k][t] = lfsr[0];
        stream[k][t + stream_length / 2] = !lfsr[0];
      end
    end
  endtask

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];

  initial begin
    int total_checked;
    int total_wrong;

    clk_core = 1'b0;
    clk_otn = 1'b0;
    clk_reg = 1'b0;
    scan_in = '0;
    build_streams();
    for (int k = 0; k < CHAINS; k++) begin
      if (LENGTH[k] == 0) begin
        $display("scan: chain %0d has no flops", k);
        wrong[k]++;
      end
    end

    // Inputs change on the falling edge and outputs are read just before the next one, so after
    // rising edge n scan_out[k] holds the bit applied before edge n - LENGTH[k] + 1.
    for (int n = 0; n < stream_length; n++) begin
      for (int k = 0; k < CHAINS; k++) begin
        scan_in[k] = stream[k][n];
      end
      #(HALF);
      clk_core = 1'b1;
      clk_otn = 1'b1;
      clk_reg = 1'b1;
      #(HALF);
      clk_core = 1'b0;
      clk_otn = 1'b0;
      clk_reg = 1'b0;
      for (int k = 0; k < CHAINS; k++) begin
        if (LENGTH[k] > 0 && n + 1 >= LENGTH[k]) begin
          logic expected;

          expected = stream[k][n + 1 - LENGTH[k]] ^ INVERT[k];
          checked[k]++;
          if (scan_out[k] !== expected) begin
            wrong[k]++;
            if (wrong[k] <= REPORTED) begin
              $display("scan: chain %0d, shift %0d: scan_out is %b, expected %b", k, n + 1, scan_out[k], expected);
            end
          end
        end
      end
    end

    // RESULT
    total_checked = 0;
    total_wrong = 0;
    for (int k = 0; k < CHAINS; k++) begin
      $display("scan: chain %0d, %0d flops, %0d bits checked, %0d wrong", k, LENGTH[k], checked[k], wrong[k]);
      total_checked += checked[k];
      total_wrong += wrong[k];
    end
    $display("scan: %0d shifts, %0d bits checked, %0d wrong", stream_length, total_checked, total_wrong);
    if (total_wrong == 0 && total_checked > 0) begin
      $display("scan: PASS");
    end else begin
      $display("scan: FAIL");
    end
    $finish;
  end

endmodule
