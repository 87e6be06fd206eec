// Core header check with single-bit correction at one byte position.
module gfe_chec_correct (
  input  logic [31:0] header,       // PLI and cHEC as received on the line
  output logic [15:0] length,       // PLI after correction
  output logic        clean,
  output logic        correctable   // clean or exactly one bit in error
);

  localparam logic [31:0] CORE_MASK = 32'hB6AB31E0;

  // CRC-16 x^16+x^12+x^5+1, initial value 0, MSB first
  function automatic logic [15:0] chec(input logic [15:0] value);
    logic [15:0] remainder;
    remainder = 16'd0;
    for (int i = 15; i >= 0; i--) begin
      if (remainder[15] ^ value[i]) begin
        remainder = {remainder[14:0], 1'b0} ^ 16'h1021;
      end else begin
        remainder = {remainder[14:0], 1'b0};
      end
    end
    return remainder;
  endfunction

  logic [31:0] plain;
  logic [15:0] syndrome;
  logic [15:0] length_error;
  logic [15:0] check_error;

  assign plain = header ^ CORE_MASK;
  assign syndrome = chec(plain[31:16]) ^ plain[15:0];

  // SYNDROME DECODE
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      length_error[i] = syndrome == chec(16'(1 << i));
      check_error[i] = syndrome == 16'(1 << i);
    end
  end

  assign clean = syndrome == 16'd0;
  assign correctable = clean | (|length_error) | (|check_error);
  assign length = plain[31:16] ^ length_error;

endmodule
