// Word exits for a header expected in the last four byte positions.
module gfe_delineate_tail (
  input  logic [3:0]      clean,         // positions 28 to 31
  input  logic [3:0]      accept,
  output logic [3:0][6:0] sync_exit,     // {state, last position}
  output logic [3:0][6:0] presync_exit
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  logic [4:0][6:0] hunt_exit;   // hunt from position 28 + i

  // Any successor of these positions lies in the next word, so a clean
  // candidate found by the hunt always leaves the word in PRESYNC.
  always_comb begin
    hunt_exit[4] = {HUNT, 5'd31};
    for (int i = 3; i >= 0; i--) begin
      if (clean[i]) begin
        hunt_exit[i] = {PRESYNC, 5'(28 + i)};
      end else begin
        hunt_exit[i] = hunt_exit[i + 1];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      sync_exit[i] = accept[i] ? {SYNC, 5'(28 + i)} : hunt_exit[i + 1];
      presync_exit[i] = clean[i] ? {SYNC, 5'(28 + i)} : hunt_exit[i + 1];
    end
  end

endmodule
