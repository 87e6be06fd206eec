// Reset synchronizer giving an active-high reset in its own clock domain.
module gfe_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic released;

  gfe_sync2 u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign rst = ~released;

endmodule
