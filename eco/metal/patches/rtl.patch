diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -46,24 +46,23 @@
   reg         core_error;
   wire        acknowledge_hclk;
 
-  // crossings from the core
+  // crossings from the core. The handshake is not cut by hresetn, so these
+  // synchronisers have no reset and keep showing the core's levels through it
   sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
     .clk(hclk),
-    .rst_n(hresetn),
+    .rst_n(1'b1),
     .d(access_acknowledge),
     .q(acknowledge_hclk)
   );
 
   sync_2ff #(.WIDTH(1)) u_core_up_sync (
     .clk(hclk),
-    .rst_n(hresetn),
+    .rst_n(1'b1),
     .d(core_up),
     .q(core_up_hclk)
   );
 
-  // after hresetn the synchronisers read 0 until reloaded, and a request cut
-  // by the reset can still be taken by the core and acknowledged late, so core
-  // accesses wait four cycles for both to pass
+  // core accesses wait four cycles after hresetn
   always @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
       settle <= 4'b0000;
@@ -79,7 +78,8 @@
   wire register_mapped   = ~haddr[5] & (haddr[4:2] <= 3'd4);
   wire register_writable = (haddr[4:2] == 3'd1) | (haddr[4:2] == 3'd2);
   wire register_legal    = register_mapped & (~hwrite | register_writable);
-  wire core_ready        = settle[3] & core_up_hclk & ~acknowledge_hclk;
+  wire settled           = settle[3] & ~access_request;
+  wire core_ready        = settled & core_up_hclk & ~acknowledge_hclk;
 
   // transfer state and response
   always @(posedge hclk or negedge hresetn) begin
@@ -87,7 +87,6 @@
       state <= STATE_IDLE;
       hreadyout <= 1'b1;
       hresp <= 1'b0;
-      access_request <= 1'b0;
       register_write <= 1'b0;
       register_index <= 3'd0;
       core_response <= 1'b0;
@@ -100,21 +99,18 @@
         end
 
         STATE_CORE_WAIT: begin
-          if (settle[3] && !core_up_hclk) begin
+          if (settled && !core_up_hclk) begin
             state <= STATE_ERROR;
             hresp <= 1'b1;
           end else if (core_ready) begin
             state <= STATE_CORE_REQUEST;
-            access_request <= 1'b1;
           end
         end
 
         STATE_CORE_REQUEST: begin
           if (acknowledge_hclk) begin
-            access_request <= 1'b0;
             state <= STATE_CORE_RESPONSE;
           end else if (!core_up_hclk) begin
-            access_request <= 1'b0;
             state <= STATE_ERROR;
             hresp <= 1'b1;
           end
@@ -152,6 +148,16 @@
     end
   end
 
+  // the request has no reset: hresetn ends the AHB transfer, but a raised
+  // request stays up until the core acknowledges it (or goes down), and its
+  // response is then dropped. A new request waits for the old handshake to
+  // finish, so no access can take another's response. The core's reset clears
+  // the request through core_up at power-up
+  always @(posedge hclk) begin
+    access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)
+                                     : (state == STATE_CORE_WAIT && core_ready);
+  end
+
   // request fields change only as a request is raised, and have no reset, so
   // that a request cut by hresetn keeps them while the core may still take it;
   // the response is taken only with the synchronised acknowledge
diff -ruN a/rtl/core_registers.v b/rtl/core_registers.v
--- a/rtl/core_registers.v
+++ b/rtl/core_registers.v
@@ -129,6 +129,10 @@
   wire map_locked      = cfg_map_ready | phase_matching;
   wire registering     = phase_matching | phase_ransac;
 
+  // a frame without keypoints passes through matching in two cycles, which
+  // STATUS does not show
+  wire matching_reported = phase_matching & (registered_keypoints != 9'd0);
+
   reg  [31:0] register_value;
   reg         register_mapped;
   reg         register_writable;
@@ -142,7 +146,7 @@
         register_value = {30'd0, cfg_map_ready, cfg_enable};
         register_writable = 1'b1;
       end
-      6'h11: register_value = {27'd0, map_locked, xf_valid, phase_ransac, phase_matching, phase_detecting};
+      6'h11: register_value = {27'd0, map_locked, xf_valid, phase_ransac, matching_reported, phase_detecting};
       6'h12: begin
         register_value = {24'd0, cfg_vessel_threshold};
         register_writable = 1'b1;
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -28,10 +28,12 @@
   wire [2:0]  toggle_hclk;
   wire [15:0] pixel_drops_hclk;
 
-  // crossings from the core and the pixel side
+  // crossings from the core and the pixel side. The event toggles keep their
+  // synchronised value through hresetn, like core_up, so that their reload
+  // after the reset falls before events are trusted again
   sync_2ff #(.WIDTH(3)) u_event_sync (
     .clk(hclk),
-    .rst_n(hresetn),
+    .rst_n(1'b1),
     .d({event_drop_toggle, event_skip_toggle, event_result_toggle}),
     .q(toggle_hclk)
   );
