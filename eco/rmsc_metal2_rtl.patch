Metal-only fix rmsc_metal2: COMMIT reads busy while a STATUS clear or the
automatic transfer waits to start, and the pixel side takes the held
configuration from a transfer that carries a COMMIT or is the automatic one,
and from any transfer while it holds no configuration, so that a transfer of
STATUS clears alone leaves a configuration that the pixel side holds as it
was. Applied by make after the rmsc_eco2 and rmsc_metal patches to a copy of
rtl/ (make metal2-src).

--- a/rtl/rmsc_config.sv
+++ b/rtl/rmsc_config.sv
@@ -148,10 +148,14 @@
   logic [3:0] clear_waiting;
   logic       transfer_idle;
   logic       transfer_start;
+  logic       automatic_transfer;
   logic [3:0] status_ring;
 
-  assign transfer_idle  = ~cfg_req & ~cfg_ack_ring;
-  assign transfer_start = transfer_idle & (commit_waiting | (clear_waiting != 4'd0) | (pix_ready_ring & ~cfg_valid_ring));
+  // The pixel domain is out of reset and holds no configuration: the next
+  // transfer carries the committed copy even when no COMMIT waits.
+  assign automatic_transfer = pix_ready_ring & ~cfg_valid_ring;
+  assign transfer_idle      = ~cfg_req & ~cfg_ack_ring;
+  assign transfer_start     = transfer_idle & (commit_waiting | (clear_waiting != 4'd0) | automatic_transfer);
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
@@ -173,10 +177,12 @@
   // Transfer hold register
   // Send a held copy of the committed copy, with no reset on it or its gate,
   // because a ring reset returns the committed copy to its defaults while the
-  // pixel side may still be taking the transfer.
+  // pixel side may still be taking the transfer. hold_take_config marks a
+  // transfer that carries a COMMIT or is the automatic one.
   logic        hold_clk;
   logic [31:0] hold_config;
   logic [3:0]  hold_clear;
+  logic        hold_take_config;
 
   rmsc_clock_gate u_hold_gate (
     .clk       (ring_clk),
@@ -186,11 +192,14 @@
   );
 
   always_ff @(posedge hold_clk) begin
-    hold_config <= committed;
-    hold_clear  <= clear_waiting;
+    hold_config      <= committed;
+    hold_clear       <= clear_waiting;
+    hold_take_config <= commit_waiting | automatic_transfer;
   end
 
   // REGISTER READS
+  // COMMIT reads busy while a COMMIT, a STATUS clear or the automatic
+  // transfer waits to start and while a transfer is under way.
   logic [31:0] read_data;
 
   always_comb begin
@@ -200,7 +209,7 @@
       12'h002: read_data = {18'd0, height};
       12'h003: read_data = {27'd0, page, 2'd0, gain};
       12'h004: read_data = {30'd0, cnn_enable, pd_enable};
-      12'h005: read_data = {31'd0, commit_waiting | ~transfer_idle};
+      12'h005: read_data = {31'd0, commit_waiting | (clear_waiting != 4'd0) | automatic_transfer | ~transfer_idle};
       12'h006: read_data = {28'd0, status_ring};
       default: read_data = '0;
     endcase
@@ -211,6 +220,7 @@
   // PIXEL SIDE
   logic       cfg_req_pix;
   logic       capture;
+  logic       capture_config;
   logic       pix_ready;
   logic [3:0] sticky_errors;
 
@@ -220,7 +230,13 @@
     .sync_out (cfg_req_pix)
   );
 
-  assign capture = cfg_req_pix & ~cfg_ack;
+  // The pixel side takes the held copy from a transfer that carries a COMMIT
+  // or is the automatic one, and from any transfer while it holds no
+  // configuration, whose held copy is then the committed copy that the
+  // automatic transfer would bring. A transfer of STATUS clears alone leaves
+  // a configuration that the pixel side holds as it was.
+  assign capture        = cfg_req_pix & ~cfg_ack;
+  assign capture_config = capture & (hold_take_config | ~cfg_pend_valid);
 
   always_ff @(posedge pix_clk) begin
     if (!pix_rst_n) begin
@@ -231,7 +247,7 @@
     end else begin
       pix_ready <= 1'b1;
       cfg_ack   <= cfg_req_pix;
-      if (capture) begin
+      if (capture_config) begin
         cfg_pend_valid <= 1'b1;
       end
 
@@ -249,7 +265,7 @@
 
   rmsc_clock_gate u_pending_gate (
     .clk       (pix_clk),
-    .enable    (capture | ~pix_rst_n),
+    .enable    (capture_config | ~pix_rst_n),
     .scan_en   (scan_en),
     .gated_clk (pending_clk)
   );
