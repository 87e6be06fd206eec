// Four-phase handshake that empties the input FIFO after a reset of either side.
module gfe_fifo_clear (
  input  logic clk_otn,
  input  logic rst_otn,
  input  logic rd_zero,         // synchronized read pointer is zero
  output logic write_open,
  output logic wr_clear,        // hold the write pointer at zero

  input  logic clk_core,
  input  logic rst_core,
  input  logic wr_zero,         // synchronized write pointer is zero
  output logic read_open,
  output logic rd_clear,        // hold the read pointer at zero
  output logic fifo_restart
);

  logic clear_req;
  logic clear_ack;
  logic reset_pending;

  // CLK_OTN SIDE
  logic clear_req_otn;

  gfe_sync2 u_req_sync (
    .clk (clk_otn),
    .d   (clear_req),
    .q   (clear_req_otn)
  );

  // The acknowledge follows the request straight, also in reset. A reset
  // that dropped it while the request was still high would acknowledge the
  // same request twice, and the second one could answer the next clear.
  always_ff @(posedge clk_otn) begin
    clear_ack <= clear_req_otn && rd_zero;
    if (rst_otn) begin
      reset_pending <= 1'b1;
    end else if (clear_req_otn) begin
      reset_pending <= 1'b0;
    end
  end

  // A reset here only freezes the write pointer. It is zeroed once clk_core
  // has stopped reading, because a pointer that jumps by several Gray bits
  // could otherwise be sampled half old and half new before reset_pending
  // arrives on the far side.
  assign wr_clear = clear_req_otn;
  assign write_open = !rst_otn && !reset_pending && !clear_req_otn;

  // CLK_CORE SIDE
  localparam logic [3:0] HOLD = 4'd10;

  logic       pending_core;
  logic       ack_core;
  logic [3:0] req_age;
  logic       read_closed;

  gfe_sync2 u_pending_sync (
    .clk (clk_core),
    .d   (reset_pending),
    .q   (pending_core)
  );

  gfe_sync2 u_ack_sync (
    .clk (clk_core),
    .d   (clear_ack),
    .q   (ack_core)
  );

  // A reset raises clear_req even when the acknowledge of the previous clear
  // is still on its way back. The request is therefore held for ten cycles,
  // which covers the round trip through both synchronizers, before any
  // acknowledge is believed.
  always_ff @(posedge clk_core) begin
    if (rst_core) begin
      clear_req <= 1'b1;
      req_age <= '0;
    end else if (!clear_req) begin
      if (!ack_core && pending_core) begin
        clear_req <= 1'b1;
      end
      req_age <= '0;
    end else if (req_age != HOLD) begin
      req_age <= req_age + 4'd1;
    end else if (ack_core && wr_zero) begin
      clear_req <= 1'b0;
    end
  end

  // The read pointer is zeroed a cycle after clear_req rises and never by the
  // reset itself, so clk_otn sees the request no later than the pointer jump.
  assign rd_clear = clear_req;
  assign read_open = !rst_core && !clear_req && !ack_core && !pending_core;

  // Restart pulse
  always_ff @(posedge clk_core) begin
    read_closed <= !read_open;
    fifo_restart <= read_closed && read_open;
  end

  // CHECKS
  core_raise_when_idle: assert property (
    @(posedge clk_core) $rose(clear_req) |-> $past(rst_core || (!ack_core && pending_core))
  );

  core_drop_after_ack: assert property (
    @(posedge clk_core) $fell(clear_req) |-> $past(ack_core && wr_zero && req_age == HOLD)
  );

endmodule
