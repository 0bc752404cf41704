Functional ECO rmsc_eco2 (weight memory idle in CNN-off frames): the weight
macros' chip enable and the ring grant's block term take s3_valid & s3_cnn_enable
in place of s3_valid. Applied by make to a copy of rtl/ (make eco2-src).

--- a/rtl/rmsc_cnn.sv
+++ b/rtl/rmsc_cnn.sv
@@ -269,10 +269,14 @@
   logic [511:0] weight_wdata;
   logic [511:0] weight_rdata;
 
-  // A pixel in stage 3 reads the word of its gain set and tile position, and
-  // the ring takes only a cycle without such a read, never two in a row.
-  assign wgt_ring_grant = pix_rst_n & wgt_ring_req & ~grant_last & ~s3_valid;
-  assign weight_ce      = s3_valid | wgt_ring_grant;
+  // A pixel in stage 3 whose cnn_enable is set reads the word of its gain set
+  // and tile position, and the ring takes only a cycle without such a read,
+  // never two in a row. CNN-off pixels leave the macros idle.
+  logic         pixel_read;
+
+  assign pixel_read     = s3_valid & s3_cnn_enable;
+  assign wgt_ring_grant = pix_rst_n & wgt_ring_req & ~grant_last & ~pixel_read;
+  assign weight_ce      = pixel_read | wgt_ring_grant;
   assign weight_we      = wgt_ring_grant & wgt_ring_we;
   assign weight_addr    = wgt_ring_grant ? wgt_ring_addr : {s3_gain, s3_tile_row, s3_tile_col};
   assign wgt_ring_rdata = weight_rdata;
