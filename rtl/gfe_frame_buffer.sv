// Frame buffer of 1,024 words in four word groups, with its descriptor store.
module gfe_frame_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ex_valid,
  input  logic [255:0] ex_data,
  input  logic         ex_first,
  input  logic         ex_hold,
  input  logic         ex_end,
  input  logic         ex_good,
  input  logic [13:0]  ex_length,

  output logic         desc_valid,
  output logic [13:0]  desc_length,
  input  logic         desc_pop,

  output logic         rd_slot,
  input  logic         rd_req,
  input  logic [9:0]   rd_word,
  output logic         rd_valid,
  output logic [511:0] rd_data,

  input  logic         free_valid,
  input  logic [9:0]   free_words,

  output logic         ev_stored,
  output logic [13:0]  ev_stored_length,
  output logic         ev_full
);

  localparam logic [10:0] WORDS = 11'd1024;

  // SLOTS
  logic phase;  // high in odd cycles, which read

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign rd_slot = phase;

  // WRITE POINTER
  // used_words counts the open frame's words too, so the room check is a single bit and only a drop
  // has to give words back.
  logic [9:0]  write_word;   // where the next word goes
  logic [9:0]  frame_first;  // first word of the open frame
  logic [9:0]  frame_words;  // words the open frame has taken
  logic        frame_full;   // the open frame met a full buffer
  logic [10:0] used_words;   // committed and open words
  logic [8:0]  desc_count;   // committed and not yet popped

  logic [9:0]  open_words;
  logic        open_full;
  logic        room;
  logic        accept;
  logic        advance;
  logic [9:0]  words_after;
  logic        full_after;
  logic        commit;
  logic        drop;
  logic        popped;
  logic [10:0] kept_words;

  assign open_words = ex_first ? 10'd0 : frame_words;
  assign open_full = ex_first ? 1'b0 : frame_full;
  assign room = !used_words[10];
  assign accept = ex_valid && !open_full && room;
  assign advance = accept && !ex_hold;
  assign words_after = open_words + 10'(advance);
  assign full_after = open_full || (ex_valid && !room);
  assign commit = ex_end && ex_good && !full_after && !desc_count[8];
  assign drop = ex_end && !commit;
  assign popped = desc_pop && desc_valid;
  assign kept_words = drop ? used_words - {1'b0, open_words} : used_words + 11'(advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      frame_first <= '0;
      frame_words <= '0;
      frame_full <= 1'b0;
      used_words <= '0;
      desc_count <= '0;
    end else begin
      if (ex_first) begin
        frame_first <= write_word;
      end

      // A dropped frame gives back every word it took
      if (drop) begin
        write_word <= ex_first ? write_word : frame_first;
      end else begin
        write_word <= write_word + 10'(advance);
      end

      frame_words <= ex_end ? 10'd0 : words_after;
      frame_full <= ex_end ? 1'b0 : full_after;
      used_words <= kept_words - (free_valid ? {1'b0, free_words} : 11'd0);
      desc_count <= desc_count + 9'(commit) - 9'(popped);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stored <= 1'b0;
      ev_full <= 1'b0;
    end else begin
      ev_stored <= commit;
      ev_full <= ex_end && ex_good && !commit;
    end
    ev_stored_length <= ex_length;
  end

  // WRITE QUEUE
  // One register for each word group, loaded through its own clock gate. Consecutive words go to
  // different groups, and a word held for a rewrite is simply replaced, so a group never has two
  // words waiting. Each even slot writes whatever is pending, so a word is in the macros at the
  // second or third edge after ex_valid.
  logic [255:0] group_data [4];
  logic [7:0]   group_row [4];
  logic [3:0]   group_load;
  logic [3:0]   group_pending;

  for (genvar g = 0; g < 4; g++) begin : g_queue
    logic         group_clk;
    logic [255:0] data;
    logic [7:0]   row;

    assign group_load[g] = accept && write_word[1:0] == 2'(g);

    gfe_clock_gate u_gate (
      .clk         (clk),
      .enable      (group_load[g]),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      data <= ex_data;
      row <= write_word[9:2];
    end

    assign group_data[g] = data;
    assign group_row[g] = row;

    always_ff @(posedge clk) begin
      if (rst) begin
        group_pending[g] <= 1'b0;
      end else if (group_load[g]) begin
        group_pending[g] <= 1'b1;
      end else if (!phase) begin
        group_pending[g] <= 1'b0;
      end
    end
  end

  // MACROS
  logic [1:0]   read_group;
  logic [1:0]   read_group_next;
  logic [7:0]   read_row;
  logic [7:0]   read_row_wrapped;
  logic [255:0] group_rdata [4];

  assign read_group = rd_word[1:0];
  assign read_group_next = read_group + 2'd1;
  assign read_row = rd_word[9:2];
  assign read_row_wrapped = read_row + 8'd1;

  for (genvar g = 0; g < 4; g++) begin : g_group
    logic       read_hit;
    logic       enable;
    logic [7:0] row;

    assign read_hit = rd_req && (read_group == 2'(g) || read_group_next == 2'(g));
    assign enable = phase ? read_hit : group_pending[g];

    // Only group 0 can hold the second word of a line one row further on
    if (g == 0) begin : g_wrap
      assign row = phase ? (read_group == 2'd3 ? read_row_wrapped : read_row) : group_row[g];
    end else begin : g_plain
      assign row = phase ? read_row : group_row[g];
    end

    for (genvar m = 0; m < 4; m++) begin : g_macro
      gfe_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (!phase),
        .addr  (row),
        .wdata (group_data[g][255 - 64 * m -: 64]),
        .rdata (group_rdata[g][255 - 64 * m -: 64])
      );
    end
  end

  // READ CAPTURE
  // The macros' read data are registered once, here, and sent on to the encoder.
  logic       read_taken;
  logic [3:0] first_select;
  logic [3:0] second_select;
  logic       capture_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_taken <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_taken <= rd_req && phase;
      rd_valid <= read_taken;
    end
    for (int g = 0; g < 4; g++) begin
      first_select[g] <= read_group == 2'(g);
      second_select[g] <= read_group_next == 2'(g);
    end
  end

  gfe_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (read_taken),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    rd_data <= {
      ({256{first_select[0]}} & group_rdata[0]) | ({256{first_select[1]}} & group_rdata[1])
        | ({256{first_select[2]}} & group_rdata[2]) | ({256{first_select[3]}} & group_rdata[3]),
      ({256{second_select[0]}} & group_rdata[0]) | ({256{second_select[1]}} & group_rdata[1])
        | ({256{second_select[2]}} & group_rdata[2]) | ({256{second_select[3]}} & group_rdata[3])
    };
  end

  // DESCRIPTORS
  // The store takes each length a cycle after the commit, from the event register.
  gfe_desc_store u_desc_store (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push        (ev_stored),
    .push_length (ev_stored_length),
    .pop         (popped),
    .out_valid   (desc_valid),
    .out_length  (desc_length)
  );

  // CHECKS
  // Every even cycle writes what is pending, so these two bound a word's wait to one odd cycle. The
  // disable condition is seen at its current value, so the last cycle of a reset is left out by hand.
  for (genvar g = 0; g < 4; g++) begin : g_check
    taken_word_is_pending: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (group_load[g] && !rst) |=> group_pending[g]);

    pending_word_meets_next_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (group_pending[g] && phase && !rst) |=> (group_pending[g] && !phase));
  end

  committed_words_match_length: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    commit |-> 10'((15'(ex_length) + 15'd31) >> 5) == words_after);

  reads_only_in_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    rd_req |-> phase);

  frees_only_what_is_held: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid |-> 11'(free_words) <= used_words);

  never_more_than_the_buffer: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    used_words <= WORDS);

endmodule
