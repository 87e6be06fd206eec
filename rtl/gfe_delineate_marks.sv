// Payload, start and end marks of a word from its visited headers.
module gfe_delineate_marks (
  input  logic [31:0] visit,           // a header check falls on this byte
  input  logic [27:0] marked,          // the header opens a frame in SYNC
  input  logic        carry_sync,      // the word starts inside a frame in SYNC
  input  logic        carry_pending,   // that frame's payload has not started yet
  input  logic [1:0]  carry_tail,      // byte where it starts
  input  logic [5:0]  carry_end,       // first byte after it, 32 if none here
  input  logic        exit_zero,       // the next header starts the next word
  output logic [31:0] payload,
  output logic [31:0] start,
  output logic [31:0] stop
);

  logic open_in;

  assign open_in = carry_sync & ~carry_pending & (carry_end != 6'd0);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      start[b] = carry_sync & carry_pending & (carry_tail == 2'(b)) & (carry_end > 6'(b));
    end
    for (int b = 4; b < 32; b++) begin
      start[b] = marked[b - 4] & ~visit[b];
    end
  end

  // PAYLOAD SCAN
  // A payload area opens at a start mark and closes at the next header
  for (genvar level = 0; level < 6; level++) begin : g_scan
    logic [31:0] set;
    logic [31:0] hold;

    if (level == 0) begin : g_leaf
      assign set = start;
      assign hold = ~visit;
    end else begin : g_join
      localparam int STEP = 1 << (level - 1);
      always_comb begin
        for (int b = 0; b < 32; b++) begin
          if (b >= STEP) begin
            set[b] = g_scan[level - 1].set[b] | (g_scan[level - 1].hold[b] & g_scan[level - 1].set[b - STEP]);
            hold[b] = g_scan[level - 1].hold[b] & g_scan[level - 1].hold[b - STEP];
          end else begin
            set[b] = g_scan[level - 1].set[b];
            hold[b] = g_scan[level - 1].hold[b];
          end
        end
      end
    end
  end

  assign payload = g_scan[5].set | (g_scan[5].hold & {32{open_in}});

  // END MARKS
  always_comb begin
    for (int b = 0; b < 31; b++) begin
      stop[b] = payload[b] & visit[b + 1];
    end
    stop[31] = payload[31] & exit_zero;
  end

endmodule
