// Statistics counter that adds a registered step every cycle and wraps at 2^32.
module gfe_counter #(
  parameter int STEP_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [STEP_WIDTH-1:0] step,
  output logic [31:0]           count
);

  logic [STEP_WIDTH-1:0] step_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_q <= '0;
      count <= '0;
    end else begin
      step_q <= step;
      count <= count + 32'(step_q);
    end
  end

endmodule
