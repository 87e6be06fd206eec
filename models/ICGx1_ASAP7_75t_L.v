// Simulation model of the kit's integrated clock gate, for runs outside sign-off.
module ICGx1_ASAP7_75t_L (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg open;

  /* verilator lint_off LATCH */

  always @(CLK or ENA or SE) begin
    if (!CLK)
      open = ENA | SE;
  end

  /* verilator lint_on LATCH */

  assign GCLK = CLK & open;

endmodule
