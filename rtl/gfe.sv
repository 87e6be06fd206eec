// GFP-F to FlexE client re-encoder for one 200G client.
module gfe #(
  parameter int SKID_DEPTH = 6
) (
  input  logic         clk_core,
  input  logic         clk_otn,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_otn_n,
  input  logic         rst_reg_n,

  input  logic [255:0] odu_data,
  input  logic         odu_valid,
  input  logic         odu_frame,

  input  logic [2:0]   shim_request,
  output logic [263:0] shim_block,
  output logic [3:0]   shim_valid,

  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [11:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [9:0]   scan_out
);

  // RESETS
  logic rst_core;
  logic rst_otn;
  logic rst_reg;

  gfe_reset_sync u_rst_core (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .rst   (rst_core)
  );

  gfe_reset_sync u_rst_otn (
    .clk   (clk_otn),
    .rst_n (rst_otn_n),
    .rst   (rst_otn)
  );

  gfe_reset_sync u_rst_reg (
    .clk   (clk_reg),
    .rst_n (rst_reg_n),
    .rst   (rst_reg)
  );

  // INPUT FIFO
  logic         fifo_valid;
  logic [255:0] fifo_data;
  logic         fifo_frame;
  logic [23:0]  fifo_next;
  logic         fifo_restart;

  gfe_input_fifo u_input_fifo (
    .clk_otn      (clk_otn),
    .rst_otn      (rst_otn),
    .odu_data     (odu_data),
    .odu_valid    (odu_valid),
    .odu_frame    (odu_frame),
    .clk_core     (clk_core),
    .rst_core     (rst_core),
    .fifo_valid   (fifo_valid),
    .fifo_data    (fifo_data),
    .fifo_frame   (fifo_frame),
    .fifo_next    (fifo_next),
    .fifo_restart (fifo_restart)
  );

  // DELINEATION
  logic         dl_valid;
  logic [255:0] dl_data;
  logic [31:0]  dl_payload;
  logic [31:0]  dl_start;
  logic [31:0]  dl_end;
  logic         dl_abort;
  logic [1:0]   dl_state;
  logic         dl_sync_entry;
  logic [31:0]  dl_entry_ahead;
  logic         dl_frame;
  logic [3:0]   ev_corrected;
  logic [3:0]   ev_sync_loss;
  logic [3:0]   ev_idle;

  gfe_delineate u_delineate (
    .clk           (clk_core),
    .rst           (rst_core),
    .fifo_valid    (fifo_valid),
    .fifo_data     (fifo_data),
    .fifo_frame    (fifo_frame),
    .fifo_next     (fifo_next),
    .fifo_restart  (fifo_restart),
    .dl_valid      (dl_valid),
    .dl_data       (dl_data),
    .dl_payload    (dl_payload),
    .dl_start      (dl_start),
    .dl_end        (dl_end),
    .dl_abort      (dl_abort),
    .dl_state      (dl_state),
    .dl_sync_entry (dl_sync_entry),
    .dl_entry_ahead (dl_entry_ahead),
    .dl_frame      (dl_frame),
    .ev_corrected  (ev_corrected),
    .ev_sync_loss  (ev_sync_loss),
    .ev_idle       (ev_idle)
  );

  // EXTRACTION
  logic [13:0]  cfg_max_length;
  logic         ex_valid;
  logic [255:0] ex_data;
  logic         ex_first;
  logic         ex_hold;
  logic         ex_end;
  logic         ex_good;
  logic [13:0]  ex_length;
  logic [7:0]   ev_drop;
  logic [7:0]   cmf_upi;

  gfe_extract u_extract (
    .clk            (clk_core),
    .rst            (rst_core),
    .dl_valid       (dl_valid),
    .dl_data        (dl_data),
    .dl_payload     (dl_payload),
    .dl_start       (dl_start),
    .dl_end         (dl_end),
    .dl_abort       (dl_abort),
    .dl_sync_entry  (dl_sync_entry),
    .dl_entry_ahead (dl_entry_ahead),
    .cfg_max_length (cfg_max_length),
    .ex_valid       (ex_valid),
    .ex_data        (ex_data),
    .ex_first       (ex_first),
    .ex_hold        (ex_hold),
    .ex_end         (ex_end),
    .ex_good        (ex_good),
    .ex_length      (ex_length),
    .ev_drop        (ev_drop),
    .cmf_upi        (cmf_upi)
  );

  // FRAME BUFFER
  logic         desc_valid;
  logic [13:0]  desc_length;
  logic         desc_pop;
  logic         rd_slot;
  logic         rd_req;
  logic [9:0]   rd_word;
  logic         rd_valid;
  logic [511:0] rd_data;
  logic         free_valid;
  logic [9:0]   free_words;
  logic         ev_stored;
  logic [13:0]  ev_stored_length;
  logic         ev_full;

  gfe_frame_buffer u_frame_buffer (
    .clk              (clk_core),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .ex_valid         (ex_valid),
    .ex_data          (ex_data),
    .ex_first         (ex_first),
    .ex_hold          (ex_hold),
    .ex_end           (ex_end),
    .ex_good          (ex_good),
    .ex_length        (ex_length),
    .desc_valid       (desc_valid),
    .desc_length      (desc_length),
    .desc_pop         (desc_pop),
    .rd_slot          (rd_slot),
    .rd_req           (rd_req),
    .rd_word          (rd_word),
    .rd_valid         (rd_valid),
    .rd_data          (rd_data),
    .free_valid       (free_valid),
    .free_words       (free_words),
    .ev_stored        (ev_stored),
    .ev_stored_length (ev_stored_length),
    .ev_full          (ev_full)
  );

  // ENCODER
  logic ev_sent;

  gfe_encode #(
    .SKID_DEPTH (SKID_DEPTH)
  ) u_encode (
    .clk          (clk_core),
    .rst          (rst_core),
    .scan_en      (scan_en),
    .shim_request (shim_request),
    .shim_block   (shim_block),
    .shim_valid   (shim_valid),
    .desc_valid   (desc_valid),
    .desc_length  (desc_length),
    .desc_pop     (desc_pop),
    .rd_slot      (rd_slot),
    .rd_req       (rd_req),
    .rd_word      (rd_word),
    .rd_valid     (rd_valid),
    .rd_data      (rd_data),
    .free_valid   (free_valid),
    .free_words   (free_words),
    .ev_sent      (ev_sent)
  );

  // REGISTER PORT
  gfe_regs u_regs (
    .clk_reg          (clk_reg),
    .rst_reg          (rst_reg),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk_core         (clk_core),
    .rst_core         (rst_core),
    .scan_en          (scan_en),
    .cfg_max_length   (cfg_max_length),
    .dl_state         (dl_state),
    .ev_odu_frame     (dl_valid & dl_frame),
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

  // SCAN
  // The chains are stitched after placement and drive these ports then.
  assign scan_out = '0;

endmodule
