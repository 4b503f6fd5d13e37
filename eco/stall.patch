--- a/rtl/rast.sv
+++ b/rtl/rast.sv
@@ -132,6 +132,7 @@
   logic [7:0]       clear_grant;
   logic [7:0][63:0] clear_data;
   logic [7:0]       init_done;
+  logic             port_held;
 
   assign front_idle = !decimator_busy & !span_valid;
 
@@ -154,6 +155,7 @@
     .front_idle      (front_idle),
     .credit_count    (credit_count),
     .init_done       (init_done),
+    .port_held       (port_held),
     .sweep_start     (sweep_start),
     .reply_valid     (reply_valid),
     .reply_ready     (reply_ready),
@@ -267,6 +269,7 @@
     .clear_addr       (clear_addr),
     .clear_grant      (clear_grant),
     .clear_data       (clear_data),
+    .port_held        (port_held),
     .fifo_write       (fifo_write),
     .fifo_write_data  (fifo_write_data),
     .fifo_write_reply (fifo_write_reply),
--- a/rtl/rast_ingest.sv
+++ b/rtl/rast_ingest.sv
@@ -24,6 +24,7 @@
   // BANKS
   input  logic [7:0][3:0] credit_count,
   input  logic [7:0]      init_done,
+  input  logic            port_held,
 
   // READOUT
   output logic            sweep_start,
@@ -240,20 +241,21 @@
   assign reply_data  = {head_data[39:32], register_address, 16'd0, read_value};
 
   // STALL
-  logic [7:0] credit_empty;
+  logic [7:0] credit_low;
   logic       raster_cleared;
   logic       front_holding;
   logic       command_waiting;
   logic       stall;
 
-  for (genvar bank = 0; bank < 8; bank++) begin : g_credit_empty
-    assign credit_empty[bank] = (credit_count[bank] == 4'd0);
+  // Revision B keeps one entry of each coalescer in reserve
+  for (genvar bank = 0; bank < 8; bank++) begin : g_credit_low
+    assign credit_low[bank] = (credit_count[bank] <= 4'd1);
   end
 
   assign raster_cleared  = &init_done;
   assign front_holding   = (beat_valid & !beat_ready) | (skid_count_next != 2'd0);
   assign command_waiting = head_valid & (is_read | is_sweep) & !head_take;
-  assign stall           = (|credit_empty) | front_holding | !raster_cleared | command_waiting;
+  assign stall           = (|credit_low) | port_held | front_holding | !raster_cleared | command_waiting;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
--- a/rtl/rast_readout.sv
+++ b/rtl/rast_readout.sv
@@ -21,6 +21,7 @@
   output logic [9:0]       clear_addr,
   input  logic [7:0]       clear_grant,
   input  logic [7:0][63:0] clear_data,
+  output logic             port_held,
 
   // FIFO WRITE SIDE
   output logic             fifo_write,
@@ -184,6 +185,21 @@
     end
   end
 
+  // PORT HOLD
+  // A read-and-clear holds its bank port from the request register to its SRAM write, which is sampled three
+  // cycles after the grant. A request withdrawn by the display reset holds for the same three cycles.
+  logic [2:0] request_history;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      request_history <= 3'd0;
+    end else begin
+      request_history <= {request_history[1:0], request_pending};
+    end
+  end
+
+  assign port_held = request_pending | (|request_history);
+
   // RETURN TAGS
   logic [1:0][7:0] returning;
   logic [3:0]      last_stage;
