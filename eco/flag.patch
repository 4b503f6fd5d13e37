--- a/rtl/rast.sv
+++ b/rtl/rast.sv
@@ -73,22 +73,14 @@
 
   // TIE CELLS
   logic [7:0] revision;
-  logic       saturated;
 
   rast_tie #(
     .WIDTH (8),
-    .VALUE (8'hA0)
+    .VALUE (8'hB0)
   ) u_revision (
     .value (revision)
   );
 
-  rast_tie #(
-    .WIDTH (1),
-    .VALUE (1'b0)
-  ) u_saturated (
-    .value (saturated)
-  );
-
   // FRONT END
   logic            beat_valid;
   logic            beat_ready;
@@ -120,6 +112,7 @@
   logic            sweep_active;
   logic            sweep_aborted;
   logic            fifo_flushed;
+  logic            saturation_seen;
 
   // BANK SIGNALS
   logic [7:0]       word_valid;
@@ -162,8 +155,8 @@
     .sweep_active    (sweep_active),
     .sweep_aborted   (sweep_aborted),
     .fifo_flushed    (fifo_flushed),
-    .revision        (revision),
-    .saturated       (saturated)
+    .saturation_seen (saturation_seen),
+    .revision        (revision)
   );
 
   rast_decimator u_decimator (
@@ -272,7 +265,8 @@
     .fifo_write_reply (fifo_write_reply),
     .fifo_write_last  (fifo_write_last),
     .fifo_clear       (fifo_clear),
-    .fifo_used        (fifo_used)
+    .fifo_used        (fifo_used),
+    .saturation_seen  (saturation_seen)
   );
 
   rast_cdc_fifo u_fifo (
--- a/rtl/rast_ingest.sv
+++ b/rtl/rast_ingest.sv
@@ -34,10 +34,10 @@
   input  logic            sweep_active,
   input  logic            sweep_aborted,
   input  logic            fifo_flushed,
+  input  logic            saturation_seen,
 
   // TIE CELLS
-  input  logic [7:0]      revision,
-  input  logic            saturated
+  input  logic [7:0]      revision
 );
 
   localparam logic [7:0] OPCODE_REG_WRITE    = 8'h01;
@@ -206,6 +206,7 @@
   logic        status_read;
   logic        aborted_sticky;
   logic        flushed_sticky;
+  logic        saturated;
   logic [31:0] status_value;
 
   assign status_read = reply_valid & reply_ready & (register_address == ADDRESS_STATUS);
@@ -221,6 +222,15 @@
     end
   end
 
+  // Unlike the bits above, a read shows the saturation flag as it stood before the read's cycle
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      saturated <= 1'b0;
+    end else begin
+      saturated <= saturation_seen | (saturated & !status_read);
+    end
+  end
+
   assign status_value = {23'd0, saturated, 5'd0, flushed_sticky | fifo_flushed,
                          aborted_sticky | sweep_aborted, sweep_active};
 
--- a/rtl/rast_readout.sv
+++ b/rtl/rast_readout.sv
@@ -28,7 +28,10 @@
   output logic             fifo_write_reply,
   output logic             fifo_write_last,
   output logic             fifo_clear,
-  input  logic [4:0]       fifo_used
+  input  logic [4:0]       fifo_used,
+
+  // STATUS
+  output logic             saturation_seen
 );
 
   localparam int FIFO_DEPTH = 16;
@@ -253,6 +256,16 @@
     end
   end
 
+  // SATURATION
+  // A raster word at the hub with 255 in a lane counts even when the display reset drops it here
+  logic [7:0] lane_full;
+
+  for (genvar lane = 0; lane < 8; lane++) begin : g_lane_full
+    assign lane_full[lane] = &fifo_write_data[8*lane +: 8];
+  end
+
+  assign saturation_seen = hub_valid & !hub_reply & (|lane_full);
+
   // Words that come back after a display reset are dropped here
   assign fifo_write       = hub_valid & running;
   assign fifo_write_reply = hub_reply;
