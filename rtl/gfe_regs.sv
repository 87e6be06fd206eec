// Register port: the clk_reg handshake and its crossing into the clk_core register file.
module gfe_regs (
  input  logic        clk_reg,
  input  logic        rst_reg,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        clk_core,
  input  logic        rst_core,
  input  logic        scan_en,
  output logic [13:0] cfg_max_length,

  input  logic [1:0]  dl_state,
  input  logic        ev_odu_frame,
  input  logic [3:0]  ev_corrected,
  input  logic [3:0]  ev_sync_loss,
  input  logic [3:0]  ev_idle,
  input  logic [7:0]  ev_drop,
  input  logic [7:0]  cmf_upi,
  input  logic        ev_stored,
  input  logic [13:0] ev_stored_length,
  input  logic        ev_full,
  input  logic        ev_sent
);

  logic        access_req;
  logic        access_write;
  logic [11:0] access_addr;
  logic [13:0] access_wdata;
  logic        access_ack;
  logic [31:0] access_rdata;

  // CLK_REG SIDE
  logic       ack_reg;
  logic [2:0] reset_wait;
  logic       accept;
  logic       hold_clk;

  gfe_sync2 u_ack_sync (
    .clk (clk_reg),
    .d   (access_ack),
    .q   (ack_reg)
  );

  assign accept = reg_req && !reg_ack && !access_req && !ack_reg && reset_wait == 3'd0 && !rst_reg;

  // A reset abandons a request that clk_core may still acknowledge a few of
  // its cycles later. The next request waits seven cycles, so that such an
  // acknowledge has come and gone and cannot answer it.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      access_req <= 1'b0;
      reset_wait <= 3'd7;
    end else begin
      if (accept) begin
        access_req <= 1'b1;
      end else if (ack_reg) begin
        access_req <= 1'b0;
      end
      if (reset_wait != 3'd0) begin
        reset_wait <= reset_wait - 3'd1;
      end
    end
  end

  // Port answer
  // A request that the host has already dropped gets no reg_ack. The host
  // drops it when it resets the port, and a late reg_ack would otherwise meet
  // its first request after the reset.
  always_ff @(posedge clk_reg) begin
    if (rst_reg) begin
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else if (access_req && ack_reg && reg_req) begin
      reg_ack <= 1'b1;
      reg_rdata <= access_rdata;
    end else if (!reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // Request hold
  gfe_clock_gate u_hold_gate (
    .clk         (clk_reg),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    access_write <= reg_write;
    access_addr <= reg_addr;
    access_wdata <= reg_wdata[13:0];
  end

  // CONFIG holds only max_length, so the upper write bits go nowhere
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:14] wdata_spare;
  assign wdata_spare = reg_wdata[31:14];
  /* verilator lint_on UNUSEDSIGNAL */

  // CLK_CORE SIDE
  gfe_regs_core u_core (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .access_req       (access_req),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_ack       (access_ack),
    .access_rdata     (access_rdata),
    .cfg_max_length   (cfg_max_length),
    .dl_state         (dl_state),
    .ev_odu_frame     (ev_odu_frame),
    .ev_corrected     (ev_corrected),
    .ev_sync_loss     (ev_sync_loss),
    .ev_idle          (ev_idle),
    .ev_drop          (ev_drop),
    .cmf_upi          (cmf_upi),
    .ev_stored        (ev_stored),
    .ev_stored_length (ev_stored_length),
    .ev_full          (ev_full),
    .ev_sent          (ev_sent)
  );

  // CHECKS
  reg_ack_after_request: assert property (
    @(posedge clk_reg) reg_ack |-> !access_req
  );

  reg_request_held: assert property (
    @(posedge clk_reg) access_req && !ack_reg && !rst_reg |=> access_req
  );

endmodule
