diff -ruN a/rtl/ahb_slave.v b/rtl/ahb_slave.v
--- a/rtl/ahb_slave.v
+++ b/rtl/ahb_slave.v
@@ -1,6 +1,7 @@
 module ahb_slave (
   input  wire        hclk,
   input  wire        hresetn,
+  input  wire        bus_rst_n,
 
   input  wire        hsel,
   input  wire [15:0] haddr,
@@ -38,6 +39,7 @@
 
   reg  [2:0]  state;
   reg  [3:0]  settle;
+  reg         request_seen;
   reg         pending_write;
   reg  [15:2] pending_address;
   reg  [15:2] request_address;
@@ -47,17 +49,21 @@
   wire        acknowledge_hclk;
 
   // crossings from the core. The handshake is not cut by hresetn, so these
-  // synchronisers have no reset and keep showing the core's levels through it
-  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
+  // synchronisers keep showing the core's levels through it. The core's reset
+  // (bus_rst_n, rst_n on hclk) clears their first stage. The clear is
+  // asynchronous to hclk, so the second stage has no reset: a clear that
+  // lands at an edge reaches the bus side as one bit, one edge later, and
+  // no register resolves it its own way
+  sync_2ff #(.WIDTH(1), .CLEAR_LAST(0)) u_acknowledge_sync (
     .clk(hclk),
-    .rst_n(1'b1),
+    .rst_n(bus_rst_n),
     .d(access_acknowledge),
     .q(acknowledge_hclk)
   );
 
-  sync_2ff #(.WIDTH(1)) u_core_up_sync (
+  sync_2ff #(.WIDTH(1), .CLEAR_LAST(0)) u_core_up_sync (
     .clk(hclk),
-    .rst_n(1'b1),
+    .rst_n(bus_rst_n),
     .d(core_up),
     .q(core_up_hclk)
   );
@@ -71,6 +77,17 @@
     end
   end
 
+  // bus_rst_n clears the request asynchronously to hclk, so the transfer
+  // state sees the request through a flop of its own, as it sees the
+  // synchronisers
+  always @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      request_seen <= 1'b0;
+    end else begin
+      request_seen <= access_request;
+    end
+  end
+
   // address phase decode
   wire transfer          = hsel & hready & htrans[1];
   wire word_transfer     = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
@@ -78,7 +95,7 @@
   wire register_mapped   = ~haddr[5] & (haddr[4:2] <= 3'd4);
   wire register_writable = (haddr[4:2] == 3'd1) | (haddr[4:2] == 3'd2);
   wire register_legal    = register_mapped & (~hwrite | register_writable);
-  wire settled           = settle[3] & ~access_request;
+  wire settled           = settle[3] & ~request_seen;
   wire core_ready        = settled & core_up_hclk & ~acknowledge_hclk;
 
   // transfer state and response
@@ -148,14 +165,19 @@
     end
   end
 
-  // the request has no reset: hresetn ends the AHB transfer, but a raised
-  // request stays up until the core acknowledges it (or goes down), and its
-  // response is then dropped. A new request waits for the old handshake to
+  // hresetn does not reset the request: it ends the AHB transfer, but a
+  // raised request stays up until the core acknowledges it (or goes down), and
+  // its response is then dropped. A new request waits for the old handshake to
   // finish, so no access can take another's response. The core's reset clears
-  // the request through core_up at power-up
-  always @(posedge hclk) begin
-    access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)
-                                     : (state == STATE_CORE_WAIT && core_ready);
+  // the request and holds it low until bus_rst_n is released on hclk, by
+  // which time core_up_hclk shows the clear
+  always @(posedge hclk or negedge bus_rst_n) begin
+    if (!bus_rst_n) begin
+      access_request <= 1'b0;
+    end else begin
+      access_request <= access_request ? (core_up_hclk & ~acknowledge_hclk)
+                                       : (state == STATE_CORE_WAIT && core_ready);
+    end
   end
 
   // request fields change only as a request is raised, and have no reset, so
diff -ruN a/rtl/genoa_lre.v b/rtl/genoa_lre.v
--- a/rtl/genoa_lre.v
+++ b/rtl/genoa_lre.v
@@ -51,6 +51,7 @@
   // resets
   wire core_rst_n;
   wire pixel_rst_n;
+  wire bus_rst_n;
 
   reset_sync u_core_reset (
     .clk(clk),
@@ -66,6 +67,15 @@
     .rst_n_out(pixel_rst_n)
   );
 
+  // the core's reset on hclk: it clears the bus side's half of the
+  // bus-to-core handshake (not hresetn's part of the bus side)
+  reset_sync u_bus_reset (
+    .clk(hclk),
+    .rst_n_in(rst_n),
+    .test_mode(test_mode),
+    .rst_n_out(bus_rst_n)
+  );
+
   // pixel input
   wire        pixel_valid;
   wire        pixel_sof;
@@ -494,6 +504,7 @@
   ahb_slave u_ahb_slave (
     .hclk(hclk),
     .hresetn(hresetn),
+    .bus_rst_n(bus_rst_n),
     .hsel(hsel),
     .haddr(haddr),
     .htrans(htrans),
@@ -522,6 +533,7 @@
   register_file u_register_file (
     .hclk(hclk),
     .hresetn(hresetn),
+    .bus_rst_n(bus_rst_n),
     .register_index(register_index),
     .register_write(register_write),
     .register_write_data(register_write_data),
diff -ruN a/rtl/register_file.v b/rtl/register_file.v
--- a/rtl/register_file.v
+++ b/rtl/register_file.v
@@ -1,6 +1,7 @@
 module register_file (
   input  wire        hclk,
   input  wire        hresetn,
+  input  wire        bus_rst_n,
 
   input  wire [2:0]  register_index,
   input  wire        register_write,
@@ -30,10 +31,12 @@
 
   // crossings from the core and the pixel side. The event toggles keep their
   // synchronised value through hresetn, like core_up, so that their reload
-  // after the reset falls before events are trusted again
-  sync_2ff #(.WIDTH(3)) u_event_sync (
+  // after the reset falls before events are trusted again. The core's reset
+  // clears their first stage, as it clears core_up's, so that the toggles
+  // still take one stage more than core_up after a clear
+  sync_2ff #(.WIDTH(3), .CLEAR_LAST(0)) u_event_sync (
     .clk(hclk),
-    .rst_n(1'b1),
+    .rst_n(bus_rst_n),
     .d({event_drop_toggle, event_skip_toggle, event_result_toggle}),
     .q(toggle_hclk)
   );
diff -ruN a/rtl/sync_2ff.v b/rtl/sync_2ff.v
--- a/rtl/sync_2ff.v
+++ b/rtl/sync_2ff.v
@@ -1,5 +1,6 @@
 module sync_2ff #(
-  parameter WIDTH = 1
+  parameter WIDTH = 1,
+  parameter CLEAR_LAST = 1
 ) (
   input  wire             clk,
   input  wire             rst_n,
@@ -13,13 +14,29 @@
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       stage1 <= {WIDTH{1'b0}};
-      stage2 <= {WIDTH{1'b0}};
     end else begin
       stage1 <= d;
-      stage2 <= stage1;
     end
   end
 
+  // with CLEAR_LAST at 0 the reset clears the first stage alone, and the
+  // second passes the clear on at the next edge like any other change
+  generate
+    if (CLEAR_LAST) begin : cleared
+      always @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+          stage2 <= {WIDTH{1'b0}};
+        end else begin
+          stage2 <= stage1;
+        end
+      end
+    end else begin : kept
+      always @(posedge clk) begin
+        stage2 <= stage1;
+      end
+    end
+  endgenerate
+
   assign q = stage2;
 
 endmodule
