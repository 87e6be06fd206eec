// GFP-F core header delineation, one 256-bit word per cycle.
module gfe_delineate (
  input  logic         clk,
  input  logic         rst,
  input  logic         fifo_valid,
  input  logic [255:0] fifo_data,
  input  logic         fifo_frame,
  input  logic [23:0]  fifo_next,
  input  logic         fifo_restart,
  output logic         dl_valid,
  output logic [255:0] dl_data,
  output logic         dl_frame,
  output logic [31:0]  dl_payload,
  output logic [31:0]  dl_start,
  output logic [31:0]  dl_end,
  output logic         dl_abort,
  output logic [1:0]   dl_state,
  output logic         dl_sync_entry,
  output logic [31:0]  dl_entry_ahead,   // payload bytes ahead of the header that enters SYNC
  output logic [3:0]   ev_corrected,
  output logic [3:0]   ev_sync_loss,
  output logic [3:0]   ev_idle
);

  localparam logic [1:0] HUNT = 2'd0;
  localparam logic [1:0] PRESYNC = 2'd1;
  localparam logic [1:0] SYNC = 2'd2;

  // STAGE 2: SYNDROMES AND CORRECTION
  logic [279:0]      stream;     // the word and the first three bytes of the next
  logic [31:0][15:0] length_2;
  logic [31:0]       clean_2;
  logic [31:0]       accept_2;

  assign stream = {fifo_data, fifo_next};

  for (genvar y = 0; y < 32; y++) begin : g_check
    gfe_chec_correct u_check (
      .header      (stream[279 - 8 * y -: 32]),
      .length      (length_2[y]),
      .clean       (clean_2[y]),
      .correctable (accept_2[y])
    );
  end

  logic              valid_3;
  logic              restart_3;
  logic              frame_3;
  logic [255:0]      data_3;
  logic [31:0][15:0] length_3;
  logic [31:0]       clean_3;
  logic [31:0]       accept_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_3 <= 1'b0;
      restart_3 <= 1'b0;
    end else begin
      valid_3 <= fifo_valid;
      restart_3 <= fifo_restart;
    end
  end

  always_ff @(posedge clk) begin
    frame_3 <= fifo_frame;
    data_3 <= fifo_data;
    length_3 <= length_2;
    clean_3 <= clean_2;
    accept_3 <= accept_2;
  end

  // STAGE 3: NEXT HEADERS AND HUNT TARGETS
  logic [31:0][16:0] successor_3;       // y + 4 + PLI
  logic [27:0]       hunt_found_3;
  logic [27:0]       hunt_node_3;
  logic [27:0][4:0]  hunt_position_3;

  always_comb begin
    for (int y = 0; y < 32; y++) begin
      successor_3[y] = 17'(y + 4) + {1'b0, length_3[y]};
    end
  end

  gfe_delineate_hunt u_hunt (
    .successor (successor_3),
    .clean     (clean_3),
    .found     (hunt_found_3),
    .node      (hunt_node_3),
    .position  (hunt_position_3)
  );

  logic              valid_4;
  logic              restart_4;
  logic              frame_4;
  logic [255:0]      data_4;
  logic [31:0][16:0] successor_4;
  logic [31:0]       clean_4;
  logic [31:0]       accept_4;
  logic [27:0]       hunt_found_4;
  logic [27:0]       hunt_node_4;
  logic [27:0][4:0]  hunt_position_4;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_4 <= 1'b0;
      restart_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
      restart_4 <= restart_3;
    end
  end

  always_ff @(posedge clk) begin
    frame_4 <= frame_3;
    data_4 <= data_3;
    successor_4 <= successor_3;
    clean_4 <= clean_3;
    accept_4 <= accept_3;
    hunt_found_4 <= hunt_found_3;
    hunt_node_4 <= hunt_node_3;
  end

  // Positions 28 to 31 are hunted again from the flags, because a successor
  // of theirs never starts in the word.
  for (genvar p = 0; p < 28; p++) begin : g_hunt_4
    gfe_delineate_position #(.BOUND(p)) u_position (
      .clk (clk),
      .d   (hunt_position_3[p]),
      .q   (hunt_position_4[p])
    );
  end

  // STAGE 4: EXIT TABLES
  logic [27:0][6:0]  sync_exit_4;
  logic [27:0][6:0]  presync_exit_4;
  logic [15:0][5:0]  sync_upper_4;
  logic [15:0][5:0]  presync_upper_4;
  logic [31:0]       idle_4;

  gfe_delineate_table u_table (
    .successor     (successor_4),
    .clean         (clean_4),
    .accept        (accept_4),
    .hunt_found    (hunt_found_4[27:1]),
    .hunt_node     (hunt_node_4[27:1]),
    .hunt_position (hunt_position_4[27:1]),
    .sync_exit     (sync_exit_4),
    .presync_exit  (presync_exit_4),
    .sync_upper    (sync_upper_4),
    .presync_upper (presync_upper_4),
    .idle          (idle_4)
  );

  logic              valid_5;
  logic              restart_5;
  logic              frame_5;
  logic [255:0]      data_5;
  logic [31:0][16:0] successor_5;
  logic [31:0]       clean_5;
  logic [31:0]       accept_5;
  logic [31:0]       idle_5;
  logic              start_found_5;
  logic              start_node_5;
  logic [4:0]        start_position_5;
  logic [27:0][6:0]  sync_exit_5;
  logic [27:0][6:0]  presync_exit_5;
  logic [15:0][5:0]  sync_upper_5;
  logic [15:0][5:0]  presync_upper_5;
  logic [11:0]       reject_node_5;
  logic [11:0][4:0]  reject_position_5;
  logic [27:16]      high_reject_node_5;
  logic [27:16][4:0] high_reject_position_5;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_5 <= 1'b0;
      restart_5 <= 1'b0;
    end else begin
      valid_5 <= valid_4;
      restart_5 <= restart_4;
    end
  end

  always_ff @(posedge clk) begin
    frame_5 <= frame_4;
    data_5 <= data_4;
    successor_5 <= successor_4;
    clean_5 <= clean_4;
    accept_5 <= accept_4;
    idle_5 <= idle_4;
    start_found_5 <= hunt_found_4[0];
    start_node_5 <= hunt_node_4[0];
    start_position_5 <= hunt_position_4[0];
    sync_upper_5 <= sync_upper_4;
    presync_upper_5 <= presync_upper_4;
    reject_node_5 <= hunt_node_4[12:1];
    high_reject_node_5[26:16] <= hunt_node_4[27:17];
  end

  assign high_reject_node_5[27] = 1'b0;

  // An exit from position y never names a position below y
  for (genvar y = 0; y < 28; y++) begin : g_exit
    logic [1:0] sync_state;
    logic [1:0] presync_state;
    logic [4:0] sync_position;
    logic [4:0] presync_position;

    always_ff @(posedge clk) begin
      sync_state <= sync_exit_4[y][6:5];
      presync_state <= presync_exit_4[y][6:5];
    end

    gfe_delineate_position #(.BOUND(y)) u_sync_position (
      .clk (clk),
      .d   (sync_exit_4[y][4:0]),
      .q   (sync_position)
    );

    gfe_delineate_position #(.BOUND(y)) u_presync_position (
      .clk (clk),
      .d   (presync_exit_4[y][4:0]),
      .q   (presync_position)
    );

    assign sync_exit_5[y] = {sync_state, sync_position};
    assign presync_exit_5[y] = {presync_state, presync_position};
  end

  // A check reached by a hunt after a failure at y lies at y + 5 or later.
  // Checks at 12 to 15 are never left by a hop of the walk.
  for (genvar y = 0; y < 12; y++) begin : g_reject_5
    gfe_delineate_position #(.BOUND(y + 5)) u_position (
      .clk (clk),
      .d   (hunt_position_4[y + 1]),
      .q   (reject_position_5[y])
    );
  end

  for (genvar y = 16; y < 26; y++) begin : g_high_reject_5
    gfe_delineate_position #(.BOUND(y + 5)) u_position (
      .clk (clk),
      .d   (hunt_position_4[y + 1]),
      .q   (high_reject_position_5[y])
    );
  end

  assign high_reject_position_5[26] = 5'd31;
  assign high_reject_position_5[27] = 5'd31;

  // STAGE 5: BOUNDARY LOOP
  logic [1:0]  loop_state;
  logic [16:0] loop_header;    // next header, counted from the start of the previous word
  logic        loop_pending;   // last accepted header ends in the next word
  logic [1:0]  loop_tail;      // first payload byte of that frame in the next word

  logic [3:0][6:0]  tail_sync_exit;
  logic [3:0][6:0]  tail_presync_exit;
  logic [31:0][6:0] sync_table;
  logic [31:0][6:0] presync_table;

  gfe_delineate_tail u_tail (
    .clean        (clean_5[31:28]),
    .accept       (accept_5[31:28]),
    .sync_exit    (tail_sync_exit),
    .presync_exit (tail_presync_exit)
  );

  assign sync_table = {tail_sync_exit, sync_exit_5};
  assign presync_table = {tail_presync_exit, presync_exit_5};

  // Exit of a hunt from byte 0
  logic [6:0] hunt_exit;

  always_comb begin
    if (start_node_5) begin
      hunt_exit = presync_table[start_position_5];
    end else if (start_found_5) begin
      hunt_exit = {PRESYNC, start_position_5};
    end else begin
      hunt_exit = {HUNT, start_position_5};
    end
  end

  // Word exit from the loop registers, and from a hunt at byte 0
  logic        beyond;          // the next header is not in this word
  logic [4:0]  entry;           // byte of the next header in this word
  logic [6:0]  table_exit;
  logic [16:0] exit_header;
  logic [16:0] hunt_header;
  logic [16:0] passed_header;
  logic        passing;         // the word lies inside a frame and holds no header

  assign beyond = |loop_header[16:6];
  assign entry = loop_header[4:0];
  assign passing = loop_state != HUNT && beyond;

  always_comb begin
    if (loop_state == HUNT) begin
      table_exit = hunt_exit;
    end else if (loop_state == SYNC) begin
      table_exit = sync_table[entry];
    end else begin
      table_exit = presync_table[entry];
    end
  end

  assign exit_header = table_exit[6:5] == HUNT ? 17'd32 : successor_5[table_exit[4:0]];
  assign hunt_header = hunt_exit[6:5] == HUNT ? 17'd32 : successor_5[hunt_exit[4:0]];
  assign passed_header = {loop_header[16:5] - 12'd1, loop_header[4:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      loop_state <= HUNT;
      loop_header <= 17'd32;
      loop_pending <= 1'b0;
      loop_tail <= 2'd0;
    end else if (valid_5 && restart_5) begin
      loop_state <= hunt_exit[6:5];
      loop_header <= hunt_header;
      loop_pending <= hunt_exit[6:5] == SYNC && hunt_exit[4:2] == 3'b111;
      loop_tail <= hunt_exit[1:0];
    end else if (restart_5) begin
      loop_state <= HUNT;
      loop_header <= 17'd32;
      loop_pending <= 1'b0;
      loop_tail <= 2'd0;
    end else if (valid_5 && passing) begin
      loop_header <= passed_header;
      loop_pending <= 1'b0;
    end else if (valid_5) begin
      loop_state <= table_exit[6:5];
      loop_header <= exit_header;
      loop_pending <= table_exit[6:5] == SYNC && table_exit[4:2] == 3'b111;
      loop_tail <= table_exit[1:0];
    end
  end

  // Frame cut by a restart
  logic abort_5;

  assign abort_5 = restart_5 && loop_state == SYNC && !loop_pending && loop_header != 17'd32;

  // Carried frame at the start of the word
  logic [5:0] carry_end_5;

  assign carry_end_5 = beyond ? 6'd32 : {1'b0, entry};

  // WALK, FIRST PART
  // The halves below and above byte 16 hold at most four header checks
  // each, and the k-th check of a half lies at least 4k bytes into it. The
  // upper half starts from its first check, taken from the table, so the
  // two halves are walked side by side.
  logic [11:0]       in_word_5;
  logic [11:0][4:0]  target_5;
  logic [27:16]      high_in_word_5;
  logic [27:16][4:0] high_target_5;
  logic [11:0][6:0]  sync_low_next_5;
  logic [11:0][6:0]  presync_low_next_5;
  logic [27:16][6:0] sync_high_next_5;
  logic [27:16][6:0] presync_high_next_5;
  logic [15:0][6:0]  sync_upper_next;
  logic [15:0][6:0]  presync_upper_next;

  always_comb begin
    for (int y = 0; y < 12; y++) begin
      in_word_5[y] = successor_5[y][16:5] == 12'd0;
      target_5[y] = successor_5[y][4:0];
    end
    for (int y = 16; y < 28; y++) begin
      high_in_word_5[y] = successor_5[y][16:5] == 12'd0;
      high_target_5[y] = successor_5[y][4:0];
    end
    for (int y = 0; y < 16; y++) begin
      sync_upper_next[y] = {sync_upper_5[y][5:4], 1'b1, sync_upper_5[y][3:0]};
      presync_upper_next[y] = {presync_upper_5[y][5:4], 1'b1, presync_upper_5[y][3:0]};
    end
  end

  gfe_delineate_links #(.FIRST(0), .LAST(11)) u_low_links_5 (
    .clean           (clean_5[11:0]),
    .accept          (accept_5[11:0]),
    .in_word         (in_word_5),
    .target          (target_5),
    .reject_node     (reject_node_5),
    .reject_position (reject_position_5),
    .sync_next       (sync_low_next_5),
    .presync_next    (presync_low_next_5)
  );

  gfe_delineate_links #(.FIRST(16), .LAST(27)) u_high_links_5 (
    .clean           (clean_5[27:16]),
    .accept          (accept_5[27:16]),
    .in_word         (high_in_word_5),
    .target          (high_target_5),
    .reject_node     (high_reject_node_5),
    .reject_position (high_reject_position_5),
    .sync_next       (sync_high_next_5),
    .presync_next    (presync_high_next_5)
  );

  logic [6:0] first_5;
  logic [6:0] lower_first_5;
  logic [6:0] lower_second;
  logic [6:0] lower_second_5;
  logic [6:0] lower_third;
  logic [6:0] lower_third_5;
  logic [6:0] upper_found;
  logic [6:0] upper_first_5;
  logic [6:0] upper_second_5;

  always_comb begin
    if (restart_5 || loop_state == HUNT) begin
      first_5 = {start_node_5, 1'b0, start_position_5};
    end else begin
      first_5 = {!beyond, loop_state == SYNC, entry};
    end
  end

  assign lower_first_5 = {first_5[6] & ~first_5[4], first_5[5:0]};

  gfe_delineate_hop #(.FIRST(0), .LAST(11)) u_lower_hop_1 (
    .node         (lower_first_5),
    .sync_next    (sync_low_next_5),
    .presync_next (presync_low_next_5),
    .next         (lower_second)
  );

  assign lower_second_5 = {lower_second[6] & ~lower_second[4], lower_second[5:0]};

  gfe_delineate_hop #(.FIRST(4), .LAST(11)) u_lower_hop_2 (
    .node         (lower_second_5),
    .sync_next    (sync_low_next_5[11:4]),
    .presync_next (presync_low_next_5[11:4]),
    .next         (lower_third)
  );

  assign lower_third_5 = {lower_third[6] & ~lower_third[4], lower_third[5:0]};

  gfe_delineate_hop #(.FIRST(0), .LAST(15)) u_upper_first (
    .node         (first_5),
    .sync_next    (sync_upper_next),
    .presync_next (presync_upper_next),
    .next         (upper_found)
  );

  assign upper_first_5 = first_5[4] ? first_5 : upper_found;

  gfe_delineate_hop #(.FIRST(16), .LAST(27)) u_upper_hop_1 (
    .node         (upper_first_5),
    .sync_next    (sync_high_next_5),
    .presync_next (presync_high_next_5),
    .next         (upper_second_5)
  );

  logic              valid_6;
  logic              abort_6;
  logic              frame_6;
  logic [255:0]      data_6;
  logic [31:0]       clean_6;
  logic [31:0]       accept_6;
  logic [31:0]       idle_6;
  logic [11:8]       in_word_6;
  logic [11:8][4:0]  target_6;
  logic [11:8]       reject_node_6;
  logic [11:8][4:0]  reject_position_6;
  logic [27:20]      high_in_word_6;
  logic [27:20][4:0] high_target_6;
  logic [27:20]      high_reject_node_6;
  logic [27:20][4:0] high_reject_position_6;
  logic [6:0]        lower_first_6;
  logic [6:0]        lower_second_6;
  logic [6:0]        lower_third_6;
  logic [6:0]        upper_first_6;
  logic [6:0]        upper_second_6;
  logic              carry_pending_6;
  logic [1:0]        carry_tail_6;
  logic [5:0]        carry_end_6;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_6 <= 1'b0;
      abort_6 <= 1'b0;
    end else begin
      valid_6 <= valid_5;
      abort_6 <= abort_5;
    end
  end

  // Only the tables of the checks that the remaining hops leave from
  always_ff @(posedge clk) begin
    frame_6 <= frame_5;
    data_6 <= data_5;
    clean_6 <= clean_5;
    accept_6 <= accept_5;
    idle_6 <= idle_5;
    in_word_6 <= in_word_5[11:8];
    target_6 <= target_5[11:8];
    reject_node_6 <= reject_node_5[11:8];
    high_in_word_6 <= high_in_word_5[27:20];
    high_target_6 <= high_target_5[27:20];
    high_reject_node_6[26:20] <= high_reject_node_5[26:20];
    lower_first_6 <= lower_first_5;
    lower_second_6 <= lower_second_5;
    lower_third_6 <= lower_third_5;
    upper_first_6 <= upper_first_5;
    upper_second_6 <= upper_second_5;
    carry_pending_6 <= loop_pending;
    carry_tail_6 <= loop_tail;
    carry_end_6 <= carry_end_5;
  end

  assign high_reject_node_6[27] = 1'b0;
  assign high_reject_position_6[26] = 5'd31;
  assign high_reject_position_6[27] = 5'd31;

  for (genvar y = 8; y < 12; y++) begin : g_reject_6
    gfe_delineate_position #(.BOUND(y + 5)) u_position (
      .clk (clk),
      .d   (reject_position_5[y]),
      .q   (reject_position_6[y])
    );
  end

  for (genvar y = 20; y < 26; y++) begin : g_high_reject_6
    gfe_delineate_position #(.BOUND(y + 5)) u_position (
      .clk (clk),
      .d   (high_reject_position_5[y]),
      .q   (high_reject_position_6[y])
    );
  end

  // STAGE 6: WALK, SECOND PART
  logic [11:8][6:0]  sync_low_next_6;
  logic [11:8][6:0]  presync_low_next_6;
  logic [27:20][6:0] sync_high_next_6;
  logic [27:20][6:0] presync_high_next_6;
  logic [6:0]        lower_fourth;
  logic [6:0]        upper_third;
  logic [6:0]        upper_fourth;
  logic [7:0][6:0]   node_all;

  gfe_delineate_links #(.FIRST(8), .LAST(11)) u_low_links_6 (
    .clean           (clean_6[11:8]),
    .accept          (accept_6[11:8]),
    .in_word         (in_word_6),
    .target          (target_6),
    .reject_node     (reject_node_6),
    .reject_position (reject_position_6),
    .sync_next       (sync_low_next_6),
    .presync_next    (presync_low_next_6)
  );

  gfe_delineate_links #(.FIRST(20), .LAST(27)) u_high_links_6 (
    .clean           (clean_6[27:20]),
    .accept          (accept_6[27:20]),
    .in_word         (high_in_word_6),
    .target          (high_target_6),
    .reject_node     (high_reject_node_6),
    .reject_position (high_reject_position_6),
    .sync_next       (sync_high_next_6),
    .presync_next    (presync_high_next_6)
  );

  gfe_delineate_hop #(.FIRST(8), .LAST(11)) u_lower_hop_3 (
    .node         (lower_third_6),
    .sync_next    (sync_low_next_6),
    .presync_next (presync_low_next_6),
    .next         (lower_fourth)
  );

  gfe_delineate_hop #(.FIRST(20), .LAST(27)) u_upper_hop_2 (
    .node         (upper_second_6),
    .sync_next    (sync_high_next_6),
    .presync_next (presync_high_next_6),
    .next         (upper_third)
  );

  gfe_delineate_hop #(.FIRST(24), .LAST(27)) u_upper_hop_3 (
    .node         (upper_third),
    .sync_next    (sync_high_next_6[27:24]),
    .presync_next (presync_high_next_6[27:24]),
    .next         (upper_fourth)
  );

  assign node_all[0] = lower_first_6;
  assign node_all[1] = lower_second_6;
  assign node_all[2] = lower_third_6;
  assign node_all[3] = {lower_fourth[6] & ~lower_fourth[4], lower_fourth[5:0]};
  assign node_all[4] = upper_first_6;
  assign node_all[5] = upper_second_6;
  assign node_all[6] = upper_third;
  assign node_all[7] = upper_fourth;

  // Visited header checks
  logic [31:0] visit_sync;
  logic [31:0] visit_presync;

  always_comb begin
    visit_sync = 32'd0;
    visit_presync = 32'd0;
    for (int k = 0; k < 8; k++) begin
      for (int y = 0; y < 32; y++) begin
        if (node_all[k][6] && node_all[k][4:0] == 5'(y)) begin
          visit_sync[y] = visit_sync[y] | node_all[k][5];
          visit_presync[y] = visit_presync[y] | ~node_all[k][5];
        end
      end
    end
  end

  // Events, at most one header in each group of four bytes
  logic [31:0] marked_6;
  logic [31:0] corrected_6;
  logic [31:0] idle_hit_6;
  logic [7:0]  corrected_group_6;
  logic [7:0]  idle_group_6;
  logic [7:0]  loss_group_6;

  assign marked_6 = (visit_sync & accept_6) | (visit_presync & clean_6);
  assign corrected_6 = visit_sync & accept_6 & ~clean_6;
  assign idle_hit_6 = marked_6 & idle_6;

  always_comb begin
    for (int g = 0; g < 8; g++) begin
      corrected_group_6[g] = |corrected_6[4 * g +: 4];
      idle_group_6[g] = |idle_hit_6[4 * g +: 4];
      loss_group_6[g] = |(visit_sync[4 * g +: 4] & ~accept_6[4 * g +: 4]);
    end
  end

  logic              valid_7;
  logic              abort_7;
  logic              frame_7;
  logic [255:0]      data_7;
  logic [31:0]       visit_7;
  logic [27:0]       marked_7;
  logic [7:0]        corrected_group_7;
  logic [7:0]        idle_group_7;
  logic [7:0]        loss_group_7;
  logic [31:0]       entry_7;
  logic              exit_zero_7;
  logic [1:0]        state_7;
  logic              carry_sync_7;
  logic              carry_pending_7;
  logic [1:0]        carry_tail_7;
  logic [5:0]        carry_end_7;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_7 <= 1'b0;
      abort_7 <= 1'b0;
      state_7 <= HUNT;
    end else begin
      valid_7 <= valid_6;
      abort_7 <= abort_6;
      state_7 <= loop_state;
    end
  end

  // The loop registers now hold the exit of the word in this stage
  always_ff @(posedge clk) begin
    frame_7 <= frame_6;
    data_7 <= data_6;
    visit_7 <= visit_sync | visit_presync;
    marked_7 <= marked_6[27:0];
    corrected_group_7 <= corrected_group_6;
    idle_group_7 <= idle_group_6;
    loss_group_7 <= loss_group_6;
    entry_7 <= visit_presync & clean_6;
    exit_zero_7 <= loop_state == SYNC && loop_header == 17'd32;
    carry_sync_7 <= lower_first_6[5];   // the entry check is of the carried state
    carry_pending_7 <= carry_pending_6;
    carry_tail_7 <= carry_tail_6;
    carry_end_7 <= carry_end_6;
  end

  // STAGE 7: MARKS AND EVENTS
  logic [31:0] payload_7;
  logic [31:0] start_7;
  logic [31:0] end_7;

  gfe_delineate_marks u_marks (
    .visit         (visit_7),
    .marked        (marked_7),
    .carry_sync    (carry_sync_7),
    .carry_pending (carry_pending_7),
    .carry_tail    (carry_tail_7),
    .carry_end     (carry_end_7),
    .exit_zero     (exit_zero_7),
    .payload       (payload_7),
    .start         (start_7),
    .stop          (end_7)
  );

  // Payload ahead of the SYNC entry header belongs to frames from before a
  // loss in the same word, which keep the old descrambler history.
  logic [31:0] entry_ahead_7;

  always_comb begin
    entry_ahead_7[31] = 1'b0;
    for (int i = 30; i >= 0; i--) begin
      entry_ahead_7[i] = entry_ahead_7[i + 1] | entry_7[i + 1];
    end
  end

  logic [3:0] corrected_count;
  logic [3:0] idle_count;
  logic [3:0] loss_count;

  always_comb begin
    corrected_count = 4'd0;
    idle_count = 4'd0;
    loss_count = 4'd0;
    for (int g = 0; g < 8; g++) begin
      corrected_count = corrected_count + 4'(corrected_group_7[g]);
      idle_count = idle_count + 4'(idle_group_7[g]);
      loss_count = loss_count + 4'(loss_group_7[g]);
    end
  end

  // OUTPUTS
  always_ff @(posedge clk) begin
    if (rst) begin
      dl_valid <= 1'b0;
      dl_frame <= 1'b0;
      dl_payload <= 32'd0;
      dl_start <= 32'd0;
      dl_end <= 32'd0;
      dl_abort <= 1'b0;
      dl_state <= HUNT;
      dl_sync_entry <= 1'b0;
      dl_entry_ahead <= 32'd0;
      ev_corrected <= 4'd0;
      ev_sync_loss <= 4'd0;
      ev_idle <= 4'd0;
    end else begin
      dl_valid <= valid_7;
      dl_frame <= valid_7 & frame_7;
      dl_payload <= {32{valid_7}} & payload_7;
      dl_start <= {32{valid_7}} & start_7;
      dl_end <= {32{valid_7}} & end_7;
      dl_abort <= abort_7;
      dl_state <= state_7;
      dl_sync_entry <= valid_7 & (|entry_7);
      dl_entry_ahead <= {32{valid_7}} & entry_ahead_7 & payload_7;
      ev_corrected <= {4{valid_7}} & corrected_count;
      ev_sync_loss <= {4{valid_7}} & loss_count;
      ev_idle <= {4{valid_7}} & idle_count;
    end
  end

  always_ff @(posedge clk) begin
    dl_data <= data_7;
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (rst !== 1'b0) loop_state != 2'd3);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) loop_state == HUNT || loop_header >= 17'd32);

endmodule
