// Pipeline register for a byte position that never lies below BOUND.
module gfe_delineate_position #(
  parameter int BOUND = 0   // 0 to 30
) (
  input  logic       clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0] d,   // upper bits are implied by BOUND
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0] q
);

  // Low bits that differ among the positions BOUND to 31
  function automatic int low_bits(input int bound);
    int bits;
    bits = 0;
    for (int i = 0; i < 5; i++) begin
      if ((31 >> i) != (bound >> i)) begin
        bits = i + 1;
      end
    end
    return bits;
  endfunction

  localparam int BITS = low_bits(BOUND);
  localparam logic [4:0] HIGH = 5'(5'h1f << BITS);

  // Only the low bits are stored, because the upper ones would make
  // constant registers that synthesis removes.
  logic [BITS-1:0] low;

  always_ff @(posedge clk) begin
    low <= d[BITS-1:0];
  end

  assign q = HIGH | 5'(low);

endmodule
