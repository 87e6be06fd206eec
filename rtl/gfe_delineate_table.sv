// Word exit for every entry position and state of the boundary loop.
module gfe_delineate_table (
  input  logic [31:0][16:0] successor,       // y + 4 + corrected PLI
  input  logic [31:0]       clean,
  input  logic [31:0]       accept,          // clean or correctable
  input  logic [27:1]       hunt_found,      // result of a hunt that starts at p
  input  logic [27:1]       hunt_node,
  input  logic [27:1][4:0]  hunt_position,
  output logic [27:0][6:0]  sync_exit,       // {state, last position}
  output logic [27:0][6:0]  presync_exit,
  output logic [15:0][5:0]  sync_upper,      // {live, SYNC check, position - 16}
  output logic [15:0][5:0]  presync_upper,
  output logic [31:0]       idle
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  logic [27:0]      in_word;   // next header starts in this word
  logic [27:0][4:0] target;

  always_comb begin
    for (int y = 0; y < 28; y++) begin
      in_word[y] = successor[y][16:5] == 12'd0;
      target[y] = successor[y][4:0];
    end
    for (int y = 0; y < 32; y++) begin
      idle[y] = successor[y] == 17'(y + 4);
    end
  end

  // Hunt from p, the last positions from the flags alone
  logic [32:1]      found_all;
  logic [32:1]      node_all;
  logic [32:1][4:0] position_all;

  always_comb begin
    found_all[32] = 1'b0;
    node_all[32] = 1'b0;
    position_all[32] = 5'd31;
    for (int p = 28; p < 32; p++) begin
      found_all[p] = |(clean[31:28] >> (p - 28));
      node_all[p] = 1'b0;
      position_all[p] = 5'd31;
      for (int c = 31; c >= p; c--) begin
        if (clean[c]) begin
          position_all[p] = 5'(c);
        end
      end
    end
    found_all[27:1] = hunt_found[27:1];
    node_all[27:1] = hunt_node[27:1];
    position_all[27:1] = hunt_position[27:1];
  end

  // UPPER HALF
  // Every successor lies at least four bytes on, so each position takes its
  // exit from positions that are already resolved.
  for (genvar y = 16; y < 32; y++) begin : g_upper
    logic [6:0]       sync_all;
    logic [6:0]       presync_all;
    logic [6:0]       accepted_exit;
    logic [6:0]       rejected_exit;
    logic [31:0][6:0] rejected_arm;

    for (genvar z = 0; z < 32; z++) begin : g_arm
      if (y < 27 && z >= y + 5) begin : g_rejected
        assign rejected_arm[z] = {7{position_all[y + 1] == 5'(z)}} & g_upper[z].presync_all;
      end else begin : g_no_rejected
        assign rejected_arm[z] = 7'd0;
      end
    end

    if (y < 28) begin : g_chained
      logic [31:0][6:0] accepted_arm;

      for (genvar z = 0; z < 32; z++) begin : g_arm
        if (z >= y + 4) begin : g_accepted
          assign accepted_arm[z] = {7{target[y] == 5'(z)}} & g_upper[z].sync_all;
        end else begin : g_no_accepted
          assign accepted_arm[z] = 7'd0;
        end
      end

      always_comb begin
        if (in_word[y]) begin
          accepted_exit = 7'd0;
          for (int z = 0; z < 32; z++) begin
            accepted_exit = accepted_exit | accepted_arm[z];
          end
        end else begin
          accepted_exit = {SYNC, 5'(y)};
        end
      end
    end else begin : g_last
      assign accepted_exit = {SYNC, 5'(y)};
    end

    always_comb begin
      if (node_all[y + 1]) begin
        rejected_exit = 7'd0;
        for (int z = 0; z < 32; z++) begin
          rejected_exit = rejected_exit | rejected_arm[z];
        end
      end else if (found_all[y + 1]) begin
        rejected_exit = {PRESYNC, position_all[y + 1]};
      end else begin
        rejected_exit = {HUNT, position_all[y + 1]};
      end
    end

    assign sync_all = accept[y] ? accepted_exit : rejected_exit;
    assign presync_all = clean[y] ? accepted_exit : rejected_exit;
  end

  // LOWER HALF
  // Positions below 16 resolve to the first header check at 16 or later,
  // {1, 0, SYNC check, position}, or to an exit, {0, state, last position}.
  for (genvar y = 0; y < 16; y++) begin : g_lower
    logic [7:0]       sync_all;
    logic [7:0]       presync_all;
    logic [7:0]       accepted_exit;
    logic [7:0]       rejected_exit;
    logic [15:0][7:0] accepted_arm;
    logic [15:0][7:0] rejected_arm;

    for (genvar z = 0; z < 16; z++) begin : g_arm
      if (z >= y + 4) begin : g_accepted
        assign accepted_arm[z] = {8{target[y] == 5'(z)}} & g_lower[z].sync_all;
      end else begin : g_no_accepted
        assign accepted_arm[z] = 8'd0;
      end
      if (z >= y + 5) begin : g_rejected
        assign rejected_arm[z] = {8{position_all[y + 1] == 5'(z)}} & g_lower[z].presync_all;
      end else begin : g_no_rejected
        assign rejected_arm[z] = 8'd0;
      end
    end

    always_comb begin
      if (!in_word[y]) begin
        accepted_exit = {1'b0, SYNC, 5'(y)};
      end else if (target[y][4]) begin
        accepted_exit = {3'b101, target[y]};
      end else begin
        accepted_exit = 8'd0;
        for (int z = 0; z < 16; z++) begin
          accepted_exit = accepted_exit | accepted_arm[z];
        end
      end
    end

    always_comb begin
      if (!node_all[y + 1]) begin
        rejected_exit = {1'b0, found_all[y + 1] ? PRESYNC : HUNT, position_all[y + 1]};
      end else if (position_all[y + 1][4]) begin
        rejected_exit = {3'b100, position_all[y + 1]};
      end else begin
        rejected_exit = 8'd0;
        for (int z = 0; z < 16; z++) begin
          rejected_exit = rejected_exit | rejected_arm[z];
        end
      end
    end

    assign sync_all = accept[y] ? accepted_exit : rejected_exit;
    assign presync_all = clean[y] ? accepted_exit : rejected_exit;
  end

  // JOIN OF THE HALVES
  logic [15:0][6:0] upper_sync;
  logic [15:0][6:0] upper_presync;

  for (genvar z = 0; z < 16; z++) begin : g_upper_out
    assign upper_sync[z] = g_upper[z + 16].sync_all;
    assign upper_presync[z] = g_upper[z + 16].presync_all;
  end

  // Exit through the first check in the upper half
  for (genvar y = 0; y < 16; y++) begin : g_join
    logic [7:0]       sync_lower;
    logic [7:0]       presync_lower;
    logic [15:0][6:0] sync_arm;
    logic [15:0][6:0] presync_arm;
    logic [6:0]       sync_joined;
    logic [6:0]       presync_joined;

    assign sync_lower = g_lower[y].sync_all;
    assign presync_lower = g_lower[y].presync_all;

    for (genvar z = 0; z < 16; z++) begin : g_arm
      assign sync_arm[z] = {7{sync_lower[3:0] == 4'(z)}} & (sync_lower[5] ? upper_sync[z] : upper_presync[z]);
      assign presync_arm[z] = {7{presync_lower[3:0] == 4'(z)}} & (presync_lower[5] ? upper_sync[z] : upper_presync[z]);
    end

    always_comb begin
      sync_joined = 7'd0;
      presync_joined = 7'd0;
      for (int z = 0; z < 16; z++) begin
        sync_joined = sync_joined | sync_arm[z];
        presync_joined = presync_joined | presync_arm[z];
      end
    end

    assign sync_exit[y] = sync_lower[7] ? sync_joined : sync_lower[6:0];
    assign presync_exit[y] = presync_lower[7] ? presync_joined : presync_lower[6:0];
    assign sync_upper[y] = {sync_lower[7], sync_lower[5], sync_lower[3:0]};
    assign presync_upper[y] = {presync_lower[7], presync_lower[5], presync_lower[3:0]};
  end

  for (genvar y = 16; y < 28; y++) begin : g_direct
    assign sync_exit[y] = g_upper[y].sync_all;
    assign presync_exit[y] = g_upper[y].presync_all;
  end

endmodule
