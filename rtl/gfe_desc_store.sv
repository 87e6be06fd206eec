// Descriptor store of 256 frame lengths, in registers at the output and in the SRAM behind them.
module gfe_desc_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        push,
  input  logic [13:0] push_length,
  input  logic        pop,
  output logic        out_valid,
  output logic [13:0] out_length
);

  localparam int REGISTER_DEPTH = 128;

  // REGISTER PART
  logic [13:0] entry [REGISTER_DEPTH];
  logic [6:0]  write_index;
  logic [6:0]  read_index;
  logic [7:0]  register_count;

  // SRAM PART
  // Each row holds two lengths, the older in bits 27:14.
  logic [5:0]  row_write;
  logic [5:0]  row_read;
  logic [6:0]  row_count;
  logic        pair_valid;
  logic [13:0] pair_length;
  logic        row_pending;
  logic        second_valid;
  logic [13:0] second_length;
  logic [27:0] row_data;

  // Once anything waits behind the registers, new lengths go behind it too, to keep the order
  logic spill;
  logic direct;
  logic row_write_enable;
  logic row_read_enable;
  logic drain;

  assign spill = row_count != 7'd0 || pair_valid || row_pending || second_valid;
  assign direct = push && !spill && register_count != 8'(REGISTER_DEPTH);
  assign row_write_enable = push && !direct && pair_valid;
  assign row_read_enable = !row_write_enable && row_count != 7'd0 && !row_pending && !second_valid
                           && register_count <= 8'(REGISTER_DEPTH - 2);
  assign drain = !push && pair_valid && row_count == 7'd0 && !row_pending && !second_valid
                 && register_count != 8'(REGISTER_DEPTH);

  gfe_sram_64x28 u_sram (
    .clk   (clk),
    .ce    (row_write_enable | row_read_enable),
    .we    (row_write_enable),
    .addr  (row_write_enable ? row_write : row_read),
    .wdata ({pair_length, push_length}),
    .rdata (row_data)
  );

  // REGISTER WRITE PORT
  logic        register_write;
  logic [13:0] register_data;

  always_comb begin
    register_write = 1'b1;
    register_data = push_length;
    if (row_pending) begin
      register_data = row_data[27:14];
    end else if (second_valid) begin
      register_data = second_length;
    end else if (drain) begin
      register_data = pair_length;
    end else if (!direct) begin
      register_write = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (register_write) begin
      entry[write_index] <= register_data;
    end
  end

  // POINTERS
  logic popped;

  assign popped = pop && out_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= '0;
      read_index <= '0;
      register_count <= '0;
      row_write <= '0;
      row_read <= '0;
      row_count <= '0;
      pair_valid <= 1'b0;
      row_pending <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      if (register_write) begin
        write_index <= write_index + 7'd1;
      end
      if (popped) begin
        read_index <= read_index + 7'd1;
      end
      register_count <= register_count + 8'(register_write) - 8'(popped);

      if (row_write_enable) begin
        row_write <= row_write + 6'd1;
      end
      if (row_read_enable) begin
        row_read <= row_read + 6'd1;
      end
      row_count <= row_count + 7'(row_write_enable) - 7'(row_read_enable);

      if (push && !direct) begin
        pair_valid <= !pair_valid;
      end else if (drain) begin
        pair_valid <= 1'b0;
      end

      row_pending <= row_read_enable;
      if (row_pending) begin
        second_valid <= 1'b1;
      end else if (second_valid) begin
        second_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push && !direct && !pair_valid) begin
      pair_length <= push_length;
    end
    if (row_pending) begin
      second_length <= row_data[13:0];
    end
  end

  // OUTPUT
  assign out_valid = register_count != 8'd0;
  assign out_length = entry[read_index];

  // CHECKS
  no_push_when_full: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    push |-> (32'(register_count) + 2 * 32'(row_count) + 32'(pair_valid) + 2 * 32'(row_pending)
              + 32'(second_valid)) < 256);

endmodule
