`timescale 1ns/1ps

module ransac_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;

  always #6.25 clk = ~clk;

  // frame control side
  logic         ransac_start = 1'b0;
  logic [8:0]   ransac_keypoints = 9'd0;
  logic [8:0]   ransac_matches = 9'd0;
  logic [7:0]   ransac_tolerance = 8'd0;
  logic [15:0]  ransac_seed = 16'd0;
  logic [255:0] matched_map = 256'd0;

  wire          ransac_done;
  wire [23:0]   result_a;
  wire [23:0]   result_b;
  wire [23:0]   result_c;
  wire [23:0]   result_d;
  wire [23:0]   result_e;
  wire [23:0]   result_f;
  wire [8:0]    result_inliers;

  // keypoint table, filled through the detector's write port
  logic         kp_write = 1'b0;
  logic [7:0]   kp_index = 8'd0;
  logic [31:0]  kp_word0 = 32'd0;
  logic [31:0]  kp_word1 = 32'd0;

  wire          rv_read0;
  wire [7:0]    rv_index0;
  wire          rv_read1;
  wire [7:0]    rv_index1;
  wire [31:0]   kt_port0_word0;
  wire [31:0]   kt_port0_word1;
  wire [31:0]   kt_port1_word0;
  wire [31:0]   kt_port1_word1;
  wire          bus_kt_grant;

  keypoint_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1),
    .mw_write(1'b0),
    .mw_index(8'd0),
    .mw_word0(32'd0),
    .mq_read(1'b0),
    .mq_index(8'd0),
    .rv_read0(rv_read0),
    .rv_index0(rv_index0),
    .rv_read1(rv_read1),
    .rv_index1(rv_index1),
    .bus_kt_read(1'b0),
    .bus_kt_index(8'd0),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1)
  );

  ransac dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .ransac_start(ransac_start),
    .ransac_keypoints(ransac_keypoints),
    .ransac_matches(ransac_matches),
    .ransac_tolerance(ransac_tolerance),
    .ransac_seed(ransac_seed),
    .matched_map(matched_map),
    .rv_read0(rv_read0),
    .rv_index0(rv_index0),
    .rv_read1(rv_read1),
    .rv_index1(rv_index1),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1),
    .ransac_done(ransac_done),
    .result_a(result_a),
    .result_b(result_b),
    .result_c(result_c),
    .result_d(result_d),
    .result_e(result_e),
    .result_f(result_f),
    .result_inliers(result_inliers)
  );

  // table contents as the bench wrote them
  logic [31:0] word0 [0:255];
  logic [31:0] word1 [0:255];

  integer errors = 0;

  task automatic fail(input string message);
    begin
      errors = errors + 1;
      if (errors <= 20)
        $display("MISMATCH %s", message);
    end
  endtask

  // reference, from the specification's formulas
  longint best [0:5];
  integer best_count;

  function automatic logic [15:0] lfsr_step(logic [15:0] value);
    lfsr_step = {1'b0, value[15:1]} ^ (value[0] ? 16'hb400 : 16'h0000);
  endfunction

  function automatic longint divide(longint numerator, longint divisor);
    longint magnitude;
    begin
      magnitude = ((numerator < 0 ? -numerator : numerator) <<< 22) / (divisor < 0 ? -divisor : divisor);
      divide = ((numerator < 0) != (divisor < 0)) ? -magnitude : magnitude;
    end
  endfunction

  function automatic longint field(integer n, integer which);
    case (which)
      0: field = longint'(word1[n][9:0]);
      1: field = longint'(word1[n][18:10]);
      2: field = longint'(word0[n][9:0]);
      default: field = longint'(word0[n][18:10]);
    endcase
  endfunction

  task automatic reference(input integer keypoints, input logic [15:0] seed, input integer tolerance);
    integer matched [0:255];
    integer total;
    integer n;
    integer h;
    integer j;
    integer raw [0:2];
    integer rank [0:2];
    integer sample [0:2];
    integer low;
    integer high;
    integer count;
    logic [15:0] state;
    longint x0, y0, u0, v0, dx1, dy1, dx2, dy2, du1, du2, dv1, dv2, det;
    longint co [0:5];
    longint px;
    longint py;
    bit degenerate;
    begin
      best[0] = 64'h400000;
      best[1] = 0;
      best[2] = 0;
      best[3] = 0;
      best[4] = 64'h400000;
      best[5] = 0;
      best_count = 0;
      total = 0;
      for (n = 0; n < keypoints; n = n + 1)
        if (word0[n][31]) begin
          matched[total] = n;
          total = total + 1;
        end
      if (total >= 3) begin
        state = (seed == 16'd0) ? 16'hace1 : seed;
        for (h = 0; h < 64; h = h + 1) begin
          for (j = 0; j < 3; j = j + 1) begin
            state = lfsr_step(state);
            raw[j] = (integer'(state) * (total - j)) >>> 16;
          end
          rank[0] = raw[0];
          rank[1] = raw[1] + ((raw[1] >= rank[0]) ? 1 : 0);
          low = (rank[0] < rank[1]) ? rank[0] : rank[1];
          high = (rank[0] < rank[1]) ? rank[1] : rank[0];
          rank[2] = raw[2] + ((raw[2] >= low) ? 1 : 0);
          rank[2] = rank[2] + ((rank[2] >= high) ? 1 : 0);
          for (j = 0; j < 3; j = j + 1)
            sample[j] = matched[rank[j]];
          x0 = field(sample[0], 0);
          y0 = field(sample[0], 1);
          u0 = field(sample[0], 2);
          v0 = field(sample[0], 3);
          dx1 = field(sample[1], 0) - x0;
          dy1 = field(sample[1], 1) - y0;
          dx2 = field(sample[2], 0) - x0;
          dy2 = field(sample[2], 1) - y0;
          du1 = field(sample[1], 2) - u0;
          du2 = field(sample[2], 2) - u0;
          dv1 = field(sample[1], 3) - v0;
          dv2 = field(sample[2], 3) - v0;
          det = dx1 * dy2 - dx2 * dy1;
          degenerate = (det == 0);
          if (!degenerate) begin
            co[0] = divide(du1 * dy2 - du2 * dy1, det);
            co[1] = divide(dx1 * du2 - dx2 * du1, det);
            co[3] = divide(dv1 * dy2 - dv2 * dy1, det);
            co[4] = divide(dx1 * dv2 - dx2 * dv1, det);
            co[2] = ((u0 <<< 22) - co[0] * x0 - co[1] * y0 + 1024) >>> 11;
            co[5] = ((v0 <<< 22) - co[3] * x0 - co[4] * y0 + 1024) >>> 11;
            for (j = 0; j < 6; j = j + 1)
              if (co[j] < -longint'(1 << 23) || co[j] > longint'((1 << 23) - 1))
                degenerate = 1'b1;
          end
          if (!degenerate) begin
            count = 0;
            for (n = 0; n < keypoints; n = n + 1) begin
              px = ((co[0] * field(n, 0) + co[1] * field(n, 1) + 1024) >>> 11) + co[2] - (field(n, 2) <<< 11);
              py = ((co[3] * field(n, 0) + co[4] * field(n, 1) + 1024) >>> 11) + co[5] - (field(n, 3) <<< 11);
              if (word0[n][31] && px <= (tolerance <<< 11) && px >= -(tolerance <<< 11)
                  && py <= (tolerance <<< 11) && py >= -(tolerance <<< 11))
                count = count + 1;
            end
            if (count > best_count) begin
              best_count = count;
              for (j = 0; j < 6; j = j + 1)
                best[j] = co[j];
            end
          end
        end
      end
    end
  endtask

  // table writes
  task automatic write_entry(input integer n, input logic [31:0] first, input logic [31:0] second);
    begin
      word0[n] = first;
      word1[n] = second;
      kp_write = 1'b1;
      kp_index = n;
      kp_word0 = first;
      kp_word1 = second;
      @(negedge clk);
      kp_write = 1'b0;
    end
  endtask

  function automatic logic [31:0] match_word(bit matched, integer u, integer v);
    match_word = matched ? {1'b1, 6'd3, 6'd0, v[8:0], u[9:0]} : 32'd0;
  endfunction

  function automatic logic [31:0] position_word(integer x, integer y);
    position_word = {5'd0, 8'd100, y[8:0], x[9:0]};
  endfunction

  function automatic integer clip(integer value, integer limit);
    clip = (value < 0) ? 0 : (value > limit) ? limit : value;
  endfunction

  // K entries, a share of them matched through a transform with noise, the
  // rest matched at random or not at all
  task automatic fill_table(input integer keypoints, input integer good_share, input integer matched_share,
                            input real a, input real b, input real c, input real d, input real e, input real f,
                            input integer noise);
    integer n;
    integer x;
    integer y;
    integer u;
    integer v;
    begin
      for (n = 0; n < keypoints; n = n + 1) begin
        x = $urandom_range(16, 1007);
        y = $urandom_range(16, 495);
        if ($urandom_range(1, 100) <= good_share) begin
          u = clip($rtoi(a * x + b * y + c) + $urandom_range(0, 2 * noise) - noise, 1023);
          v = clip($rtoi(d * x + e * y + f) + $urandom_range(0, 2 * noise) - noise, 511);
          write_entry(n, match_word(1'b1, u, v), position_word(x, y));
        end else if ($urandom_range(1, 100) <= matched_share) begin
          write_entry(n, match_word(1'b1, $urandom_range(0, 1023), $urandom_range(0, 511)), position_word(x, y));
        end else begin
          write_entry(n, 32'd0, position_word(x, y));
        end
      end
    end
  endtask

  function automatic integer matches_below(integer keypoints);
    integer n;
    begin
      matches_below = 0;
      for (n = 0; n < keypoints; n = n + 1)
        matches_below = matches_below + word0[n][31];
    end
  endfunction

  function automatic longint widen(logic [23:0] value);
    widen = longint'($signed(value));
  endfunction

  integer runs = 0;
  integer longest = 0;

  task automatic run(input string name, input integer keypoints, input logic [15:0] seed, input integer tolerance);
    integer n;
    integer cycles;
    integer window;
    integer limit;
    integer match_total;
    begin
      match_total = matches_below(keypoints);
      matched_map = 256'd0;
      for (n = 0; n < keypoints; n = n + 1)
        matched_map[n] = word0[n][31];
      reference(keypoints, seed, tolerance);
      $display("TABLE %0d %0d %0d", keypoints, seed, tolerance);
      for (n = 0; n < keypoints; n = n + 1)
        $display("ENTRY %0d %h %h", n, word0[n], word1[n]);

      @(negedge clk);
      ransac_keypoints = keypoints;
      ransac_matches = match_total;
      ransac_tolerance = tolerance;
      ransac_seed = seed;
      ransac_start = 1'b1;
      @(negedge clk);
      ransac_start = 1'b0;
      cycles = 1;
      while (!ransac_done && cycles < 20000) begin
        @(negedge clk);
        cycles = cycles + 1;
      end

      $display("RESULT %0d %0d %0d %0d %0d %0d %0d %0d", widen(result_a), widen(result_b), widen(result_c),
               widen(result_d), widen(result_e), widen(result_f), result_inliers, cycles);
      if (widen(result_a) != best[0] || widen(result_b) != best[1] || widen(result_c) != best[2] ||
          widen(result_d) != best[3] || widen(result_e) != best[4] || widen(result_f) != best[5] ||
          result_inliers != best_count)
        fail($sformatf("%s: result %0d %0d %0d %0d %0d %0d count %0d, expected %0d %0d %0d %0d %0d %0d count %0d",
                       name, widen(result_a), widen(result_b), widen(result_c), widen(result_d), widen(result_e),
                       widen(result_f), result_inliers, best[0], best[1], best[2], best[3], best[4], best[5], best_count));

      // cycles from ransac_start to ransac_done, against the budget
      window = (keypoints + 1) / 2 + 4;
      window = (window > 124) ? window : 124;
      limit = (match_total < 3) ? 1 : 64 * window + 400;
      if (cycles > limit)
        fail($sformatf("%s: %0d cycles, limit %0d", name, cycles, limit));
      if (cycles > longest)
        longest = cycles;
      $display("run %s: K %0d, M %0d, count %0d, %0d cycles (limit %0d)", name, keypoints, match_total, best_count, cycles, limit);

      // done is a pulse and the result holds
      @(negedge clk);
      if (ransac_done)
        fail($sformatf("%s: ransac_done longer than one cycle", name));
      repeat (20) @(negedge clk);
      if (widen(result_a) != best[0] || result_inliers != best_count)
        fail($sformatf("%s: result did not hold", name));
      runs = runs + 1;
    end
  endtask

  // the table is read only while RANSAC runs, and the datapath clock stops
  // outside it
  integer reads_outside = 0;
  integer gated_edges = 0;
  bit     running = 1'b0;

  always @(posedge clk) begin
    if (ransac_start)
      running <= 1'b1;
    if (ransac_done)
      running <= 1'b0;
    if ((rv_read0 || rv_read1) && !running)
      reads_outside = reads_outside + 1;
  end

  always @(posedge dut.datapath_clk) begin
    if (!running && !ransac_start && !scan_en && rst_n)
      gated_edges = gated_edges + 1;
  end

  task automatic directed_runs;
    integer n;
    begin
      // twelve keypoints, all matched through a small rotation and shift
      fill_table(12, 100, 100, 0.9998, -0.0175, 6.0, 0.0175, 0.9998, -3.0, 0);
      run("twelve", 12, 16'hace1, 2);

      // a full table, most entries on a transform
      fill_table(256, 70, 50, 0.9998, -0.0175, 6.0, 0.0175, 0.9998, -3.0, 1);
      run("full", 256, 16'h5a5a, 2);

      // three matches among 256, keypoint 0 among them
      for (n = 0; n < 256; n = n + 1)
        write_entry(n, 32'd0, position_word($urandom_range(16, 1007), $urandom_range(16, 495)));
      write_entry(0, match_word(1'b1, 110, 60), position_word(100, 50));
      write_entry(130, match_word(1'b1, 610, 260), position_word(600, 250));
      write_entry(255, match_word(1'b1, 210, 410), position_word(200, 400));
      run("three of 256", 256, 16'h0000, 1);

      // four matches, then an odd K
      fill_table(64, 3, 4, 1.0, 0.0, 10.0, 0.0, 1.0, 5.0, 1);
      write_entry(3, match_word(1'b1, 40, 50), position_word(30, 45));
      write_entry(9, match_word(1'b1, 90, 60), position_word(80, 55));
      write_entry(40, match_word(1'b1, 510, 300), position_word(500, 295));
      write_entry(63, match_word(1'b1, 710, 100), position_word(700, 95));
      for (n = 0; n < 64; n = n + 1)
        if (n != 3 && n != 9 && n != 40 && n != 63)
          write_entry(n, 32'd0, word1[n]);
      run("four", 64, 16'h0001, 3);
      fill_table(101, 20, 5, 1.02, 0.01, -8.0, -0.01, 0.98, 12.0, 2);
      run("odd", 101, 16'hbeef, 4);

      // three collinear matches, and three that give b = -8.0
      for (n = 0; n < 40; n = n + 1)
        write_entry(n, 32'd0, position_word(100 + n, 100));
      write_entry(5, match_word(1'b1, 120, 90), position_word(100, 100));
      write_entry(17, match_word(1'b1, 230, 180), position_word(200, 200));
      write_entry(33, match_word(1'b1, 340, 270), position_word(300, 300));
      run("collinear", 40, 16'h0042, 5);
      write_entry(5, match_word(1'b1, 200, 100), position_word(200, 100));
      write_entry(17, match_word(1'b1, 800, 120), position_word(800, 120));
      write_entry(33, match_word(1'b1, 100, 400), position_word(500, 160));
      run("outlier", 40, 16'h0042, 5);

      // fewer than three matches: the identity at once
      write_entry(17, 32'd0, position_word(800, 120));
      run("two", 40, 16'h0042, 5);
      for (n = 0; n < 40; n = n + 1)
        write_entry(n, 32'd0, word1[n]);
      run("none", 40, 16'h0042, 5);

      // a larger tolerance and the scan enable holding the clock on
      fill_table(200, 40, 30, 0.95, 0.05, 20.0, -0.04, 1.03, -10.0, 3);
      scan_en = 1'b1;
      run("scan enable", 200, 16'h7777, 9);
      scan_en = 1'b0;

      // a reset in mid-run, then a run from the first cycle after it
      fill_table(30, 60, 40, 1.0, 0.0, 0.0, 0.0, 1.0, 0.0, 1);
      @(negedge clk);
      ransac_keypoints = 30;
      ransac_matches = matches_below(30);
      ransac_start = 1'b1;
      @(negedge clk);
      ransac_start = 1'b0;
      repeat (700) @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      if (rv_read0 || rv_read1 || ransac_done)
        fail("outputs active in reset");
      rst_n = 1'b1;
      run("after reset", 30, 16'h1357, 1);

    end
  endtask


  // the frames of the generated test cases, against their expected results
  logic [31:0] case_table [0:511];
  logic [31:0] case_frames [0:255];

  task automatic case_runs(input string name, input integer frames);
    integer frame;
    integer n;
    integer keypoints;
    begin
      $readmemh({"tests/cases/", name, "/frames.hex"}, case_frames);
      for (frame = 0; frame < frames; frame = frame + 1) begin
        $readmemh($sformatf("tests/cases/%s/table%0d.hex", name, frame), case_table);
        keypoints = case_frames[32*frame+9];
        for (n = 0; n < keypoints; n = n + 1)
          write_entry(n, case_table[2*n], case_table[2*n+1]);
        if (matches_below(keypoints) != case_frames[32*frame+10])
          fail($sformatf("%s %0d: table has %0d matches, the case %0d", name, frame,
                         matches_below(keypoints), case_frames[32*frame+10]));
        run($sformatf("%s %0d", name, frame), keypoints, case_frames[32*frame+7][15:0], case_frames[32*frame+6][7:0]);
        if (widen(result_a) != longint'($signed(case_frames[32*frame+11])) ||
            widen(result_b) != longint'($signed(case_frames[32*frame+12])) ||
            widen(result_c) != longint'($signed(case_frames[32*frame+13])) ||
            widen(result_d) != longint'($signed(case_frames[32*frame+14])) ||
            widen(result_e) != longint'($signed(case_frames[32*frame+15])) ||
            widen(result_f) != longint'($signed(case_frames[32*frame+16])) ||
            result_inliers != case_frames[32*frame+17])
          fail($sformatf("%s %0d: result differs from the case", name, frame));
      end
    end
  endtask

  initial begin
    integer n;
    for (n = 0; n < 256; n = n + 1) begin
      word0[n] = 32'd0;
      word1[n] = 32'd0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    // +cases runs the generated frames, from the project's root
    if ($test$plusargs("cases")) begin
      case_runs("draws", 4);
      case_runs("degenerate", 3);
      case_runs("short", 3);
      case_runs("workload", 1);
    end else begin
      directed_runs();
    end

    $display("ransac: %0d runs, longest %0d cycles, %0d reads outside a run, %0d datapath edges outside a run, %0d mismatches",
             runs, longest, reads_outside, gated_edges, errors);
    if (errors == 0 && reads_outside == 0 && gated_edges == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
