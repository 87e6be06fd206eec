// Queues the aligned words for the frame buffer and checks each frame's FCS.
module gfe_extract_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         push_a,
  input  logic [255:0] push_a_data,
  input  logic         push_a_word,
  input  logic         push_a_first,
  input  logic         push_a_hold,
  input  logic         push_a_end,
  input  logic         push_a_check,
  input  logic [5:0]   push_a_fill,
  input  logic         push_b,
  input  logic [255:0] push_b_data,
  input  logic [5:0]   push_b_fill,
  input  logic [13:0]  push_length,
  output logic         ex_valid,
  output logic [255:0] ex_data,
  output logic         ex_first,
  output logic         ex_hold,
  output logic         ex_end,
  output logic         ex_good,
  output logic [13:0]  ex_length,
  output logic         fcs_fail,
  output logic         overrun
);

  localparam logic [31:0] POLY = 32'h04c11db7;
  localparam logic [31:0] RESIDUE = 32'hc704dd7b;

  // Ethernet bit order: byte 0 first, each byte from its least significant bit.
  function automatic logic [31:0] crc32_serial(input logic [31:0] seed, input logic [255:0] data);
    logic [31:0] state;
    logic        feedback;
    state = seed;
    for (int i = 0; i < 32; i++) begin
      for (int b = 0; b < 8; b++) begin
        feedback = state[31] ^ data[248 - 8 * i + b];
        state = {state[30:0], 1'b0} ^ (feedback ? POLY : 32'd0);
      end
    end
    return state;
  endfunction

  // The word update is linear, so it is built as one XOR tree for each bit
  // from these matrices rather than as the serial loop above.
  function automatic logic [31:0][255:0] data_matrix();
    logic [31:0][255:0] matrix;
    logic [31:0]        column;
    for (int i = 0; i < 256; i++) begin
      column = crc32_serial(32'd0, 256'd1 << i);
      for (int k = 0; k < 32; k++) begin
        matrix[k][i] = column[k];
      end
    end
    return matrix;
  endfunction

  function automatic logic [31:0][31:0] state_matrix();
    logic [31:0][31:0] matrix;
    logic [31:0]       column;
    for (int j = 0; j < 32; j++) begin
      column = crc32_serial(32'd1 << j, 256'd0);
      for (int k = 0; k < 32; k++) begin
        matrix[k][j] = column[k];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][255:0] DATA_MATRIX = data_matrix();
  localparam logic [31:0][31:0] STATE_MATRIX = state_matrix();

  function automatic logic [31:0] advance_zeros(input logic [31:0] seed, input int bytes);
    logic [31:0] state;
    state = seed;
    for (int i = 0; i < 8 * bytes; i++) begin
      state = {state[30:0], 1'b0} ^ (state[31] ? POLY : 32'd0);
    end
    return state;
  endfunction

  // QUEUE
  // The head leaves every cycle and the back entry moves up, so no entry
  // waits more than one cycle. Two pushes behind a waiting entry would wait
  // two, so they are folded into one end mark and the frame is dropped.
  logic         head_valid;
  logic [255:0] head_data;
  logic         head_word;
  logic         head_first;
  logic         head_hold;
  logic         head_end;
  logic         head_check;
  logic [5:0]   head_fill;
  logic [13:0]  head_length;
  logic         back_valid;
  logic [255:0] back_data;
  logic         back_word;
  logic         back_first;
  logic         back_hold;
  logic         back_end;
  logic         back_check;
  logic [5:0]   back_fill;
  logic [13:0]  back_length;
  logic         squeeze;

  assign squeeze = back_valid && push_a && push_b;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      back_valid <= 1'b0;
    end else if (back_valid) begin
      head_valid <= 1'b1;
      back_valid <= push_a;
    end else begin
      head_valid <= push_a;
      back_valid <= push_b;
    end
  end

  always_ff @(posedge clk) begin
    if (back_valid) begin
      head_data <= back_data;
      head_word <= back_word;
      head_first <= back_first;
      head_hold <= back_hold;
      head_end <= back_end;
      head_check <= back_check;
      head_fill <= back_fill;
      head_length <= back_length;
      back_data <= push_a_data;
      back_word <= push_a_word && !squeeze;
      back_first <= push_a_first;
      back_hold <= push_a_hold;
      back_end <= push_a_end || squeeze;
      back_check <= push_a_check && !squeeze;
      back_fill <= push_a_fill;
      back_length <= push_length;
    end else begin
      head_data <= push_a_data;
      head_word <= push_a_word;
      head_first <= push_a_first;
      head_hold <= push_a_hold;
      head_end <= push_a_end;
      head_check <= push_a_check;
      head_fill <= push_a_fill;
      head_length <= push_length;
      back_data <= push_b_data;
      back_word <= 1'b1;
      back_first <= 1'b0;
      back_hold <= 1'b0;
      back_end <= 1'b1;
      back_check <= 1'b1;
      back_fill <= push_b_fill;
      back_length <= push_length;
    end
  end

  // FCS CHECK
  // The last word is zero past the frame, so the residue is compared with its
  // value advanced over those zero bytes.
  logic [31:0] residue_table [64];
  logic [31:0] crc_state;
  logic        crc_restart;
  logic [31:0] crc_seed;
  logic [31:0] crc_next;
  logic        crc_match;

  for (genvar m = 0; m < 64; m++) begin : g_residue
    localparam logic [31:0] EXPECTED = advance_zeros(RESIDUE, (m < 32) ? 32 - m : 0);
    assign residue_table[m] = EXPECTED;
  end

  assign crc_seed = (head_first || crc_restart) ? 32'hffffffff : crc_state;
  always_comb begin
    for (int k = 0; k < 32; k++) begin
      crc_next[k] = (^(crc_seed & STATE_MATRIX[k])) ^ (^(head_data & DATA_MATRIX[k]));
    end
  end
  assign crc_match = crc_next == residue_table[head_fill];

  always_ff @(posedge clk) begin
    if (rst) begin
      crc_restart <= 1'b0;
    end else if (head_valid && head_word && !head_hold) begin
      crc_restart <= 1'b0;
    end else if (head_valid && head_first && head_hold) begin
      crc_restart <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_valid && head_word && !head_hold) begin
      crc_state <= crc_next;
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ex_valid <= 1'b0;
      ex_first <= 1'b0;
      ex_hold <= 1'b0;
      ex_end <= 1'b0;
      ex_good <= 1'b0;
      fcs_fail <= 1'b0;
      overrun <= 1'b0;
    end else begin
      ex_valid <= head_valid && head_word;
      ex_first <= head_valid && head_first;
      ex_hold <= head_valid && head_hold;
      ex_end <= head_valid && head_end;
      ex_good <= head_valid && head_end && head_check && crc_match;
      fcs_fail <= head_valid && head_end && head_check && !crc_match;
      overrun <= squeeze;
    end
  end

  always_ff @(posedge clk) begin
    ex_data <= head_data;
    ex_length <= head_length;
  end

  // CHECKS
  second_push_needs_first: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push_b |-> push_a);

  second_push_ends_frame: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push_b |-> (!push_a_end && push_a_word && !push_a_first));

endmodule
