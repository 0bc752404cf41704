Metal-only fix rmsc_metal: a memory read's response waits until the synchronised
acknowledge has fallen, so that the next access is never answered retry
because of the memory channel. Applied by make after the rmsc_eco2 patches to a
copy of rtl/ (make metal-src).

--- a/rtl/rmsc_ring_client.sv
+++ b/rtl/rmsc_ring_client.sv
@@ -113,7 +113,7 @@
   assign lane_write     = memory_taken & slot_write;
   assign access_start   = memory_taken & (~slot_write | last_lane);
   assign read_taken     = memory_taken & ~slot_write;
-  assign response_ready = read_pending & ~mem_req;
+  assign response_ready = read_pending & ~mem_req & ~mem_ack_ring;
   assign response_sent  = response_ready & ~slot_valid;
 
   always_ff @(posedge ring_clk) begin
