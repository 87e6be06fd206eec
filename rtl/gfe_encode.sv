// 64b/66b encoder: reads stored frames by line and hands four blocks a cycle to the shim.
module gfe_encode #(
  parameter int SKID_DEPTH = 7
) (
  input  logic         clk,
  input  logic         rst,

  input  logic [2:0]   shim_request,
  output logic [263:0] shim_block,
  output logic [3:0]   shim_valid,

  input  logic         desc_valid,
  input  logic [13:0]  desc_length,
  output logic         desc_pop,

  input  logic         rd_slot,
  output logic         rd_req,
  output logic [9:0]   rd_word,
  input  logic         rd_valid,
  input  logic [511:0] rd_data,

  output logic         free_valid,
  output logic [9:0]   free_words,

  output logic         ev_sent
);

  // The queue holds SKID_DEPTH entries of four blocks. A line read in cycle t is in the queue in cycle
  // t+3. A frame is released once its start block and two lines (17 blocks) are queued, or its last line.
  // Its third line must then go out at the first read slot, within a cycle, so the queue must take 17 + 8
  // blocks; the 17 cover the four cycles of four blocks until that line arrives. The floor is therefore
  // 25 blocks, SKID_DEPTH = 7. With 24 blocks a pause in the requests can land the read a cycle late.
  localparam int CAPACITY = 4 * SKID_DEPTH;
  localparam int LINE_BLOCKS = 10;

  localparam logic [65:0] START_BLOCK = {2'b10, 64'h7855_5555_5555_55D5};
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 8'h1E, 56'd0};

  // READ SIDE
  logic        reading;
  logic [9:0]  line_word;
  logic [9:0]  next_frame_word;
  logic [10:0] data_blocks_left;
  logic [8:0]  lines_left;
  logic [2:0]  frame_tail;
  logic [9:0]  frame_words;

  logic [4:0]  queue_count;
  logic [4:0]  inflight_blocks;

  // Line about to be read
  logic        line_first;
  logic        line_last;
  logic [10:0] line_data_left;
  logic [8:0]  line_lines;
  logic [3:0]  line_data_blocks;
  logic [3:0]  line_blocks;
  logic [2:0]  line_tail;
  logic [9:0]  line_frame_words;
  logic [9:0]  line_start;
  logic        issue;

  // The next descriptor is taken ahead into registers, so that the read decision never waits on the
  // descriptor store's output select
  logic        next_valid;
  logic [10:0] next_data_blocks;
  logic [8:0]  next_lines;
  logic [2:0]  next_tail;
  logic [9:0]  next_words;
  logic        load_next;

  assign load_next = desc_valid && (!next_valid || (issue && !reading));
  assign desc_pop = load_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (load_next) begin
      next_valid <= 1'b1;
    end else if (issue && !reading) begin
      next_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_next) begin
      next_data_blocks <= 11'(desc_length[13:3]);
      next_lines <= 9'((15'(desc_length) + 15'd63) >> 6);
      next_tail <= desc_length[2:0];
      next_words <= 10'((15'(desc_length) + 15'd31) >> 5);
    end
  end

  always_comb begin
    line_first = !reading;
    line_data_left = reading ? data_blocks_left : next_data_blocks;
    line_lines = reading ? lines_left : next_lines;
    line_tail = reading ? frame_tail : next_tail;
    line_frame_words = reading ? frame_words : next_words;
    line_start = reading ? line_word : next_frame_word;
    line_last = line_lines == 9'd1;
    line_data_blocks = line_data_left > 11'd8 ? 4'd8 : 4'(line_data_left);
    line_blocks = 4'(line_first) + line_data_blocks + 4'(line_last);
  end

  assign issue = rd_slot && (reading || next_valid)
                 && 6'(queue_count) + 6'(inflight_blocks) + 6'(line_blocks) <= 6'(CAPACITY);

  assign rd_req = issue;
  assign rd_word = line_start;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      next_frame_word <= '0;
    end else if (issue) begin
      reading <= !line_last;
      if (line_first) begin
        next_frame_word <= next_frame_word + line_frame_words;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      line_word <= line_start + 10'd2;
      data_blocks_left <= line_data_left - 11'(line_data_blocks);
      lines_left <= line_lines - 9'd1;
      frame_tail <= line_tail;
      frame_words <= line_frame_words;
    end
  end

  // Line attributes travel beside the read
  logic       attr_valid [2];
  logic       attr_first [2];
  logic       attr_last [2];
  logic [3:0] attr_data_blocks [2];
  logic [2:0] attr_tail [2];
  logic [9:0] attr_words [2];

  always_ff @(posedge clk) begin
    if (rst) begin
      attr_valid[0] <= 1'b0;
      attr_valid[1] <= 1'b0;
    end else begin
      attr_valid[0] <= issue;
      attr_valid[1] <= attr_valid[0];
    end
    attr_first[0] <= line_first;
    attr_last[0] <= line_last;
    attr_data_blocks[0] <= line_data_blocks;
    attr_tail[0] <= line_tail;
    attr_words[0] <= line_frame_words;
    attr_first[1] <= attr_first[0];
    attr_last[1] <= attr_last[0];
    attr_data_blocks[1] <= attr_data_blocks[0];
    attr_tail[1] <= attr_tail[0];
    attr_words[1] <= attr_words[0];
  end

  // LINE TO BLOCKS
  logic [63:0] chunk [8];
  logic [65:0] insert_block [LINE_BLOCKS];
  logic [3:0]  insert_count;
  logic        insert;
  logic [65:0] terminate_block;
  logic [63:0] tail_chunk;
  logic [7:0]  terminate_type;

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      chunk[j] = rd_data[511 - 64 * j -: 64];
    end
  end

  // The tail bytes sit in the chunk after the last full one, which the line holds whenever the tail is not empty
  always_comb begin
    tail_chunk = chunk[attr_data_blocks[1][2:0]];
    case (attr_tail[1])
      3'd0: terminate_type = 8'h87;
      3'd1: terminate_type = 8'h99;
      3'd2: terminate_type = 8'hAA;
      3'd3: terminate_type = 8'hB4;
      3'd4: terminate_type = 8'hCC;
      3'd5: terminate_type = 8'hD2;
      3'd6: terminate_type = 8'hE1;
      default: terminate_type = 8'hFF;
    endcase
    terminate_block = {2'b10, terminate_type, 56'd0};
    for (int b = 0; b < 7; b++) begin
      if (3'(b) < attr_tail[1]) begin
        terminate_block[55 - 8 * b -: 8] = tail_chunk[63 - 8 * b -: 8];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < LINE_BLOCKS; k++) begin
      insert_block[k] = terminate_block;
    end
    if (attr_first[1]) begin
      insert_block[0] = START_BLOCK;
    end
    for (int j = 0; j < 8; j++) begin
      if (4'(j) < attr_data_blocks[1]) begin
        insert_block[j + int'(attr_first[1])] = {2'b01, chunk[j]};
      end
    end
  end

  assign insert = rd_valid && attr_valid[1];
  assign insert_count = 4'(attr_first[1]) + attr_data_blocks[1] + 4'(attr_last[1]);

  // QUEUE
  // A ring of CAPACITY blocks. Lines are written at the write pointer, and the four lanes are read at the
  // read pointer, so the request only moves the read pointer.
  logic [65:0] queue [CAPACITY];
  logic [4:0]  read_pointer;
  logic [4:0]  write_pointer;
  logic        pending;
  logic [3:0]  pending_blocks;
  logic [4:0]  available;
  logic [2:0]  ready;

  // Blocks of a frame that is not released yet sit at the tail and are held back
  assign available = pending ? queue_count - 5'(pending_blocks) : queue_count;
  assign ready = available > 5'd4 ? 3'd4 : 3'(available);

  function automatic logic [4:0] ring(input logic [5:0] position);
    ring = position >= 6'(CAPACITY) ? 5'(position - 6'(CAPACITY)) : 5'(position);
  endfunction

  always_ff @(posedge clk) begin
    for (int e = 0; e < CAPACITY; e++) begin
      logic [4:0] offset;
      offset = ring(6'(e) + 6'(CAPACITY) - 6'(write_pointer));
      if (insert && offset < 5'(insert_count)) begin
        queue[e] <= insert_block[offset[3:0]];
      end
    end
  end

  // The request selects only how far the read pointer moves
  logic [2:0] requested;
  logic [2:0] taken;

  assign requested = shim_request > 3'd4 ? 3'd4 : shim_request;
  assign taken = requested > ready ? ready : requested;

  // Everything that depends on how many blocks leave is worked out for each count beforehand
  logic [4:0] read_pointer_after [5];
  logic [4:0] count_after [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      read_pointer_after[k] = ring(6'(read_pointer) + 6'(k));
      count_after[k] = queue_count - 5'(k) + (insert ? 5'(insert_count) : 5'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
      inflight_blocks <= '0;
      pending <= 1'b0;
      pending_blocks <= '0;
    end else begin
      read_pointer <= read_pointer_after[taken];
      queue_count <= count_after[taken];
      if (insert) begin
        write_pointer <= ring(6'(write_pointer) + 6'(insert_count));
        pending <= attr_first[1] && !attr_last[1];
        pending_blocks <= insert_count;
      end
      inflight_blocks <= inflight_blocks + (issue ? 5'(line_blocks) : 5'd0) - (insert ? 5'(insert_count) : 5'd0);
    end
  end

  // OUTPUT
  logic [263:0] lanes;
  logic [3:0]   terminate_lane;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [65:0] block;
      block = queue[ring(6'(read_pointer) + 6'(i))];
      lanes[66 * i +: 66] = 3'(i) < ready ? block : IDLE_BLOCK;
      terminate_lane[i] = 3'(i) < ready && block[65:64] == 2'b10 && block[63:56] != 8'h78;
    end
  end

  logic sent_after [5];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      sent_after[k] = |(terminate_lane & 4'((5'd1 << k) - 5'd1));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      shim_valid <= '0;
      ev_sent <= 1'b0;
    end else begin
      shim_valid <= 4'((5'd1 << requested) - 5'd1);
      ev_sent <= sent_after[taken];
    end
    shim_block <= lanes;
  end

  // FREE
  // A frame's words are given back once its last line has been captured
  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= 1'b0;
    end else begin
      free_valid <= insert && attr_last[1];
    end
    free_words <= attr_words[1];
  end

  // CHECKS
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    6'(queue_count) + 6'(inflight_blocks) <= 6'(CAPACITY));

  data_arrives_with_its_read: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    attr_valid[1] == rd_valid);

endmodule
