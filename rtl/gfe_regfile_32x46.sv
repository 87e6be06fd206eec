// Two-clock 32 x 46 register file of the input FIFO.
module gfe_regfile_32x46 (
  input  logic        wclk,
  input  logic        we,
  input  logic [4:0]  waddr,
  input  logic [45:0] wdata,
  input  logic        rclk,
  input  logic        re,
  input  logic [4:0]  raddr,
  output logic [45:0] rdata
);

  // Whole words only, so the write mask stays open
  fakeregfile_32x46 u_macro (
    .wclk      (wclk),
    .wen_in    (we),
    .waddr_in  (waddr),
    .wdata_in  (wdata),
    .wmask_in  ({46{1'b1}}),
    .rclk      (rclk),
    .ren_in    (re),
    .raddr_in  (raddr),
    .rdata_out (rdata)
  );

endmodule
