// Gathers the Ethernet bytes of each client frame into words that start at frame byte 0.
module gfe_extract_align (
  input  logic         clk,
  input  logic         rst,
  input  logic [13:0]  cfg_max_length,
  input  logic         word_valid,
  input  logic [255:0] word_data,
  input  logic [5:0]   word_count,
  input  logic [31:0]  word_start,
  input  logic [31:0]  word_end_from,
  input  logic [31:0]  word_end_near,
  input  logic [63:0]  word_class,
  input  logic         word_has_end,
  input  logic [4:0]   word_first_end,
  input  logic         word_tail_open,
  input  logic [4:0]   word_tail_start,
  input  logic         word_carry_header,
  input  logic [1:0]   word_carry_position,
  input  logic [7:0]   word_carry_upi,
  input  logic [7:0]   word_tail_upi,
  input  logic         word_abort,
  output logic         push_a,
  output logic [255:0] push_a_data,
  output logic         push_a_word,        // 0 for an end mark without data
  output logic         push_a_first,
  output logic         push_a_hold,
  output logic         push_a_end,
  output logic         push_a_check,       // good so far, the FCS decides
  output logic [5:0]   push_a_fill,
  output logic         push_b,
  output logic [255:0] push_b_data,
  output logic [5:0]   push_b_fill,
  output logic [13:0]  push_length,
  output logic [2:0]   count_unknown,
  output logic [2:0]   count_thec,
  output logic [2:0]   count_cmf,
  output logic [2:0]   count_runt,
  output logic         count_oversize,
  output logic         count_abort,
  output logic [7:0]   cmf_upi_last
);

  localparam logic [1:0] CLASS_CLIENT  = 2'd0;
  localparam logic [1:0] CLASS_CMF     = 2'd1;
  localparam logic [1:0] CLASS_UNKNOWN = 2'd2;
  localparam logic [1:0] CLASS_THEC    = 2'd3;

  typedef enum logic [2:0] {
    REASON_CHECK,
    REASON_UNKNOWN,
    REASON_THEC,
    REASON_CMF,
    REASON_RUNT,
    REASON_OVERSIZE
  } reason_t;

  function automatic logic [255:0] bytes_below(input logic [6:0] count);
    logic [255:0] mask;
    for (int p = 0; p < 32; p++) begin
      mask[255 - 8 * p -: 8] = (7'(p) < count) ? 8'hff : 8'h00;
    end
    return mask;
  endfunction

  // Byte p of the result is byte p - amount of the input.
  function automatic logic [255:0] rotate_down(input logic [255:0] data, input logic [4:0] amount);
    logic [255:0] result;
    result = data;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        result = (result >> (8 << k)) | (result << (256 - (8 << k)));
      end
    end
    return result;
  endfunction

  // Byte p of the result is byte p + amount of the input.
  function automatic logic [255:0] rotate_up(input logic [255:0] data, input logic [4:0] amount);
    logic [255:0] result;
    result = data;
    for (int k = 0; k < 5; k++) begin
      if (amount[k]) begin
        result = (result << (8 << k)) | (result >> (256 - (8 << k)));
      end
    end
    return result;
  endfunction

  function automatic logic [5:0] count_ones(input logic [31:0] bits);
    logic [5:0] total;
    logic [1:0] pairs [16];
    logic [2:0] fours [8];
    logic [3:0] eights [4];
    logic [4:0] sixteens [2];
    for (int i = 0; i < 16; i++) begin
      pairs[i] = {1'b0, bits[2 * i]} + {1'b0, bits[2 * i + 1]};
    end
    for (int i = 0; i < 8; i++) begin
      fours[i] = {1'b0, pairs[2 * i]} + {1'b0, pairs[2 * i + 1]};
    end
    for (int i = 0; i < 4; i++) begin
      eights[i] = {1'b0, fours[2 * i]} + {1'b0, fours[2 * i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      sixteens[i] = {1'b0, eights[2 * i]} + {1'b0, eights[2 * i + 1]};
    end
    total = {1'b0, sixteens[0]} + {1'b0, sixteens[1]};
    return total;
  endfunction

  // The lowest bit of each group is never needed to place the highest one.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] highest_set(input logic [31:0] bits);
    logic [4:0]  position;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    position[4] = bits[31:16] != 16'd0;
    half = position[4] ? bits[31:16] : bits[15:0];
    position[3] = half[15:8] != 8'd0;
    quarter = position[3] ? half[15:8] : half[7:0];
    position[2] = quarter[7:4] != 4'd0;
    eighth = position[2] ? quarter[7:4] : quarter[3:0];
    position[1] = eighth[3:2] != 2'd0;
    position[0] = position[1] ? eighth[3] : eighth[1];
    return position;
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // FRAME STATE
  logic         open;
  logic         known;
  logic         emit;
  logic [1:0]   frame_class;
  logic [7:0]   frame_upi;
  logic         first_sent;
  logic         held;
  logic [15:0]  length;
  logic [4:0]   fill;
  logic [255:0] assembly;        // bytes from fill on are zero
  logic [14:0]  length_limit;    // cfg_max_length plus the type header
  logic         fresh;

  // OPEN FRAME PART OF THE WORD
  logic         open_here;
  logic         open_end;
  logic [5:0]   open_bytes;
  logic [1:0]   carry_class;
  logic [1:0]   class_now;
  logic         known_now;
  logic         emit_now;
  logic [5:0]   header_skip;
  logic [5:0]   payload_bytes;
  logic [6:0]   sum;
  logic [6:0]   spill;
  logic [4:0]   rotation;
  logic [255:0] rotated;
  logic [255:0] merged;
  logic [255:0] overflow;
  logic [16:0]  total_wide;
  logic [15:0]  total;
  reason_t      reason;

  assign open_here = open && word_valid;
  assign open_end = open_here && word_has_end;
  assign open_bytes = word_has_end ? {1'b0, word_first_end} + 6'd1 : word_count;
  assign carry_class = word_class[{3'd0, word_carry_position, 1'b0} +: 2];
  assign class_now = word_carry_header ? carry_class : frame_class;
  assign known_now = known || word_carry_header;
  assign emit_now = known_now && class_now == CLASS_CLIENT;
  assign header_skip = word_carry_header ? {4'd0, word_carry_position} + 6'd1 : 6'd0;
  assign payload_bytes = emit_now ? open_bytes - header_skip : 6'd0;
  assign sum = {2'd0, fill} + {1'b0, payload_bytes};
  assign spill = (sum > 7'd32) ? sum - 7'd32 : 7'd0;
  assign rotation = word_carry_header ? 5'(6'd32 - header_skip) : fill;
  assign rotated = rotate_down(word_data, rotation);
  assign merged = assembly | (rotated & ~bytes_below({2'd0, fill}) & bytes_below(sum));
  assign overflow = rotated & bytes_below(spill);
  assign total_wide = {1'b0, length} + {11'd0, open_bytes};
  assign total = total_wide[16] ? 16'hffff : total_wide[15:0];

  always_comb begin
    if (total < 16'd8) begin
      reason = REASON_UNKNOWN;
    end else if (class_now == CLASS_THEC) begin
      reason = REASON_THEC;
    end else if (class_now == CLASS_CMF) begin
      reason = REASON_CMF;
    end else if (class_now == CLASS_UNKNOWN) begin
      reason = REASON_UNKNOWN;
    end else if (total < 16'd68) begin
      reason = REASON_RUNT;
    end else if (total > {1'b0, length_limit}) begin
      reason = REASON_OVERSIZE;
    end else begin
      reason = REASON_CHECK;
    end
  end

  // FRAME STILL OPEN AT THE END OF THE WORD
  logic [5:0]   tail_bytes;
  logic         tail_known;
  logic [1:0]   tail_class;
  logic         tail_emit;
  logic [5:0]   tail_payload;
  logic [4:0]   tail_header_end;
  logic [255:0] tail_data;

  assign tail_bytes = word_count - {1'b0, word_tail_start};
  assign tail_known = tail_bytes >= 6'd4;
  assign tail_header_end = word_tail_start + 5'd3;
  assign tail_class = word_class[{tail_header_end, 1'b0} +: 2];
  assign tail_emit = tail_known && tail_class == CLASS_CLIENT;
  assign tail_payload = tail_emit ? tail_bytes - 6'd4 : 6'd0;
  assign tail_data = rotate_up(word_data, word_tail_start + 5'd4) & bytes_below({1'b0, tail_payload});

  // ABORT AND HOLD
  // An abort cuts whichever frame is still open after this word's bytes.
  logic open_abort;
  logic abort_any;
  logic hold_now;

  assign open_abort = open && word_abort && !open_end;
  assign abort_any = word_abort && (word_tail_open || (open && !open_end));
  assign hold_now = open && emit && !word_valid && !word_abort && fill != 5'd0 && !held;

  // PUSHES TO THE OUTPUT QUEUE
  // A frame that ends with more than one word's worth of new bytes pushes two
  // words in one cycle, its last full word and its tail.
  always_comb begin
    push_a = 1'b0;
    push_a_data = merged;
    push_a_word = 1'b1;
    push_a_first = !first_sent;
    push_a_hold = 1'b0;
    push_a_end = 1'b0;
    push_a_check = 1'b0;
    push_a_fill = 6'd32;
    push_b = 1'b0;
    if (open_abort) begin
      push_a = first_sent;
      push_a_word = 1'b0;
      push_a_first = 1'b0;
      push_a_end = 1'b1;
    end else if (open_end) begin
      push_a = first_sent;
      push_a_first = 1'b0;
      if (reason == REASON_CHECK) begin
        push_a_end = sum <= 7'd32;
        push_a_check = sum <= 7'd32;
        push_a_fill = (sum <= 7'd32) ? sum[5:0] : 6'd32;
        push_b = first_sent && sum > 7'd32;
      end else begin
        push_a_word = 1'b0;
        push_a_end = 1'b1;
      end
    end else if (open_here) begin
      push_a = sum >= 7'd32;
    end else if (hold_now) begin
      push_a = 1'b1;
      push_a_data = assembly;
      push_a_hold = 1'b1;
    end
  end

  assign push_b_data = overflow;
  assign push_b_fill = spill[5:0];
  assign push_length = 14'(total - 16'd4);

  // FRAMES THAT START AND END IN THIS WORD
  logic [31:0] inside_short;
  logic [31:0] inside_long;
  logic [1:0]  inside_class [32];
  logic [5:0]  inside_unknown;
  logic [5:0]  inside_thec;
  logic [5:0]  inside_cmf;
  logic [5:0]  inside_runt;
  logic [5:0]  inside_total;
  logic [31:0] short_bits;
  logic [31:0] thec_bits;
  logic [31:0] cmf_bits;
  logic [31:0] runt_bits;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      inside_short[s] = word_valid && word_start[s] && word_end_near[s];
      inside_long[s] = word_valid && word_start[s] && word_end_from[s] && !word_end_near[s];
      inside_class[s] = word_class[2 * ((s + 3) % 32) +: 2];
    end
    for (int s = 0; s < 32; s++) begin
      short_bits[s] = inside_short[s] || (inside_long[s] && inside_class[s] == CLASS_UNKNOWN);
      thec_bits[s] = inside_long[s] && inside_class[s] == CLASS_THEC;
      cmf_bits[s] = inside_long[s] && inside_class[s] == CLASS_CMF;
      runt_bits[s] = inside_long[s] && inside_class[s] == CLASS_CLIENT;
    end
    inside_unknown = count_ones(short_bits);
    inside_thec = count_ones(thec_bits);
    inside_cmf = count_ones(cmf_bits);
    inside_runt = count_ones(runt_bits);
    inside_total = inside_unknown + inside_thec + inside_cmf + inside_runt;
  end

  // EVENT COUNTS
  logic       open_event;
  logic [7:0] word_byte [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      word_byte[k] = word_data[255 - 8 * k -: 8];
    end
  end

  assign open_event = open_end && reason != REASON_CHECK;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_unknown <= 3'd0;
      count_thec <= 3'd0;
      count_cmf <= 3'd0;
      count_runt <= 3'd0;
      count_oversize <= 1'b0;
      count_abort <= 1'b0;
      cmf_upi_last <= 8'd0;
    end else begin
      count_unknown <= inside_unknown[2:0] + {2'd0, open_event && reason == REASON_UNKNOWN};
      count_thec <= inside_thec[2:0] + {2'd0, open_event && reason == REASON_THEC};
      count_cmf <= inside_cmf[2:0] + {2'd0, open_event && reason == REASON_CMF};
      count_runt <= inside_runt[2:0] + {2'd0, open_event && reason == REASON_RUNT};
      count_oversize <= open_event && reason == REASON_OVERSIZE;
      count_abort <= abort_any;
      if (cmf_bits != 32'd0) begin
        cmf_upi_last <= word_byte[highest_set(cmf_bits) + 5'd1];
      end else if (open_event && reason == REASON_CMF) begin
        cmf_upi_last <= word_carry_header ? word_carry_upi : frame_upi;
      end
    end
  end

  // STATE UPDATE
  always_ff @(posedge clk) begin
    length_limit <= {1'b0, cfg_max_length} + 15'd4;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      open <= 1'b0;
      known <= 1'b0;
      emit <= 1'b0;
      frame_class <= CLASS_UNKNOWN;
      frame_upi <= 8'd0;
      first_sent <= 1'b0;
      held <= 1'b0;
      length <= 16'd0;
      fill <= 5'd0;
      assembly <= 256'd0;
      fresh <= 1'b0;
    end else if (abort_any) begin
      open <= 1'b0;
      emit <= 1'b0;
      first_sent <= 1'b0;
      held <= 1'b0;
      fill <= 5'd0;
      assembly <= 256'd0;
      fresh <= 1'b0;
    end else if (word_tail_open) begin
      open <= 1'b1;
      known <= tail_known;
      emit <= tail_emit;
      frame_class <= tail_class;
      frame_upi <= word_tail_upi;
      first_sent <= 1'b0;
      held <= 1'b0;
      length <= {10'd0, tail_bytes};
      fill <= tail_payload[4:0];
      assembly <= tail_data;
      fresh <= tail_payload != 6'd0;
    end else if (open_end) begin
      open <= 1'b0;
      emit <= 1'b0;
      first_sent <= 1'b0;
      held <= 1'b0;
      fill <= 5'd0;
      assembly <= 256'd0;
      fresh <= 1'b0;
    end else if (open_here) begin
      known <= known_now;
      emit <= emit_now;
      frame_class <= class_now;
      if (word_carry_header) begin
        frame_upi <= word_carry_upi;
      end
      length <= total;
      if (sum >= 7'd32) begin
        first_sent <= 1'b1;
        fill <= spill[4:0];
        assembly <= overflow;
      end else begin
        fill <= sum[4:0];
        assembly <= merged;
      end
      if (payload_bytes != 6'd0) begin
        held <= 1'b0;
      end
      fresh <= payload_bytes != 6'd0;
    end else begin
      if (hold_now) begin
        first_sent <= 1'b1;
        held <= 1'b1;
      end
      fresh <= 1'b0;
    end
  end

  // CHECKS
  // An unwritten partial word must have been filled in the previous cycle, so
  // none waits more than one cycle for its hold.
  partial_written_in_time: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (open && emit && fill != 5'd0 && !held) |-> fresh);

  end_without_words_is_short: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (open_end && !first_sent) |-> reason != REASON_CHECK);

  open_frame_leads_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (open_here && word_has_end) |-> (word_start & ((32'd2 << word_first_end) - 32'd1)) == 32'd0);

  open_frame_fills_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (open_here && !word_has_end) |-> word_start == 32'd0);

  // Frames of five bytes or more, so at most six start and end in a word.
  few_frames_inside: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    inside_total <= 6'd6);

  closed_frame_starts_word: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    (word_valid && !open) |-> word_start[0]);

endmodule
