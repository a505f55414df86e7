diff -ruN a/tb/genoa_lre_tb.sv b/tb/genoa_lre_tb.sv
--- a/tb/genoa_lre_tb.sv
+++ b/tb/genoa_lre_tb.sv
@@ -10,12 +10,16 @@
   localparam integer LINE_PIXELS = 1024;
   localparam integer MAX_LINES = 512;
   localparam integer MAX_FRAMES = 16;
-  localparam integer MAX_RECORDS = 16;
+  localparam integer MAX_RECORDS = 24;
   localparam integer QUEUE_SIZE = 64;
   localparam longint POST_MATCH_LIMIT = 10000;
   localparam integer ERROR_LIMIT = 30;
   localparam integer RACE_LEAD_PIXELS = 96;
   localparam integer RACE_READS = 24;
+  localparam integer STATUS_FRAMES = 20;
+  localparam integer STATUS_READS = 4;
+  localparam integer STATUS_LEAD_PIXELS = 8;
+  localparam real STRETCH_FACTOR = 16.0;
 
   // bus registers
   localparam [15:0] REG_ID = 16'h0000;
@@ -147,11 +151,14 @@
   bit finishing;
   real core_period;
   real core_scale;
+  real stretch_factor;
   real pix_period;
   real bus_period;
   bit clk_stopped;
   bit monitor_on;
   longint core_cycle;
+  realtime core_edge_time;
+  realtime bus_edge_time;
   longint post_match_max;
   integer post_match_count;
 
@@ -194,6 +201,11 @@
 
   // raised whenever the state that scenarios wait on changes
   event bench_update;
+  event stretch_core;
+
+  // STATUS reads after the ends of frames without keypoints
+  bit status_covered [0:63];
+  integer status_window;
 
   // pixel driver state
   bit engine_owner;
@@ -237,6 +249,8 @@
   reg q_error [0:QUEUE_SIZE-1];
   reg q_done [0:QUEUE_SIZE-1];
   realtime q_time [0:QUEUE_SIZE-1];
+  longint q_cycle [0:QUEUE_SIZE-1];
+  realtime q_edge [0:QUEUE_SIZE-1];
   integer q_count;
   integer bus_accepted;
   bit bus_aborted;
@@ -309,6 +323,18 @@
 
   // verilator lint_on ZERODLY
 
+  // One core period, a high and a low half, is made stretch_factor times longer. The
+  // clock process takes the scale as it starts each half, so the scale set here acts
+  // from the next edge on and is put back after two edges.
+  always @(stretch_core) begin : core_stretch
+    real base;
+    base = core_scale;
+    core_scale = base * stretch_factor;
+    @(clk);
+    @(clk);
+    core_scale = base;
+  end
+
   // case files
   function automatic [31:0] info(input integer frame, input integer word);
     info = frame_info[32 * frame + word];
@@ -580,6 +606,7 @@
 
   always @(posedge clk) begin
     core_cycle = core_cycle + 1;
