--- a/rtl/ibp_ring_node.sv
+++ b/rtl/ibp_ring_node.sv
@@ -59,7 +59,7 @@
     && (select_id || select_control || select_snapshot || select_count);
   assign control_write = taken && ring_in_write && select_control;
   assign snapshot_write = taken && ring_in_write && select_snapshot;
-  assign pending = snapshot_request_q != snapshot_ack_sync;
+  assign pending = snapshot_request_q || snapshot_ack_sync;
 
   // read data
   always_comb begin
@@ -94,15 +94,15 @@
   end
 
   // configuration and snapshot request
-  // the toggle flips once after release so that the core copy takes the reset value, and a ring
-  // reset drops a pending snapshot request by matching the ack rather than forcing a constant
+  // the toggle flips once after release so that the core copy takes the reset value, and the
+  // snapshot request is a level that only the returning ack or the ring reset takes down
   always_ff @(posedge ring_clk) begin
     if (!ring_reset_n) begin
       out_valid_q <= 1'b0;
       control_q <= CONTROL_RESET;
       config_toggle_q <= 1'b0;
       config_announced_q <= 1'b0;
-      snapshot_request_q <= snapshot_ack_sync;
+      snapshot_request_q <= 1'b0;
     end else begin
       out_valid_q <= ring_in_valid;
       config_announced_q <= 1'b1;
@@ -112,8 +112,10 @@
       if (control_write || !config_announced_q) begin
         config_toggle_q <= !config_toggle_q;
       end
-      if (snapshot_write) begin
-        snapshot_request_q <= !snapshot_ack_sync;
+      if (snapshot_ack_sync) begin
+        snapshot_request_q <= 1'b0;
+      end else if (snapshot_write) begin
+        snapshot_request_q <= 1'b1;
       end
     end
   end
@@ -155,10 +157,12 @@
 
   assign control = control_core_q;
 
-  // a core reset clears the ack, so a request still pending afterwards is served with the cleared counts
+  // In reset the ack may fall with the request but never rise, so the ring side never sees it
+  // move against the request, and it still clears at power-up once the ring reset has cleared
+  // the request.
   always_ff @(posedge clk_core) begin
     if (!core_reset_n) begin
-      snapshot_ack_q <= 1'b0;
+      snapshot_ack_q <= snapshot_ack_q && snapshot_request_sync;
       snapshot_q <= '0;
     end else begin
       snapshot_ack_q <= snapshot_request_sync;
