// Descrambles the packed payload stream and checks every type header in it.
module gfe_extract_decode (
  input  logic         clk,
  input  logic         rst,
  input  logic         pack_valid,
  input  logic [255:0] pack_data,
  input  logic [5:0]   pack_count,
  input  logic [31:0]  pack_start,
  input  logic [31:0]  pack_end,
  input  logic         pack_abort,
  input  logic         pack_sync_entry,
  input  logic [31:0]  pack_ahead,           // payload byte ahead of the SYNC entry point
  output logic         word_valid,
  output logic [255:0] word_data,
  output logic [5:0]   word_count,
  output logic [31:0]  word_start,
  output logic [31:0]  word_end_from,        // an end on this byte or later
  output logic [31:0]  word_end_near,        // an end within seven bytes from here
  output logic [63:0]  word_class,           // class of that header, two bits a byte
  output logic         word_has_end,
  output logic [4:0]   word_first_end,
  output logic         word_tail_open,
  output logic [4:0]   word_tail_start,
  output logic         word_carry_header,    // the open frame's header ends on byte 0, 1 or 2
  output logic [1:0]   word_carry_position,
  output logic [7:0]   word_carry_upi,
  output logic [7:0]   word_tail_upi,
  output logic         word_abort
);

  localparam logic [1:0] CLASS_CLIENT  = 2'd0;
  localparam logic [1:0] CLASS_CMF     = 2'd1;
  localparam logic [1:0] CLASS_UNKNOWN = 2'd2;
  localparam logic [1:0] CLASS_THEC    = 2'd3;

  function automatic logic [15:0] thec_serial(input logic [15:0] field);
    logic [15:0] state;
    logic        feedback;
    state = 16'd0;
    for (int b = 15; b >= 0; b--) begin
      feedback = state[15] ^ field[b];
      state = {state[14:0], 1'b0} ^ (feedback ? 16'h1021 : 16'h0000);
    end
    return state;
  endfunction

  // The tHEC is linear in the two type bytes, one XOR tree a bit.
  function automatic logic [15:0][15:0] thec_matrix();
    logic [15:0][15:0] matrix;
    logic [15:0]       column;
    for (int i = 0; i < 16; i++) begin
      column = thec_serial(16'd1 << i);
      for (int k = 0; k < 16; k++) begin
        matrix[k][i] = column[k];
      end
    end
    return matrix;
  endfunction

  localparam logic [15:0][15:0] THEC_MATRIX = thec_matrix();

  function automatic logic [15:0] thec_syndrome(input logic [31:0] header);
    logic [15:0] syndrome;
    for (int k = 0; k < 16; k++) begin
      syndrome[k] = (^(header[31:16] & THEC_MATRIX[k])) ^ header[k];
    end
    return syndrome;
  endfunction

  // The last bit of each group is never needed to place the lowest one, nor
  // the first to place the highest.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [4:0] lowest_set(input logic [31:0] bits);
    logic [4:0]  position;
    logic [15:0] half;
    logic [7:0]  quarter;
    logic [3:0]  eighth;
    position[4] = bits[15:0] == 16'd0;
    half = position[4] ? bits[31:16] : bits[15:0];
    position[3] = half[7:0] == 8'd0;
    quarter = position[3] ? half[15:8] : half[7:0];
    position[2] = quarter[3:0] == 4'd0;
    eighth = position[2] ? quarter[7:4] : quarter[3:0];
    position[1] = eighth[1:0] == 2'd0;
    position[0] = position[1] ? !eighth[2] : !eighth[0];
    return position;
  endfunction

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

  // DESCRAMBLER
  // The history holds the last 43 received payload bits, oldest first. The
  // word that enters SYNC may still hold payload of frames from before. Those
  // bytes, ahead of the entry header, keep the old history, and the bytes
  // after it see zeros in place of that history and those bytes.
  logic [42:0]  history;
  logic [255:0] ahead_bits;
  logic [298:0] cut;              // stream bits ahead of the SYNC entry point
  logic [298:0] stream;
  logic [255:0] tap;              // each data bit's scrambler tap, the stream bit 43 before it
  logic [255:0] tap_cut;          // taps that lie ahead of the SYNC entry point
  logic [255:0] tap_cleared;      // bits from the entry point on whose tap lies ahead of it
  logic [255:0] plain;
  logic [42:0]  stream_tail;
  logic [8:0]   tail_shift;

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      ahead_bits[255 - 8 * k -: 8] = {8{pack_ahead[k]}};
    end
  end

  assign cut = {{43{pack_sync_entry}}, ahead_bits};
  assign stream = {history, pack_data};
  assign tap = stream[298:43];
  assign tap_cut = cut[298:43];
  assign tap_cleared = tap_cut & ~ahead_bits;
  assign plain = pack_data ^ (tap & ~tap_cleared);
  assign tail_shift = {6'd32 - pack_count, 3'd0};
  assign stream_tail = 43'((stream & ~cut) >> tail_shift);

  always_ff @(posedge clk) begin
    if (rst) begin
      history <= 43'd0;
    end else if (pack_valid) begin
      history <= stream_tail;
    end else if (pack_sync_entry) begin
      history <= 43'd0;
    end
  end

  // WINDOW OF THE LAST THREE BYTES AND THIS WORD
  // SYNC entry leaves the carry alone, since a frame begun in SYNC always ends.
  logic [7:0] carry_byte [3];
  logic [2:0] carry_start;
  logic [2:0] carry_end;
  logic [7:0] window_byte [35];
  logic       window_start [35];
  logic       window_end [35];

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      window_byte[k] = carry_byte[k];
      window_start[k] = carry_start[k];
      window_end[k] = carry_end[k];
    end
    for (int k = 3; k < 35; k++) begin
      window_byte[k] = plain[255 - 8 * (k - 3) -: 8];
      window_start[k] = pack_start[k - 3];
      window_end[k] = pack_end[k - 3];
    end
  end

  logic [279:0] window_bits;
  logic [34:0]  window_start_bits;
  logic [34:0]  window_end_bits;
  logic [23:0]  carry_next;
  logic [2:0]   carry_start_next;
  logic [2:0]   carry_end_next;

  always_comb begin
    for (int k = 0; k < 35; k++) begin
      window_bits[279 - 8 * k -: 8] = window_byte[k];
      window_start_bits[k] = window_start[k];
      window_end_bits[k] = window_end[k];
    end
  end

  assign carry_next = 24'((window_bits << {pack_count, 3'd0}) >> 256);
  assign carry_start_next = 3'(window_start_bits >> pack_count);
  assign carry_end_next = 3'(window_end_bits >> pack_count);

  always_ff @(posedge clk) begin
    if (pack_valid) begin
      for (int k = 0; k < 3; k++) begin
        carry_byte[k] <= carry_next[23 - 8 * k -: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      carry_start <= 3'd0;
      carry_end <= 3'd0;
    end else if (pack_abort) begin
      carry_start <= 3'd0;
      carry_end <= 3'd0;
    end else if (pack_valid) begin
      carry_start <= carry_start_next;
      carry_end <= carry_end_next;
    end
  end

  // TYPE HEADERS AT EVERY BYTE
  // Header j occupies window bytes j to j+3 and so ends on byte j of this word.
  // Only the first three can belong to a frame that started in an earlier word.
  logic [2:0] header;
  logic [1:0] header_class [32];

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      header[j] = pack_valid && window_start[j] && !window_end[j] && !window_end[j + 1] && !window_end[j + 2] && (j < 32'(pack_count));
    end
    for (int j = 0; j < 32; j++) begin
      if (thec_syndrome({window_byte[j], window_byte[j + 1], window_byte[j + 2], window_byte[j + 3]}) != 16'd0) begin
        header_class[j] = CLASS_THEC;
      end else if (window_byte[j][7:5] == 3'b100) begin
        header_class[j] = CLASS_CMF;
      end else if (window_byte[j] == 8'h00 && window_byte[j + 1] == 8'h01) begin
        header_class[j] = CLASS_CLIENT;
      end else begin
        header_class[j] = CLASS_UNKNOWN;
      end
    end
  end

  // FRAME BOUNDARIES IN THIS WORD
  logic [31:0] end_from;
  logic [31:0] end_near;
  logic        has_end;
  logic [4:0]  first_end;
  logic        has_start;
  logic [4:0]  last_start;
  logic [4:0]  last_event;
  logic        tail_open;

  always_comb begin
    for (int s = 0; s < 32; s++) begin
      end_from[s] = |(pack_end >> s);
      end_near[s] = |((pack_end >> s) & 32'h7f);
    end
    has_end = |pack_end;
    first_end = lowest_set(pack_end);
    has_start = |pack_start;
    last_start = highest_set(pack_start);
    last_event = highest_set(pack_start | pack_end);
    tail_open = pack_valid && has_start && !pack_end[last_event] && pack_start[last_event];
  end

  // CLIENT MANAGEMENT FIELDS
  logic       carry_header;
  logic [1:0] carry_position;
  logic [7:0] carry_upi;
  logic [7:0] tail_upi;
  logic [7:0] plain_byte [32];

  always_comb begin
    for (int k = 0; k < 32; k++) begin
      plain_byte[k] = plain[255 - 8 * k -: 8];
    end
  end

  always_comb begin
    carry_header = header[0] || header[1] || header[2];
    carry_position = header[0] ? 2'd0 : (header[1] ? 2'd1 : 2'd2);
    carry_upi = header[0] ? window_byte[1] : (header[1] ? window_byte[2] : window_byte[3]);
    tail_upi = plain_byte[last_start + 5'd1];
  end

  // STAGE REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      word_valid <= 1'b0;
      word_abort <= 1'b0;
    end else begin
      word_valid <= pack_valid;
      word_abort <= pack_abort;
    end
  end

  always_ff @(posedge clk) begin
    word_data <= plain;
    word_count <= pack_count;
    word_start <= pack_start;
    word_end_from <= end_from;
    word_end_near <= end_near;
    for (int j = 0; j < 32; j++) begin
      word_class[2 * j +: 2] <= header_class[j];
    end
    word_has_end <= has_end;
    word_first_end <= first_end;
    word_tail_open <= tail_open;
    word_tail_start <= last_start;
    word_carry_header <= carry_header;
    word_carry_position <= carry_position;
    word_carry_upi <= carry_upi;
    word_tail_upi <= tail_upi;
  end

endmodule
