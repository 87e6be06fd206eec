--- a/rtl/gfe_counter.sv
+++ b/rtl/gfe_counter.sv
@@ -5,7 +5,8 @@
   input  logic                  clk,
   input  logic                  rst,
   input  logic [STEP_WIDTH-1:0] step,
-  output logic [31:0]           count
+  output logic [31:0]           count,
+  output logic                  counting  // the count moves at the next edge
 );
 
   logic [STEP_WIDTH-1:0] step_q;
@@ -20,4 +21,6 @@
     end
   end
 
+  assign counting = step_q != '0;
+
 endmodule
--- a/rtl/gfe_regs_core.sv
+++ b/rtl/gfe_regs_core.sv
@@ -116,6 +116,7 @@
 
   // COUNTERS
   logic [COUNTERS-1:0][31:0] counts;
+  logic                      sync_loss_counting;
 
   gfe_counter u_rx_frames_ok (
     .clk   (clk),
@@ -195,10 +196,11 @@
   gfe_counter #(
     .STEP_WIDTH (4)
   ) u_sync_loss (
-    .clk   (clk),
-    .rst   (rst),
-    .step  (ev_sync_loss),
-    .count (counts[13])
+    .clk      (clk),
+    .rst      (rst),
+    .step     (ev_sync_loss),
+    .count    (counts[13]),
+    .counting (sync_loss_counting)
   );
 
   gfe_counter u_odu_frames (
@@ -208,6 +210,24 @@
     .count (counts[14])
   );
 
+  // LATCHED LOSS OF SYNC
+  // Set at the edge at which SYNC_LOSS counts, from the counter's registered step. A loss counted at
+  // the edge of a clearing write wins, so that no loss is missed between two reads.
+  logic sync_lost;
+  logic sync_lost_clear;
+
+  assign sync_lost_clear = perform && write && addr == 12'h002 && wdata[2];
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sync_lost <= 1'b0;
+    end else if (sync_loss_counting) begin
+      sync_lost <= 1'b1;
+    end else if (sync_lost_clear) begin
+      sync_lost <= 1'b0;
+    end
+  end
+
   // READ
   // The counters are sampled before this edge's increment, so a read in the
   // cycle of an increment returns the old value.
@@ -219,7 +239,7 @@
     case (addr)
       12'h000: read_value = BLOCK_ID;
       12'h001: read_value = {18'd0, cfg_max_length};
-      12'h002: read_value = {15'd0, cmf_seen, cmf_upi_last, 6'd0, dl_state};
+      12'h002: read_value = {15'd0, cmf_seen, cmf_upi_last, 5'd0, sync_lost, dl_state};
       default: begin
         if (addr[11:4] == 8'h01 && addr[3:0] != 4'hf) begin
           read_value = counts[addr[3:0]];
@@ -248,4 +268,26 @@
     @(posedge clk) $rose(access_ack) |-> $past(perform)
   );
 
+  // The alarm and SYNC_LOSS move at the same edge, a counted loss beats a clearing write, and a
+  // clearing write is the only other way out of the set state.
+  core_sync_lost_set: assert property (
+    @(posedge clk) !$past(rst) && counts[13] != $past(counts[13]) |-> sync_lost
+  );
+
+  core_sync_lost_rises_with_count: assert property (
+    @(posedge clk) $rose(sync_lost) |-> counts[13] != $past(counts[13])
+  );
+
+  core_sync_lost_loss_wins: assert property (
+    @(posedge clk) !rst && sync_loss_counting && sync_lost_clear |=> sync_lost
+  );
+
+  core_sync_lost_clear: assert property (
+    @(posedge clk) !rst && !sync_loss_counting && sync_lost_clear |=> !sync_lost
+  );
+
+  core_sync_lost_falls_on_clear: assert property (
+    @(posedge clk) $fell(sync_lost) |-> $past(rst) || $past(sync_lost_clear)
+  );
+
 endmodule
