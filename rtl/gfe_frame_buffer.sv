// Frame buffer of 1,024 words in four word groups, with its write queue and descriptor store.
module gfe_frame_buffer (
  input  logic         clk,
  input  logic         rst,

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

  localparam int WORDS = 1024;
  localparam int DESCRIPTORS = 256;

  // SLOTS
  // Lines are written at the edge that ends an even cycle and read at the one that ends an odd cycle.
  logic phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  assign rd_slot = phase;

  // WRITE POINTERS
  logic [9:0]  next_address;
  logic [9:0]  frame_base;
  logic [10:0] frame_words;
  logic [10:0] used_words;
  logic        hold_pending;
  logic [9:0]  hold_address;
  logic        frame_overflow;
  logic [8:0]  descriptor_count;

  logic        rewrite;
  logic [9:0]  word_address;
  logic        space;
  logic        overflow_now;
  logic        accept;
  logic        new_word;

  // A frame's first word never rewrites, even when an aborted frame left a held word behind
  assign rewrite = hold_pending && !ex_first;
  assign word_address = rewrite ? hold_address : next_address;
  assign space = 12'(used_words) + 12'(frame_words) < 12'(WORDS);
  assign overflow_now = ex_valid && !rewrite && !space;
  assign accept = ex_valid && !(frame_overflow && !ex_first) && (rewrite || space);
  assign new_word = accept && !rewrite;

  // COMMIT
  logic [10:0] words_in_frame;
  logic        overflowed;
  logic        descriptors_full;
  logic        commit;
  logic        drop_full;

  assign words_in_frame = (ex_first ? 11'd0 : frame_words) + 11'(new_word);
  assign overflowed = (frame_overflow && !ex_first) || overflow_now;
  assign descriptors_full = descriptor_count == 9'(DESCRIPTORS);
  assign commit = ex_end && ex_good && !overflowed && !descriptors_full;
  assign drop_full = ex_end && ex_good && !commit;

  logic [10:0] freed;
  logic        popped;

  assign freed = free_valid ? 11'(free_words) : 11'd0;
  assign popped = desc_pop && desc_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_address <= '0;
      frame_base <= '0;
      frame_words <= '0;
      used_words <= '0;
      hold_pending <= 1'b0;
      frame_overflow <= 1'b0;
      descriptor_count <= '0;
    end else begin
      if (ex_end) begin
        frame_words <= '0;
        hold_pending <= 1'b0;
        frame_overflow <= 1'b0;
      end else begin
        frame_words <= words_in_frame;
        if (accept) begin
          hold_pending <= ex_hold;
        end
        frame_overflow <= overflowed;
      end

      if (ex_end && !commit) begin
        next_address <= frame_base;
      end else if (new_word) begin
        next_address <= next_address + 10'd1;
      end

      if (commit) begin
        frame_base <= next_address + 10'(new_word);
      end

      used_words <= used_words + (commit ? words_in_frame : 11'd0) - freed;
      descriptor_count <= descriptor_count + 9'(commit) - 9'(popped);
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_address <= word_address;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_stored <= 1'b0;
      ev_full <= 1'b0;
    end else begin
      ev_stored <= commit;
      ev_full <= drop_full;
    end
    ev_stored_length <= ex_length;
  end

  // WRITE QUEUE
  // Two entries are enough: a word waits at most for the next even slot, which writes both.
  logic         entry_valid [2];
  logic [9:0]   entry_address [2];
  logic [255:0] entry_data [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid[0] <= 1'b0;
      entry_valid[1] <= 1'b0;
    end else if (!phase) begin
      entry_valid[0] <= accept;
      entry_valid[1] <= 1'b0;
    end else if (!entry_valid[0]) begin
      entry_valid[0] <= accept;
    end else begin
      entry_valid[1] <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      if (!phase || !entry_valid[0]) begin
        entry_address[0] <= word_address;
        entry_data[0] <= ex_data;
      end else begin
        entry_address[1] <= word_address;
        entry_data[1] <= ex_data;
      end
    end
  end

  // READ REQUEST
  logic [9:0] second_word;

  assign second_word = rd_word + 10'd1;

  // MACROS
  logic [255:0] group_data [4];

  for (genvar group = 0; group < 4; group++) begin : g_group
    logic         write_newer;
    logic         write_older;
    logic         read_first;
    logic         read_second;
    logic         enable;
    logic [7:0]   row;
    logic [255:0] data;

    // The newer entry wins when both hold the same word, which is a rewrite of a held word
    assign write_newer = entry_valid[1] && entry_address[1][1:0] == 2'(group);
    assign write_older = entry_valid[0] && entry_address[0][1:0] == 2'(group);
    assign read_first = rd_req && rd_word[1:0] == 2'(group);
    assign read_second = rd_req && second_word[1:0] == 2'(group);

    always_comb begin
      if (!phase) begin
        enable = write_newer || write_older;
        row = write_newer ? entry_address[1][9:2] : entry_address[0][9:2];
        data = write_newer ? entry_data[1] : entry_data[0];
      end else begin
        enable = read_first || read_second;
        row = read_first ? rd_word[9:2] : second_word[9:2];
        data = entry_data[0];
      end
    end

    for (genvar part = 0; part < 4; part++) begin : g_part
      gfe_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (enable),
        .we    (!phase),
        .addr  (row),
        .wdata (data[255 - 64 * part -: 64]),
        .rdata (group_data[group][255 - 64 * part -: 64])
      );
    end
  end

  // READ CAPTURE
  logic       read_issued;
  logic [1:0] read_group;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_issued <= 1'b0;
      rd_valid <= 1'b0;
    end else begin
      read_issued <= rd_req && phase;
      rd_valid <= read_issued;
    end
    read_group <= rd_word[1:0];
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      rd_data <= {group_data[read_group], group_data[read_group + 2'd1]};
    end
  end

  // DESCRIPTORS
  // The descriptor follows the commit by two cycles, after the frame's last word has reached the macros.
  logic        push_delay [2];
  logic [13:0] length_delay [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      push_delay[0] <= 1'b0;
      push_delay[1] <= 1'b0;
    end else begin
      push_delay[0] <= commit;
      push_delay[1] <= push_delay[0];
    end
    length_delay[0] <= ex_length;
    length_delay[1] <= length_delay[0];
  end

  gfe_desc_store u_desc_store (
    .clk         (clk),
    .rst         (rst),
    .push        (push_delay[1]),
    .push_length (length_delay[1]),
    .pop         (popped),
    .out_valid   (desc_valid),
    .out_length  (desc_length)
  );

  // CHECKS
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (accept && phase && entry_valid[0]) |-> !entry_valid[1]);

  queue_entries_differ_by_group: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (entry_valid[0] && entry_valid[1] && entry_address[0] != entry_address[1])
      |-> entry_address[0][1:0] != entry_address[1][1:0]);

  reads_only_in_slot: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    rd_req |-> rd_slot);

  frees_only_what_is_used: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    free_valid |-> 11'(free_words) <= used_words);

endmodule
