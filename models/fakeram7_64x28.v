// Simulation model of the 64 x 28 single-port SRAM: plain writes, read before write.
module fakeram7_64x28 (
  output reg  [27:0] rd_out,
  input  wire [5:0]  addr_in,
  input  wire        we_in,
  input  wire [27:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [27:0] mem [0:63];

  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end

endmodule