+    core_edge_time = $realtime;
     if (monitor_on && expect_head != expect_tail) begin
       deadline_record = expect_queue[expect_head];
       if (rec_eof_cycle[deadline_record] >= 0
@@ -644,6 +671,7 @@
   end
 
   always @(posedge hclk) begin
+    bus_edge_time = $realtime;
     sampled_ready = hready;
     sampled_resp = hresp;
     sampled_rdata = hrdata;
@@ -727,6 +755,8 @@
           q_error[data_index] = response;
           q_done[data_index] = 1;
           q_time[data_index] = $realtime;
+          q_cycle[data_index] = core_cycle;
+          q_edge[data_index] = core_edge_time;
         end
         data_index = address_index;
         if (data_index >= 0) begin
@@ -757,18 +787,25 @@
     end
   endtask
 
+  function automatic string transfer_fault(input integer i);
+    transfer_fault = "";
+    if (!q_done[i])
+      transfer_fault = $sformatf("transfer %0d at %h not completed", i, q_addr[i]);
+    else if (q_error[i] !== q_expect_error[i])
+      transfer_fault = $sformatf("transfer %0d (%s %h, size %0d) got %s, expected %s", i,
+                                 q_write[i] ? "write" : "read", q_addr[i], q_size[i],
+                                 q_error[i] ? "ERROR" : "OKAY", q_expect_error[i] ? "ERROR" : "OKAY");
+    else if (!q_write[i] && !q_error[i] && q_trans[i] == TRANS_NONSEQ && ((q_rdata[i] ^ q_data[i]) & q_mask[i]) != 0)
+      transfer_fault = $sformatf("read of %h gave %h, expected %h (mask %h)", q_addr[i], q_rdata[i], q_data[i], q_mask[i]);
+  endfunction
+
   task automatic q_check(input string label);
     integer i;
+    string fault;
     for (i = 0; i < q_count; i = i + 1) begin
-      if (!q_done[i]) begin
-        fail($sformatf("%s: transfer %0d at %h not completed", label, i, q_addr[i]));
-      end else if (q_error[i] !== q_expect_error[i]) begin
-        fail($sformatf("%s: transfer %0d (%s %h, size %0d) got %s, expected %s", label, i,
-                       q_write[i] ? "write" : "read", q_addr[i], q_size[i],
-                       q_error[i] ? "ERROR" : "OKAY", q_expect_error[i] ? "ERROR" : "OKAY"));
-      end else if (!q_write[i] && !q_error[i] && q_trans[i] == TRANS_NONSEQ && ((q_rdata[i] ^ q_data[i]) & q_mask[i]) != 0) begin
-        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", label, q_addr[i], q_rdata[i], q_data[i], q_mask[i]));
-      end
+      fault = transfer_fault(i);
+      if (fault != "")
+        fail($sformatf("%s: %s", label, fault));
     end
   endtask
 
@@ -1323,9 +1360,110 @@
       fail($sformatf("case %s frame %0d: STATUS was never read between its end and its result", case_name, rec_frame[r]));
   endtask
 
+  // number of the last core edge before time t, counted from edge `cycle` at edge_time,
+  // with the core clock at a steady period
+  function automatic longint core_edge_before(input realtime t, input longint cycle, input realtime edge_time);
+    core_edge_before = cycle - ($rtoi($floor((edge_time - t) / (core_period * core_scale))) + 1);
+  endfunction
+
+  // A read of STATUS samples it once, and reads sample it at least 13 core cycles apart,
+  // so one frame's reads see few of the core cycles after its end. Each read is aimed
+  // at a core cycle that no read has sampled yet, and goes out at least one hclk cycle
+  // after the last response so that its request rises one hclk cycle into its data
+  // phase and is sampled at the fourth core edge after that. The sample must then lie
+  // in the hclk period that ends four hclk periods before the response. The window
+  // closes at the first sample that shows STATUS.ransac, or at the result.
+  function automatic longint status_sample_edge(input realtime negedge_time);
+    status_sample_edge = core_edge_before(negedge_time + 1.5 * bus_period, core_cycle, core_edge_time) + 4;
+  endfunction
+
+  function automatic integer status_uncovered(input integer from);
+    integer i;
+    status_uncovered = -1;
+    for (i = status_window - 1; i >= 0 && i >= from; i = i - 1)
+      if (!status_covered[i])
+        status_uncovered = i;
+  endfunction
+
+  task automatic status_across_frame_end(input integer r);
+    integer i;
+    integer lines;
+    integer target;
+    integer count;
+    realtime negedge_time;
+    longint end_edge;
+    longint sample_edge [0:STATUS_READS-1];
+    reg [31:0] status [0:STATUS_READS-1];
+    longint sampled;
+    string samples;
+    lines = info(rec_frame[r], 0);
+    while (!(pixel_line_record == r && pixel_line >= lines - 1))
+      @(bench_update);
+    repeat (LINE_PIXELS - STATUS_LEAD_PIXELS) @(posedge pix_clk);
+    end_edge = core_edge_before($realtime + STATUS_LEAD_PIXELS * pix_period, core_cycle, core_edge_time);
+    negedge_time = bus_edge_time + bus_period / 2.0;
+    if (negedge_time <= $realtime)
+      negedge_time = negedge_time + bus_period;
+
+    bus_lock(1);
+    count = 0;
+    target = status_sample_edge(negedge_time) - end_edge;
+    while (target < status_window && count < STATUS_READS) begin
+      while (target < status_window && (target < 0 || status_covered[target])) begin
+        negedge_time = negedge_time + bus_period;
+        target = status_sample_edge(negedge_time) - end_edge;
+      end
+      if (target >= status_window)
+        break;
+      sample_edge[count] = status_sample_edge(negedge_time);
+      while ($realtime < negedge_time - 0.5)
+        @(negedge hclk);
+      q_clear();
+      q_read_word(REG_STATUS, 0, 32'h2);
+      ahb_run(0);
+      status[count] = q_rdata[0];
+      if (!q_done[0] || q_error[0])
+        fail($sformatf("case %s frame %0d (sent as %0d): STATUS read not served", case_name, rec_frame[r], r));
+      else if (core_edge_before(q_time[0] - 4.5 * bus_period, q_cycle[0], q_edge[0]) < sample_edge[count]
+               || core_edge_before(q_time[0] - 5.5 * bus_period, q_cycle[0], q_edge[0]) >= sample_edge[count])
+        fail($sformatf("case %s frame %0d (sent as %0d): a STATUS read aimed at core edge %0d has its response at %0.3f ns, out of step",
+                       case_name, rec_frame[r], r, sample_edge[count], q_time[0]));
+      count = count + 1;
+      negedge_time = q_time[0] + bus_period;
+      target = status_sample_edge(negedge_time) - end_edge;
+    end
+    bus_unlock();
+
+    while (rec_eof_cycle[r] < 0 || rec_result_cycle[r] < 0)
+      @(bench_update);
+    if (rec_result_cycle[r] - rec_eof_cycle[r] < status_window)
+      status_window = rec_result_cycle[r] - rec_eof_cycle[r];
+    samples = "";
+    for (i = 0; i < count; i = i + 1) begin
+      sampled = sample_edge[i] - rec_eof_cycle[r];
+      samples = $sformatf("%s %0d", samples, sampled);
+      if (status[i][1])
+        fail($sformatf("case %s frame %0d (sent as %0d) has no keypoints, yet STATUS.matching is set in the read sampled %0d core cycles after its end",
+                       case_name, rec_frame[r], r, sampled));
+      if (sampled >= 0 && sampled < 64)
+        status_covered[sampled] = 1;
+      if (status[i][2] && sampled < status_window)
+        status_window = sampled;
+    end
+    if (count == 0)
+      note($sformatf("case %s frame %0d (sent as %0d) without keypoints: no STATUS read, since the core cycles within reach were sampled already",
+                     case_name, rec_frame[r], r));
+    else
+      note($sformatf("case %s frame %0d (sent as %0d) without keypoints: STATUS sampled%s core cycles after its end, result %0d cycles after it",
+                     case_name, rec_frame[r], r, samples, rec_result_cycle[r] - rec_eof_cycle[r]));
+  endtask
+
   // frame 1 has no keypoints: it is sent first, and frame 0 is then matched after it
   task automatic test_overrun;
     integer r;
+    integer i;
+    integer first;
+    integer target;
     setup("overrun");
     if (info(1, 9) != 0)
       fail("case overrun frame 1 has keypoints; the frame without keypoints is not exercised");
@@ -1359,6 +1497,30 @@
     r = add_record(1, 64, -1);
     rec_thresholds[r] = 1;
     send_and_check_tail(r);
+
+    // more frames without keypoints, at the pixel clock of the other runs, until the
+    // STATUS reads have sampled every core cycle from a frame's end to RANSAC
+    pix_period = pixel_period_of("short");
+    status_window = 64;
+    for (i = 0; i < 64; i = i + 1)
+      status_covered[i] = 0;
+    first = rec_count;
+    target = 0;
+    while (target >= 0 && rec_count - first < STATUS_FRAMES) begin
+      r = add_record(1, 64, REGISTERED);
+      rec_thresholds[r] = 1;
+      fork
+        send_and_check_tail(r);
+        status_across_frame_end(r);
+      join
+      target = status_uncovered(0);
+    end
+    if (target >= 0)
+      fail($sformatf("the STATUS reads of %0d frames without keypoints did not sample core cycle %0d of the %0d from a frame's end to RANSAC",
+                     rec_count - first, target, status_window));
+    else
+      note($sformatf("the STATUS reads of %0d frames without keypoints sampled every core cycle from 0 to %0d after the frame's end, up to RANSAC",
+                     rec_count - first, status_window - 1));
     finish_stream(2000);
   endtask
 
@@ -2056,6 +2218,167 @@
     bus_unlock();
   endtask
 
+  // hresetn falls `offset` after the falling hclk edge in data phase cycle `position`
+  // of a core access, and rises one hclk period later
+  task automatic cut_core_access(input [15:0] addr, input bit write, input [31:0] data,
+                                 input integer position, input real offset, output bit cut);
+    integer accepted;
+    accepted = bus_accepted;
+    fork
+      begin
+        q_clear();
+        q_add(addr, write, data, 3'd2, TRANS_NONSEQ, 0, 0);
+        ahb_run(1);
+      end
+      begin
+        while (!(bus_accepted > accepted))
+          @(bench_update);
+        repeat (position) @(negedge hclk);
+        #(offset);
+        hresetn = 1'b0;
+        if (stretch_factor > 1.0)
+          -> stretch_core;
+        @(negedge hclk);
+        #(offset);
+      end
+    join
+    cut = bus_aborted;
+  endtask
+
+  task automatic data_phase_length(input [15:0] addr, input bit write, input [31:0] data, output integer cycles);
+    realtime start;
+    integer accepted;
+    accepted = bus_accepted;
+    start = 0;
+    fork
+      begin
+        q_clear();
+        q_add(addr, write, data, 3'd2, TRANS_NONSEQ, 0, write ? 32'h0 : ALL_BITS);
+        ahb_run(1);
+      end
+      begin
+        while (!(bus_accepted > accepted))
+          @(bench_update);
+        start = $realtime;
+      end
+    join
+    cycles = $rtoi((q_time[0] - start) / bus_period + 0.5);
+  endtask
+
+  // A core read and a core write of RANSAC_SEED are cut in every cycle of their data
+  // phase, and the first transfer after each pulse goes to MATCH_WINDOW. A cut write is
+  // followed by a write of RANSAC_SEED, so that the cut write made late or twice shows
+  // in the read-back.
+  task automatic cut_core_accesses;
+    real periods [0:6];
+    integer setting;
+    integer kind;
+    integer length;
+    integer position;
+    integer half;
+    integer cuts;
+    integer faults;
+    integer count;
+    integer i;
+    bit cut;
+    string clock_text;
+    string kind_text;
+    string fault;
+    string first_fault;
+    string positions;
+    reg [31:0] seed;
+    reg [31:0] window;
+    periods = '{125.0, 100.0, 50.0, 37.5, 25.0, 12.5, 12.5};
+    seed = info(1, 7);
+    window = info(1, 4);
+    count = 0;
+    bus_lock(0);
+    for (setting = 0; setting < 7; setting = setting + 1) begin
+      core_scale = periods[setting] / core_period;
+      if (setting == 6)
+        clock_text = $sformatf("clk %0.1f ns with one period stretched %0.0f times", periods[setting], STRETCH_FACTOR);
+      else
+        clock_text = $sformatf("clk %0.1f ns", periods[setting]);
+      core_wait(4);
+      for (kind = 0; kind < 2; kind = kind + 1) begin
+        if (kind == 0)
+          kind_text = "read";
+        else
+          kind_text = "write";
+        stretch_factor = 1.0;
+        data_phase_length(REG_RANSAC_SEED, kind[0], seed, length);
+        q_check($sformatf("core %s before the cuts at %s", kind_text, clock_text));
+        if (setting == 6)
+          stretch_factor = STRETCH_FACTOR;
+        cuts = 0;
+        faults = 0;
+        first_fault = "";
+        positions = "";
+        for (position = 0; position < 2 * length; position = position + 1) begin
+          count = count + 1;
+          half = position % 2;
+          cut_core_access(REG_RANSAC_SEED, kind[0], 32'hA000 | count, position / 2, half ? 11.0 : 1.0, cut);
+          hresetn = 1'b1;
+
+          // the first transfer goes out so that the first rising hclk edge after the release takes it
+          if (half)
+            @(negedge hclk);
+          q_clear();
+          if (kind == 0) begin
+            q_read_word(REG_MATCH_WINDOW, window, ALL_BITS);
+            q_read_word(REG_RANSAC_SEED, seed, ALL_BITS);
+          end else begin
+            window = {7'd0, count[8:0], 6'd0, ~count[9:0]};
+            seed = 32'h5000 | count;
+            q_write_word(REG_MATCH_WINDOW, window);
+            q_write_word(REG_RANSAC_SEED, seed);
+            q_read_word(REG_RANSAC_SEED, seed, ALL_BITS);
+            q_read_word(REG_MATCH_WINDOW, window, ALL_BITS);
+          end
+          ahb_run(0);
+          if (cut)
+            cuts = cuts + 1;
+          fault = "";
+          for (i = 0; i < q_count && fault == ""; i = i + 1)
+            fault = transfer_fault(i);
+          if (fault != "") begin
+            if (faults == 0)
+              first_fault = $sformatf("cycle %0d.%0d: %s", position / 2, 5 * half, fault);
+            faults = faults + 1;
+            positions = $sformatf("%s %0d.%0d", positions, position / 2, 5 * half);
+          end
+          core_wait(2);
+        end
+        if (faults > 0)
+          fail($sformatf("hresetn cut a core %s at %s: the transfers after %0d of %0d pulses went wrong (pulse from data phase cycle%s); first, %s",
+                         kind_text, clock_text, faults, 2 * length, positions, first_fault));
+        else
+          note($sformatf("hresetn in each half of data phase cycles 0 to %0d of a core %s at %s (%0d cuts); the transfers after every pulse were served",
+                         length - 1, kind_text, clock_text, cuts));
+        if (cuts < 8)
+          fail($sformatf("only %0d pulses cut a core %s at %s", cuts, kind_text, clock_text));
+      end
+    end
+    stretch_factor = 1.0;
+    core_scale = 1.0;
+
+    // hresetn leaves the core as it was
+    q_clear();
+    q_write_word(REG_RANSAC_SEED, info(1, 7));
+    q_write_word(REG_MATCH_WINDOW, info(1, 4));
+    q_read_word(REG_RANSAC_SEED, info(1, 7), ALL_BITS);
+    q_read_word(REG_MATCH_WINDOW, info(1, 4), ALL_BITS);
+    q_read_word(REG_CONTROL, 32'h3, ALL_BITS);
+    q_read_word(REG_VESSEL_THRESHOLD, info(1, 3), ALL_BITS);
+    q_read_word(REG_MATCH_DISTANCE, info(1, 5), ALL_BITS);
+    q_read_word(REG_INLIER_TOLERANCE, info(1, 6), ALL_BITS);
+    ahb_run(1);
+    q_check("core registers after the cut core accesses");
+    bus_unlock();
+    check_result_registers(rec_frame[1]);
+    check_counters("after the cut core accesses");
+  endtask
+
   task automatic test_reset_bus;
     integer r;
     setup("short");
@@ -2087,6 +2410,7 @@
         check_irq(1, "result after hresetn");
       end
     join
+    cut_core_accesses();
     check_map(29);
     finish_stream(2000);
   endtask
@@ -2124,10 +2448,13 @@
     sampled_resp = 0;
     sampled_rdata = 0;
     core_scale = 1.0;
+    stretch_factor = 1.0;
     bus_period = 19.998;
     clk_stopped = 0;
     monitor_on = 0;
     core_cycle = 0;
+    core_edge_time = 0;
+    bus_edge_time = 0;
     post_match_max = 0;
     post_match_count = 0;
     frame_total = 0;
