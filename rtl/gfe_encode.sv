// 64b/66b encoder: reads stored frames by line and hands up to four blocks a cycle to the shim.
module gfe_encode #(
  parameter int SKID_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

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

  // SKID_DEPTH floor
  // A line requested in a read slot is in the queue three cycles later (macro edge, capture, queue
  // write). At four blocks a cycle the queue gives up one entry a cycle, and slots come every second
  // cycle, so every slot must fetch two words. The request can drop to zero in any cycle, so a slot
  // reads only when the queue can take the line still in flight from the slot before and its own line
  // on top of the level it sees. That level must be two entries or more, because four lanes span two
  // entries whenever the frame is not entry aligned. Hence SKID_DEPTH >= 2 + 2 + 2 = 6.
  localparam int DEPTH = SKID_DEPTH;
  localparam int FRAMES = 4;

  // Bit n is set if a start may go out with n entries of the previous frame still ahead of it while
  // its own frame is not yet requested in full, which holds up to n = DEPTH - 5
  localparam logic [3:0] TAIL_ALLOWED = DEPTH >= 5 ? 4'((5'd1 << (DEPTH - 4)) - 5'd1) : 4'd0;

  localparam logic [65:0] START_BLOCK = {2'b10, 64'h7855_5555_5555_55D5};
  localparam logic [65:0] IDLE_BLOCK = {2'b10, 8'h1E, 56'd0};

  function automatic logic [9:0] words_of(input logic [13:0] length);
    return {1'b0, length[13:5]} + 10'(|length[4:0]);
  endfunction

  function automatic logic [63:0] block_of(input logic [255:0] word, input logic [1:0] j);
    case (j)
      2'd0: return word[255:192];
      2'd1: return word[191:128];
      2'd2: return word[127:64];
      default: return word[63:0];
    endcase
  endfunction

  function automatic logic [DEPTH-1:0] rotate(input logic [DEPTH-1:0] pointer, input logic [1:0] steps);
    if (steps[1]) begin
      return {pointer[DEPTH-3:0], pointer[DEPTH-1:DEPTH-2]};
    end else if (steps[0]) begin
      return {pointer[DEPTH-2:0], pointer[DEPTH-1]};
    end else begin
      return pointer;
    end
  endfunction

  function automatic logic [7:0] terminate_type(input logic [2:0] tail_bytes);
    case (tail_bytes)
      3'd0: return 8'h87;
      3'd1: return 8'h99;
      3'd2: return 8'hAA;
      3'd3: return 8'hB4;
      3'd4: return 8'hCC;
      3'd5: return 8'hD2;
      3'd6: return 8'hE1;
      default: return 8'hFF;
    endcase
  endfunction

  // QUEUE LEVEL
  logic [2:0] level;     // entries in the queue
  logic [1:0] inflight;  // words requested at the last slot and not yet in the queue
  logic [3:0] committed;

  assign committed = 4'(level) + 4'(inflight);

  // READ SIDE
  logic [9:0] read_word;
  logic [9:0] read_left;     // words of the oldest frame not yet requested
  logic [9:0] read_size;
  logic       queued_valid;  // the next frame is already popped
  logic [9:0] queued_size;
  logic [2:0] frame_count;   // frames popped whose terminate block is not out

  logic       have_two;
  logic       have_one;
  logic       take_two;
  logic       take_one;
  logic [1:0] take;
  logic       finish;
  logic       pop;
  logic [9:0] popped_words;

  assign have_two = read_left > 10'd1 || (read_left == 10'd1 && queued_valid);
  assign have_one = read_left != 10'd0;
  assign take_two = rd_slot && have_two && 32'(committed) + 2 <= DEPTH;
  assign take_one = rd_slot && !take_two && have_one && 32'(committed) + 1 <= DEPTH;
  assign take = {take_two, take_one};
  assign finish = (take_one && read_left == 10'd1) || (take_two && read_left <= 10'd2);

  assign rd_req = take_two || take_one;
  assign rd_word = read_word;

  // Descriptors are popped only in write slots, so a pop never meets a read in the same cycle
  assign pop = desc_valid && !rd_slot && !queued_valid && 32'(frame_count) < FRAMES;
  assign desc_pop = pop;
  assign popped_words = words_of(desc_length);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_word <= '0;
      read_left <= '0;
      queued_valid <= 1'b0;
      inflight <= '0;
      free_valid <= 1'b0;
    end else begin
      read_word <= read_word + 10'(take);
      free_valid <= finish;

      if (rd_slot) begin
        inflight <= take;
      end

      if (finish) begin
        read_left <= queued_valid ? queued_size - 10'(take_two && read_left == 10'd1) : 10'd0;
        queued_valid <= 1'b0;
      end else if (rd_req) begin
        read_left <= read_left - 10'(take);
      end else if (pop && read_left == 10'd0) begin
        read_left <= popped_words;
      end else if (pop) begin
        queued_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (finish) begin
      free_words <= read_size;
      read_size <= queued_size;
    end else if (pop && read_left == 10'd0) begin
      read_size <= popped_words;
    end
    if (pop) begin
      queued_size <= popped_words;
    end
  end

  // FRAME LENGTHS
  // Lengths of the popped frames, oldest first, for the output side.
  logic [13:0] frame_length [FRAMES];
  logic [1:0]  frame_read;
  logic [1:0]  frame_write;

  always_ff @(posedge clk) begin
    if (pop) begin
      frame_length[frame_write] <= desc_length;
    end
  end

  // SKID QUEUE
  logic [DEPTH-1:0] head;  // one-hot
  logic [DEPTH-1:0] tail;  // one-hot
  logic [255:0]     head_word;
  logic [255:0]     second_word;
  logic [63:0]      third_block;

  gfe_skid_queue #(
    .DEPTH (DEPTH)
  ) u_queue (
    .clk         (clk),
    .scan_en     (scan_en),
    .write       (rd_valid),
    .write_two   (inflight[1]),
    .tail        (tail),
    .line        (rd_data),
    .head        (head),
    .head_word   (head_word),
    .second_word (second_word),
    .third_block (third_block)
  );

  // OUTPUT STATE
  logic        in_frame;        // a start block is out and its terminate block is not
  logic [1:0]  offset;          // first unsent data block in the head entry
  logic [10:0] remaining_base;
  logic [2:0]  consumed;
  logic [10:0] remaining;       // data blocks of the frame still to send

  // The subtraction of last cycle's blocks is left to this cycle, so that the request only selects
  // which count and which base are kept.
  assign remaining = remaining_base - 11'(consumed);

  logic [13:0] current_length;
  logic [13:0] upcoming_length;
  logic [2:0]  tail_bytes;
  logic        upcoming_valid;
  logic [2:0]  data_left;
  logic [1:0]  upcoming_entry;  // entries from the head to the upcoming frame's first
  logic [3:0]  after_tail;
  logic        requested_all;
  logic        ready;
  logic [2:0]  start_lane;

  assign current_length = frame_length[frame_read];
  assign upcoming_length = in_frame ? frame_length[frame_read + 2'd1] : current_length;
  assign tail_bytes = current_length[2:0];
  assign upcoming_valid = frame_count > 3'(in_frame);

  // Only meaningful once the terminate block is in the window (remaining < 4)
  assign data_left = remaining[2:0] + 3'(tail_bytes != 3'd0);
  assign upcoming_entry = in_frame ? 2'((4'(offset) + 4'(data_left) + 4'd3) >> 2) : 2'd0;
  assign after_tail = 4'(level) - 4'(upcoming_entry);

  // Start rule
  // A start block goes out only with the frame's first two entries in the queue. At the floor depth
  // the previous frame's tail may also fill the queue and stall the next read past the point where the
  // new frame runs dry, so with two tail entries ahead the frame must also be requested in full.
  assign requested_all = 10'(after_tail) + 10'(inflight) >= words_of(upcoming_length);
  assign ready = upcoming_valid && level >= 3'(upcoming_entry) + 3'd2
                 && (TAIL_ALLOWED[upcoming_entry] || requested_all);
  assign start_lane = in_frame ? remaining[2:0] + 3'd1 : 3'd0;

  // LANES
  // Each lane is worked out from the state alone; the request only decides how many are valid.
  logic [263:0] lanes;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [2:0]  position;
      logic [63:0] current;
      logic [63:0] upcoming;
      logic [65:0] terminate;
      logic [1:0]  index;

      position = 3'(offset) + 3'(p);
      current = position[2] ? block_of(second_word, position[1:0]) : block_of(head_word, position[1:0]);

      index = 2'(3'(p) - start_lane - 3'd1);
      case (upcoming_entry)
        2'd0: upcoming = block_of(head_word, index);
        2'd1: upcoming = block_of(second_word, index);
        default: upcoming = third_block;
      endcase

      terminate = {2'b10, terminate_type(tail_bytes), 56'd0};
      for (int i = 1; i < 8; i++) begin
        if (3'(i) <= tail_bytes) begin
          terminate[63 - 8 * i -: 8] = current[63 - 8 * (i - 1) -: 8];
        end
      end

      if (in_frame && remaining > 11'(p)) begin
        lanes[66 * p +: 66] = {2'b01, current};
      end else if (in_frame && remaining == 11'(p)) begin
        lanes[66 * p +: 66] = terminate;
      end else if (ready && int'(start_lane) == p) begin
        lanes[66 * p +: 66] = START_BLOCK;
      end else if (ready && int'(start_lane) < p) begin
        lanes[66 * p +: 66] = {2'b01, upcoming};
      end else begin
        lanes[66 * p +: 66] = IDLE_BLOCK;
      end
    end
  end

  // NEXT STATE FOR EACH REQUEST
  // One candidate for every block count 0 to 4, so that the late request drives only the last select.
  logic             next_in_frame [5];
  logic [1:0]       next_offset [5];
  logic             next_restart [5];
  logic [2:0]       next_consumed [5];
  logic [1:0]       next_advance [5];
  logic             next_sent [5];
  logic [10:0]      upcoming_blocks;

  assign upcoming_blocks = upcoming_length[13:3];

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      next_in_frame[k] = in_frame;
      next_offset[k] = offset;
      next_restart[k] = 1'b0;
      next_consumed[k] = 3'd0;
      next_advance[k] = 2'd0;
      next_sent[k] = 1'b0;
      if (in_frame && remaining >= 11'(k)) begin
        next_offset[k] = 2'(3'(offset) + 3'(k));
        next_advance[k] = 2'((3'(offset) + 3'(k)) >> 2);
        next_consumed[k] = 3'(k);
      end else if (in_frame) begin
        next_sent[k] = 1'b1;
        next_advance[k] = upcoming_entry;
        next_offset[k] = 2'd0;
        next_in_frame[k] = 1'b0;
        if (ready && 11'(k) >= remaining + 11'd2) begin
          next_in_frame[k] = 1'b1;
          next_restart[k] = 1'b1;
          next_offset[k] = 2'(11'(k) - remaining - 11'd2);
          next_consumed[k] = 3'(11'(k) - remaining - 11'd2);
        end
      end else if (ready && k >= 1) begin
        next_in_frame[k] = 1'b1;
        next_restart[k] = 1'b1;
        next_offset[k] = 2'(k - 1);
        next_consumed[k] = 3'(k - 1);
      end
    end
  end

  // REQUEST
  logic [3:0]       valid_lanes;
  logic [4:0]       take_blocks;  // one-hot count of requested blocks, 5 to 7 as 4
  logic [1:0]       written;
  logic [DEPTH-1:0] next_head [5];
  logic [2:0]       next_level [5];
  logic [1:0]       next_frame_read [5];
  logic [2:0]       next_frame_count [5];
  logic [10:0]      next_base [5];

  assign written = rd_valid ? inflight : 2'd0;

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      next_head[k] = rotate(head, next_advance[k]);
      next_level[k] = level - 3'(next_advance[k]) + 3'(written);
      next_frame_read[k] = frame_read + 2'(next_sent[k]);
      next_frame_count[k] = frame_count + 3'(pop) - 3'(next_sent[k]);
      next_base[k] = next_restart[k] ? upcoming_blocks : remaining;
    end
  end

  assign take_blocks[0] = shim_request == 3'd0;
  assign take_blocks[1] = shim_request == 3'd1;
  assign take_blocks[2] = shim_request == 3'd2;
  assign take_blocks[3] = shim_request == 3'd3;
  assign take_blocks[4] = shim_request[2];

  // The last select: each state register takes one of five values worked out before the request
  logic             chosen_in_frame;
  logic [1:0]       chosen_offset;
  logic [DEPTH-1:0] chosen_head;
  logic [2:0]       chosen_level;
  logic [1:0]       chosen_frame_read;
  logic [2:0]       chosen_frame_count;
  logic             chosen_sent;
  logic [10:0]      chosen_base;
  logic [2:0]       chosen_consumed;

  always_comb begin
    chosen_in_frame = 1'b0;
    chosen_offset = '0;
    chosen_head = '0;
    chosen_level = '0;
    chosen_frame_read = '0;
    chosen_frame_count = '0;
    chosen_sent = 1'b0;
    chosen_base = '0;
    chosen_consumed = '0;
    for (int k = 0; k < 5; k++) begin
      chosen_in_frame = chosen_in_frame | (take_blocks[k] & next_in_frame[k]);
      chosen_offset = chosen_offset | ({2{take_blocks[k]}} & next_offset[k]);
      chosen_head = chosen_head | ({DEPTH{take_blocks[k]}} & next_head[k]);
      chosen_level = chosen_level | ({3{take_blocks[k]}} & next_level[k]);
      chosen_frame_read = chosen_frame_read | ({2{take_blocks[k]}} & next_frame_read[k]);
      chosen_frame_count = chosen_frame_count | ({3{take_blocks[k]}} & next_frame_count[k]);
      chosen_sent = chosen_sent | (take_blocks[k] & next_sent[k]);
      chosen_base = chosen_base | ({11{take_blocks[k]}} & next_base[k]);
      chosen_consumed = chosen_consumed | ({3{take_blocks[k]}} & next_consumed[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      offset <= '0;
      head <= DEPTH'(1);
      tail <= DEPTH'(1);
      level <= '0;
      frame_read <= '0;
      frame_write <= '0;
      frame_count <= '0;
      valid_lanes <= '0;
      ev_sent <= 1'b0;
    end else begin
      in_frame <= chosen_in_frame;
      offset <= chosen_offset;
      head <= chosen_head;
      tail <= rotate(tail, written);
      level <= chosen_level;
      frame_read <= chosen_frame_read;
      frame_write <= frame_write + 2'(pop);
      frame_count <= chosen_frame_count;
      valid_lanes <= {take_blocks[4], take_blocks[4] | take_blocks[3],
                      take_blocks[4] | take_blocks[3] | take_blocks[2], !take_blocks[0]};
      ev_sent <= chosen_sent;
    end
    remaining_base <= chosen_base;
    consumed <= chosen_consumed;
    shim_block <= lanes;
  end

  // The valid bits are forced low while the reset lasts, not only from the edge after it starts
  assign shim_valid = valid_lanes & {4{!rst}};

  // CHECKS
  queue_never_overflows: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    32'(committed) <= DEPTH);

  frames_take_two_words_or_more: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pop |-> popped_words > 10'd1);

  line_arrives_three_cycles_after_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    rd_valid == (rd_slot && inflight != 2'd0));

  for (genvar p = 0; p < 4; p++) begin : g_check
    started_frame_never_starves: assert property (@(posedge clk) disable iff (rst !== 1'b0)
      (in_frame && (remaining > 11'(p) || (remaining == 11'(p) && tail_bytes != 3'd0)))
        |-> (3'(offset) + 3'(p)) >> 2 < 3'(level));
  end

endmodule
