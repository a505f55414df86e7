diff -ruN a/tb/genoa_lre_tb.sv b/tb/genoa_lre_tb.sv
--- a/tb/genoa_lre_tb.sv
+++ b/tb/genoa_lre_tb.sv
@@ -20,6 +20,10 @@
   localparam integer STATUS_READS = 4;
   localparam integer STATUS_LEAD_PIXELS = 8;
   localparam real STRETCH_FACTOR = 16.0;
+  localparam integer CORE_UP_EDGE = 4;
+  localparam integer LATE_READS = 12;
+  localparam integer LEADS = 16;
+  localparam real SLOW_CORE_SCALE = 10.0;
 
   // bus registers
   localparam [15:0] REG_ID = 16'h0000;
@@ -155,12 +159,15 @@
   real pix_period;
   real bus_period;
   bit clk_stopped;
+  bit bus_clock_held;
+  realtime bus_clock_start;
   bit monitor_on;
   longint core_cycle;
   realtime core_edge_time;
   realtime bus_edge_time;
   longint post_match_max;
   integer post_match_count;
+  integer results_at_core_reset;
 
   // case data
   reg [7:0] pixels [0:LINE_PIXELS*MAX_LINES-1];
@@ -318,6 +325,9 @@
     forever begin
       #(bus_period / 2.0);
       hclk = ~hclk;
+      // a held hclk stops low; its first rising edge comes half a period after the release
+      if (!hclk && bus_clock_held)
+        wait (!bus_clock_held);
     end
   end
 
@@ -648,6 +658,9 @@
     endcase
   end
 
