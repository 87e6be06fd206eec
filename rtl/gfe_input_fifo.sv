// Two-clock FIFO that carries the ODU words from clk_otn into clk_core.
module gfe_input_fifo (
  input  logic         clk_otn,
  input  logic         rst_otn,
  input  logic [255:0] odu_data,
  input  logic         odu_valid,
  input  logic         odu_frame,

  input  logic         clk_core,
  input  logic         rst_core,
  output logic         fifo_valid,
  output logic [255:0] fifo_data,
  output logic         fifo_frame,
  output logic [23:0]  fifo_next,
  output logic         fifo_restart
);

  localparam int BANKS = 6;
  localparam int BANK_WIDTH = 46;
  localparam int WORD_WIDTH = BANKS * BANK_WIDTH;
  localparam int USED_WIDTH = 257;

  function automatic logic [5:0] gray_to_binary(input logic [5:0] gray);
    logic [5:0] binary;
    binary[5] = gray[5];
    for (int i = 4; i >= 0; i--) begin
      binary[i] = binary[i + 1] ^ gray[i];
    end
    return binary;
  endfunction

  logic write_open;
  logic wr_clear;
  logic read_open;
  logic rd_clear;
  logic rd_zero;
  logic wr_zero;

  // INPUT REGISTER
  logic [255:0] in_data;
  logic         in_frame;
  logic         in_valid;

  always_ff @(posedge clk_otn) begin
    in_data <= odu_data;
    in_frame <= odu_frame;
    in_valid <= odu_valid && !rst_otn;
  end

  // WRITE POINTER
  // Gray bit 5 equals binary bit 5, so only Gray bits 4:0 get flops of their own.
  logic [5:0] wr_ptr;
  logic [4:0] wr_gray_low;
  logic [5:0] wr_gray;
  logic [5:0] wr_ptr_next;
  logic       write;

  assign write = in_valid && write_open;
  assign wr_ptr_next = wr_ptr + 6'd1;

  // The write pointer has no reset of its own. The clearing handshake zeroes
  // it, and the core reset at power-up starts that handshake.
  always_ff @(posedge clk_otn) begin
    if (wr_clear) begin
      wr_ptr <= '0;
      wr_gray_low <= '0;
    end else if (write) begin
      wr_ptr <= wr_ptr_next;
      wr_gray_low <= wr_ptr_next[5:1] ^ wr_ptr_next[4:0];
    end
  end

  assign wr_gray = {wr_ptr[5], wr_gray_low};

  // STORAGE
  logic [WORD_WIDTH-1:0] wr_word;
  logic [WORD_WIDTH-1:0] rd_word;
  logic [5:0]            rd_ptr;
  logic                  read_enable;

  assign wr_word = {{(WORD_WIDTH - USED_WIDTH){1'b0}}, in_frame, in_data};

  for (genvar i = 0; i < BANKS; i++) begin : g_bank
    gfe_regfile_32x46 u_regfile (
      .wclk  (clk_otn),
      .we    (write),
      .waddr (wr_ptr[4:0]),
      .wdata (wr_word[i * BANK_WIDTH +: BANK_WIDTH]),
      .rclk  (clk_core),
      .re    (read_enable),
      .raddr (rd_ptr[4:0]),
      .rdata (rd_word[i * BANK_WIDTH +: BANK_WIDTH])
    );
  end

  // POINTER CROSSINGS
  logic [5:0] wr_gray_core;
  logic [5:0] rd_gray;
  logic [5:0] rd_gray_otn;

  gfe_sync2 #(
    .WIDTH (6)
  ) u_wr_sync (
    .clk (clk_core),
    .d   (wr_gray),
    .q   (wr_gray_core)
  );

  gfe_sync2 #(
    .WIDTH (6)
  ) u_rd_sync (
    .clk (clk_otn),
    .d   (rd_gray),
    .q   (rd_gray_otn)
  );

  assign wr_zero = (wr_gray_core == 6'd0);
  assign rd_zero = (rd_gray_otn == 6'd0);

  // CLEARING HANDSHAKE
  gfe_fifo_clear u_clear (
    .clk_otn      (clk_otn),
    .rst_otn      (rst_otn),
    .rd_zero      (rd_zero),
    .write_open   (write_open),
    .wr_clear     (wr_clear),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .wr_zero      (wr_zero),
    .read_open    (read_open),
    .rd_clear     (rd_clear),
    .fifo_restart (fifo_restart)
  );

  // READ POINTER
  // A word is popped only when its successor is also in the FIFO. The cycle
  // after a pop always reads the successor, for the bytes on fifo_next.
  logic [4:0] rd_gray_low;
  logic [5:0] rd_ptr_next;
  logic [5:0] stored;
  logic       pop;
  logic       pop_q;

  assign stored = gray_to_binary(wr_gray_core) - rd_ptr;
  assign pop = read_open && (stored[5:1] != 5'd0);
  assign read_enable = pop || pop_q;
  assign rd_ptr_next = rd_ptr + 6'd1;

  always_ff @(posedge clk_core) begin
    if (rd_clear) begin
      rd_ptr <= '0;
      rd_gray_low <= '0;
    end else if (pop) begin
      rd_ptr <= rd_ptr_next;
      rd_gray_low <= rd_ptr_next[5:1] ^ rd_ptr_next[4:0];
    end
  end

  assign rd_gray = {rd_ptr[5], rd_gray_low};

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    pop_q <= pop;
    fifo_valid <= pop_q && !rst_core;
  end

  always_ff @(posedge clk_core) begin
    if (pop_q) begin
      fifo_data <= rd_word[255:0];
      fifo_frame <= rd_word[256];
    end
  end

  assign fifo_next = rd_word[255:232];

  // Bits 275:257 of the banks are written with zeros and never read
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WORD_WIDTH-1:USED_WIDTH] rd_spare;
  assign rd_spare = rd_word[WORD_WIDTH-1:USED_WIDTH];
  /* verilator lint_on UNUSEDSIGNAL */

  // CHECKS
  logic [5:0] wr_held;

  assign wr_held = wr_ptr - gray_to_binary(rd_gray_otn);

  otn_no_overrun: assert property (
    @(posedge clk_otn) write |-> wr_held < 6'd32
  );

  otn_zero_during_clear: assert property (
    @(posedge clk_otn) wr_clear |=> wr_ptr == 6'd0
  );

  core_no_read_in_clear: assert property (
    @(posedge clk_core) read_enable && !rst_core |-> !rd_clear
  );

  core_open_at_zero: assert property (
    @(posedge clk_core) $rose(read_open) |-> rd_ptr == 6'd0
  );

  core_stored_in_range: assert property (
    @(posedge clk_core) read_open |-> stored <= 6'd32
  );

endmodule
