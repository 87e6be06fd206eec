--- a/rtl/gfe.sv
+++ b/rtl/gfe.sv
@@ -192,6 +192,7 @@
 
   // ENCODER
   logic ev_sent;
+  logic tx_hold;
 
   gfe_encode #(
     .SKID_DEPTH (SKID_DEPTH)
@@ -199,6 +200,7 @@
     .clk          (clk_core),
     .rst          (rst_core),
     .scan_en      (scan_en),
+    .hold         (tx_hold),
     .shim_request (shim_request),
     .shim_block   (shim_block),
     .shim_valid   (shim_valid),
@@ -229,6 +231,7 @@
     .rst_core         (rst_core),
     .scan_en          (scan_en),
     .cfg_max_length   (cfg_max_length),
+    .tx_hold          (tx_hold),
     .dl_state         (dl_state),
     .ev_odu_frame     (dl_valid & dl_frame),
     .ev_corrected     (ev_corrected),
--- a/rtl/gfe_encode.sv
+++ b/rtl/gfe_encode.sv
@@ -5,6 +5,7 @@
   input  logic         clk,
   input  logic         rst,
   input  logic         scan_en,
+  input  logic         hold,          // TX_CONTROL.hold: start no frame
 
   input  logic [2:0]   shim_request,
   output logic [263:0] shim_block,
@@ -217,7 +218,7 @@
   assign current_length = frame_length[frame_read];
   assign upcoming_length = in_frame ? frame_length[frame_read + 2'd1] : current_length;
   assign tail_bytes = current_length[2:0];
-  assign upcoming_valid = frame_count > 3'(in_frame);
+  assign upcoming_valid = frame_count > 3'(in_frame) && !hold;
 
   // Only meaningful once the terminate block is in the window (remaining < 4)
   assign data_left = remaining[2:0] + 3'(tail_bytes != 3'd0);
@@ -425,6 +426,12 @@
   line_arrives_three_cycles_after_request: assert property (@(posedge clk) disable iff (rst !== 1'b0)
     rd_valid == (rd_slot && inflight != 2'd0));
 
+  // A hold seen in a cycle keeps a start block out of the word sent at the next edge.
+  for (genvar p = 0; p < 4; p++) begin : g_hold
+    hold_starts_nothing: assert property (@(posedge clk) disable iff (rst !== 1'b0)
+      hold |=> !(shim_valid[p] && shim_block[66 * p +: 66] == START_BLOCK));
+  end
+
   for (genvar p = 0; p < 4; p++) begin : g_check
     started_frame_never_starves: assert property (@(posedge clk) disable iff (rst !== 1'b0)
       (in_frame && (remaining > 11'(p) || (remaining == 11'(p) && tail_bytes != 3'd0)))
--- a/rtl/gfe_regs.sv
+++ b/rtl/gfe_regs.sv
@@ -13,6 +13,7 @@
   input  logic        rst_core,
   input  logic        scan_en,
   output logic [13:0] cfg_max_length,
+  output logic        tx_hold,
 
   input  logic [1:0]  dl_state,
   input  logic        ev_odu_frame,
@@ -115,6 +116,7 @@
     .access_ack       (access_ack),
     .access_rdata     (access_rdata),
     .cfg_max_length   (cfg_max_length),
+    .tx_hold          (tx_hold),
     .dl_state         (dl_state),
     .ev_odu_frame     (ev_odu_frame),
     .ev_corrected     (ev_corrected),
--- a/rtl/gfe_regs_core.sv
+++ b/rtl/gfe_regs_core.sv
@@ -12,6 +12,7 @@
   output logic [31:0] access_rdata,       // held from acknowledge to the fall of the request
 
   output logic [13:0] cfg_max_length,
+  output logic        tx_hold,            // no frame starts while it is 1
 
   input  logic [1:0]  dl_state,
   input  logic        ev_odu_frame,
@@ -228,6 +229,21 @@
     end
   end
 
+  // TX_CONTROL
+  localparam int HOLD_BIT = 7;
+
+  logic tx_hold_load;
+
+  assign tx_hold_load = perform && write && addr == 12'h003;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      tx_hold <= 1'b0;
+    end else if (tx_hold_load) begin
+      tx_hold <= wdata[HOLD_BIT];
+    end
+  end
+
   // READ
   // The counters are sampled before this edge's increment, so a read in the
   // cycle of an increment returns the old value.
@@ -240,6 +256,7 @@
       12'h000: read_value = BLOCK_ID;
       12'h001: read_value = {18'd0, cfg_max_length};
       12'h002: read_value = {15'd0, cmf_seen, cmf_upi_last, 5'd0, sync_lost, dl_state};
+      12'h003: read_value = 32'(tx_hold) << HOLD_BIT;
       default: begin
         if (addr[11:4] == 8'h01 && addr[3:0] != 4'hf) begin
           read_value = counts[addr[3:0]];
@@ -290,4 +307,17 @@
     @(posedge clk) $fell(sync_lost) |-> $past(rst) || $past(sync_lost_clear)
   );
 
+  // The hold bit moves only at the edge of a performed write to TX_CONTROL or in reset.
+  core_tx_hold_written: assert property (
+    @(posedge clk) !rst && tx_hold_load |=> tx_hold == $past(wdata[HOLD_BIT])
+  );
+
+  core_tx_hold_kept: assert property (
+    @(posedge clk) !rst && !tx_hold_load |=> tx_hold == $past(tx_hold)
+  );
+
+  core_tx_hold_reset: assert property (
+    @(posedge clk) rst |=> !tx_hold
+  );
+
 endmodule