+  always @(negedge rst_n)
+    results_at_core_reset = results_seen;
+
   // AHB-Lite response rules, seen from the master
   always @(posedge hclk) begin
     if (hresetn !== 1'b1 || !monitor_on) begin
@@ -2004,6 +2017,262 @@
     write_reg(REG_IRQ_ENABLE, 32'h0);
   endtask
 
+  // number of the rising hclk edge at time t, counted from the first after a restart
+  function automatic integer bus_edge_number(input realtime t);
+    bus_edge_number = $rtoi($floor((t - bus_clock_start) / bus_period + 0.5)) + 1;
+  endfunction
+
+  task automatic hold_bus_clock;
+    @(posedge hclk);
+    #1.0;
+    bus_clock_held = 1;
+    @(negedge hclk);
+  endtask
+
+  task automatic release_bus_clock;
+    bus_clock_held = 0;
+    bus_clock_start = $realtime + bus_period / 2.0;
+  endtask
+
+  // Power-up with hclk started after rst_n rises: the core is reset with hclk stopped and
+  // hresetn low, and hclk starts once the core is up, with hresetn released for its first
+  // edge. The registers without reset hold what the traffic before left in them, a
+  // result toggle at 1 and the core seen up, or with raised set a core read's request.
+  // The core clock runs `scale` times slower throughout.
+  task automatic late_bus_clock(input bit raised, input real scale, output string fault);
+    integer accepted;
+    integer i;
+    integer edge_number;
+    integer first;
+    bit wrong;
+    bit other_seen;
+    string reads;
+    string other;
+    reg [31:0] threshold;
+    fault = "";
+    bus_lock(0);
+    core_scale = scale;
+    if (raised) begin
+      accepted = bus_accepted;
+      fork
+        begin
+          q_clear();
+          q_read_word(REG_CONTROL, 0, 0);
+          ahb_run(1);
+        end
+        begin
+          while (!(bus_accepted > accepted))
+            @(bench_update);
+          @(posedge hclk);
+          #1.0;
+          bus_clock_held = 1;
+          hresetn = 1'b0;
+        end
+      join
+    end else begin
+      hold_bus_clock();
+      #1.0;
+      hresetn = 1'b0;
+    end
+    core_wait(4);
+    #1.3;
+    rst_n = 1'b0;
+    core_wait(16);
+    #3.3;
+    rst_n = 1'b1;
+    core_wait(40);
+
+    // BUS_STATUS read back to back from the first hclk edge, then the first core accesses
+    threshold = raised ? 32'h3C : 32'hC3;
+    q_clear();
+    for (i = 0; i < LATE_READS; i = i + 1)
+      q_read_word(REG_BUS_STATUS, 0, 0);
+    q_read_word(REG_IRQ_STATUS, 0, 32'h7);
+    q_write_word(REG_VESSEL_THRESHOLD, threshold);
+    q_read_word(REG_VESSEL_THRESHOLD, threshold, ALL_BITS);
+    q_read_word(REG_CONTROL, 0, ALL_BITS);
+    q_read_word(REG_RANSAC_SEED, 32'hACE1, ALL_BITS);
+    fork
+      ahb_run(0);
+      begin
+        #1.0;
+        hresetn = 1'b1;
+        #1.0;
+        release_bus_clock();
+      end
+    join
+
+    first = -1;
+    wrong = 0;
+    other_seen = 0;
+    reads = "";
+    for (i = 0; i < LATE_READS; i = i + 1) begin
+      edge_number = bus_edge_number(q_time[i] - bus_period / 2.0) - 1;
+      if (!q_done[i] || q_error[i]) begin
+        if (fault == "")
+          fault = $sformatf("BUS_STATUS read %0d not served", i);
+      end else begin
+        reads = $sformatf("%s %0d:%0d", reads, edge_number, q_rdata[i][0]);
+        if (q_rdata[i][0] && first < 0)
+          first = edge_number;
+        if (q_rdata[i][0] !== (edge_number >= CORE_UP_EDGE))
+          wrong = 1;
+      end
+    end
+    if (fault == "" && wrong)
+      fault = $sformatf("BUS_STATUS.core_up first reads 1 in the read taken at hclk edge %0d, expected %0d and 1 from there on (edge:core_up%s)",
+                        first, CORE_UP_EDGE, reads);
+    for (i = LATE_READS; i < q_count; i = i + 1) begin
+      other = transfer_fault(i);
+      if (other != "" && fault == "")
+        fault = other;
+      else if (other != "" && !other_seen)
+        fault = $sformatf("%s; %s", fault, other);
+      if (other != "")
+        other_seen = 1;
+    end
+    if (fault == "" && raised)
+      note($sformatf("hclk started after rst_n rose, with a request up, clk %0.1f ns: BUS_STATUS.core_up first reads 1 in the read taken at hclk edge %0d (edge:core_up%s)",
+                     core_period * scale, first, reads));
+    else if (fault == "")
+      note($sformatf("hclk started after rst_n rose: BUS_STATUS.core_up first reads 1 in the read taken at hclk edge %0d (edge:core_up%s)",
+                     first, reads));
+    bus_unlock();
+    core_scale = 1.0;
+    exp_frame_count = 0;
+    exp_bad = 0;
+    exp_overrun = 0;
+    exp_drops = 0;
+  endtask
+
+  // With a request up, a slow core takes longer to come up after the request falls, so
+  // a request that the core's reset does not clear shows in the core_up figure.
+  task automatic late_bus_clock_starts;
+    integer i;
+    integer faults;
+    real scale;
+    string fault;
+    string first_fault;
+    string periods;
+    if ((results_seen - results_at_core_reset) % 2 == 0)
+      fail("the result toggle is 0 before the late hclk start; the stale toggle is not exercised");
+    late_bus_clock(0, 1.0, fault);
+    if (fault != "")
+      fail($sformatf("power-up with hclk started after rst_n rose, core event toggle at 1: %s", fault));
+    faults = 0;
+    first_fault = "";
+    periods = "";
+    for (i = 0; i < 4; i = i + 1) begin
+      scale = 1.0 * (1 << i);
+      late_bus_clock(1, scale, fault);
+      if (fault != "") begin
+        if (faults == 0)
+          first_fault = $sformatf("clk %0.1f ns: %s", core_period * scale, fault);
+        faults = faults + 1;
+        periods = $sformatf("%s %0.1f", periods, core_period * scale);
+      end
+    end
+    if (faults > 0)
+      fail($sformatf("power-up with hclk started after rst_n rose, a core request up: %0d of 4 core clocks went wrong (clk ns:%s); first, %s",
+                     faults, periods, first_fault));
+  endtask
+
+  // A core reset with hclk stopped and hresetn high. hclk starts during the core's
+  // start-up with a core write on the bus, so that its second edge, which raises a
+  // request on the bus side's old view of core_up, comes `lead` before the core's 18th
+  // edge, which raises core_up. From the core's 21st edge its clock is ten times slower
+  // than hclk. Each access must end with its own response, and a write that got ERROR
+  // must not be made.
+  task automatic stopped_bus_core_reset(input real lead, input integer trial, output string fault);
+    realtime restart;
+    reg [31:0] seed;
+    reg [31:0] expected_seed;
+    integer i;
+    seed = 32'h3000 | trial;
+    fault = "";
+    bus_lock(0);
+    hold_bus_clock();
+    core_wait(2);
+    #1.3;
+    rst_n = 1'b0;
+    core_wait(8);
+    #3.3;
+    rst_n = 1'b1;
+    repeat (12) @(posedge clk);
+    restart = $realtime + 6.0 * core_period - lead - 1.5 * bus_period;
+    q_clear();
+    q_write_word(REG_RANSAC_SEED, seed);
+    q_read_word(REG_MATCH_WINDOW, 32'h00400040, ALL_BITS);
+    q_read_word(REG_MATCH_DISTANCE, 8, ALL_BITS);
+    q_read_word(REG_INLIER_TOLERANCE, 2, ALL_BITS);
+    q_read_word(REG_VESSEL_THRESHOLD, 64, ALL_BITS);
+    fork
+      ahb_run(0);
+      begin
+        #(restart - $realtime);
+        release_bus_clock();
+      end
+      begin
+        repeat (9) @(posedge clk);
+        core_scale = SLOW_CORE_SCALE;
+      end
+    join
+    core_scale = 1.0;
+
+    for (i = 0; i < q_count && fault == ""; i = i + 1) begin
+      if (!q_done[i])
+        fault = $sformatf("transfer %0d at %h not completed", i, q_addr[i]);
+      else if (!q_write[i] && !q_error[i] && q_rdata[i] !== q_data[i])
+        fault = $sformatf("read of %h gave %h, expected %h", q_addr[i], q_rdata[i], q_data[i]);
+    end
+    if (fault == "" && q_error[q_count - 1])
+      fault = $sformatf("the last access (%h) got ERROR with the core up", q_addr[q_count - 1]);
+    expected_seed = q_error[0] ? 32'hACE1 : seed;
+    q_clear();
+    q_read_word(REG_RANSAC_SEED, expected_seed, ALL_BITS);
+    q_read_word(REG_IRQ_STATUS, 32'h8, 32'hF);
+    q_write_word(REG_IRQ_STATUS, 32'h8);
+    ahb_run(1);
+    if (fault == "" && q_done[0] && !q_error[0] && q_rdata[0] !== expected_seed)
+      fault = $sformatf("RANSAC_SEED reads %h after a write of %h that got %s", q_rdata[0], seed,
+                        expected_seed == seed ? "OKAY" : "ERROR");
+    for (i = 0; i < q_count && fault == ""; i = i + 1)
+      fault = transfer_fault(i);
+    bus_unlock();
+  endtask
+
+  task automatic stopped_bus_core_resets;
+    integer trial;
+    integer faults;
+    real lead;
+    string fault;
+    string first_fault;
+    string leads;
+    faults = 0;
+    first_fault = "";
+    leads = "";
+    for (trial = 0; trial < LEADS; trial = trial + 1) begin
+      lead = 2.5 * trial - 18.75;
+      stopped_bus_core_reset(lead, trial, fault);
+      if (fault != "") begin
+        if (faults == 0)
+          first_fault = $sformatf("lead %0.2f ns: %s", lead, fault);
+        faults = faults + 1;
+        leads = $sformatf("%s %0.2f", leads, lead);
+      end
+    end
+    if (faults > 0)
+      fail($sformatf("core reset with hclk stopped, then clk %0.1f ns: %0d of %0d restarts went wrong (lead of hclk edge 2 on core_up, ns:%s); first, %s",
+                     core_period * SLOW_CORE_SCALE, faults, LEADS, leads, first_fault));
+    else
+      note($sformatf("core reset with hclk stopped, then clk %0.1f ns: every access of %0d restarts took its own response",
+                     core_period * SLOW_CORE_SCALE, LEADS));
+    exp_frame_count = 0;
+    exp_bad = 0;
+    exp_overrun = 0;
+    exp_drops = 0;
+  endtask
+
   task automatic test_reset_core;
     integer r;
     integer i;
@@ -2104,6 +2373,10 @@
     pix_rst_n = 1'b1;
     repeat (16) @(posedge pix_clk);
     pixel_drops_allowed = 0;
+
+    // core resets with hclk stopped
+    late_bus_clock_starts();
+    stopped_bus_core_resets();
     finish_stream(100);
   endtask
 
@@ -2451,6 +2724,9 @@
     stretch_factor = 1.0;
     bus_period = 19.998;
     clk_stopped = 0;
+    bus_clock_held = 0;
+    bus_clock_start = 0;
+    results_at_core_reset = 0;
     monitor_on = 0;
     core_cycle = 0;
     core_edge_time = 0;
