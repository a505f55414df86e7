`timescale 1ns/1ps

`ifndef LANES
`define LANES 12
`endif

module matcher_tb;

  localparam LANES = `LANES;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.25 clk = ~clk;

  // keypoint table clients
  reg         kp_write = 1'b0;
  reg  [7:0]  kp_index = 8'd0;
  reg  [31:0] kp_word0 = 32'd0;
  reg  [31:0] kp_word1 = 32'd0;
  reg         bus_kt_read = 1'b0;
  reg  [7:0]  bus_kt_index = 8'd0;
  wire        bus_kt_grant;
  wire [31:0] kt_port0_word0;
  wire [31:0] kt_port0_word1;
  wire [31:0] kt_port1_word0;
  wire [31:0] kt_port1_word1;

  // reference map bus port
  reg         bus_rm_enable = 1'b0;
  reg         bus_rm_write = 1'b0;
  reg  [8:0]  bus_rm_index = 9'd0;
  reg         bus_rm_word = 1'b0;
  reg  [31:0] bus_rm_write_data = 32'd0;
  wire [31:0] bus_rm_read_data;

  // matcher
  reg          match_start = 1'b0;
  reg  [8:0]   match_keypoints = 9'd0;
  reg  [9:0]   match_window_x = 10'd0;
  reg  [8:0]   match_window_y = 9'd0;
  reg  [5:0]   match_max_distance = 6'd0;
  wire         match_done;
  wire [255:0] matched_map;
  wire [8:0]   match_total;
  wire         mq_read;
  wire [7:0]   mq_index;
  wire         mw_write;
  wire [7:0]   mw_index;
  wire [31:0]  mw_word0;
  wire         rm_read;
  wire [8:0]   rm_index;
  wire [31:0]  rm_word0;
  wire [31:0]  rm_word1;

  keypoint_table u_table (
    .clk(clk),
    .rst_n(rst_n),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1),
    .mw_write(mw_write),
    .mw_index(mw_index),
    .mw_word0(mw_word0),
    .mq_read(mq_read),
    .mq_index(mq_index),
    .rv_read0(1'b0),
    .rv_index0(8'd0),
    .rv_read1(1'b0),
    .rv_index1(8'd0),
    .bus_kt_read(bus_kt_read),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1)
  );

  reference_map u_map (
    .clk(clk),
    .rst_n(rst_n),
    .rm_read(rm_read),
    .rm_index(rm_index),
    .rm_word0(rm_word0),
    .rm_word1(rm_word1),
    .bus_rm_enable(bus_rm_enable),
    .bus_rm_write(bus_rm_write),
    .bus_rm_index(bus_rm_index),
    .bus_rm_word(bus_rm_word),
    .bus_rm_write_data(bus_rm_write_data),
    .bus_rm_read_data(bus_rm_read_data)
  );

  matcher #(.LANES(LANES)) u_matcher (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .match_start(match_start),
    .match_keypoints(match_keypoints),
    .match_window_x(match_window_x),
    .match_window_y(match_window_y),
    .match_max_distance(match_max_distance),
    .match_done(match_done),
    .matched_map(matched_map),
    .match_total(match_total),
    .mq_read(mq_read),
    .mq_index(mq_index),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1),
    .mw_write(mw_write),
    .mw_index(mw_index),
    .mw_word0(mw_word0),
    .rm_read(rm_read),
    .rm_index(rm_index),
    .rm_word0(rm_word0),
    .rm_word1(rm_word1)
  );

  // stimulus and expected results
  reg [31:0] map_word0 [0:511];
  reg [31:0] map_word1 [0:511];
  reg [31:0] key_word0 [0:255];
  reg [31:0] key_word1 [0:255];
  reg [31:0] expected_word [0:255];
  integer    expected_total;

  integer errors = 0;
  integer dump = 0;
  integer seed = 1;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  function automatic integer ones(input [31:0] value);
    integer count;
    count = 0;
    for (int i = 0; i < 32; i++)
      count = count + value[i];
    return count;
  endfunction

  function automatic integer span(input integer a, input integer b);
    return (a > b) ? a - b : b - a;
  endfunction

  // nearest candidate, first on a tie
  task automatic compute_expected(input integer keypoints, input integer window_x,
                                  input integer window_y, input integer max_distance);
    expected_total = 0;
    for (int n = 0; n < keypoints; n++) begin
      integer best;
      integer best_entry;
      best = 99;
      best_entry = -1;
      for (int m = 0; m < 512; m++) begin
        integer distance;
        if (!map_word1[m][31])
          continue;
        if (span(map_word1[m][9:0], key_word1[n][9:0]) > window_x)
          continue;
        if (span(map_word1[m][18:10], key_word1[n][18:10]) > window_y)
          continue;
        distance = ones(map_word0[m] ^ key_word0[n]);
        if (distance < best) begin
          best = distance;
          best_entry = m;
        end
      end
      if (best_entry >= 0 && best <= max_distance) begin
        expected_word[n] = {1'b1, best[5:0], 6'd0, map_word1[best_entry][18:0]};
        expected_total = expected_total + 1;
      end else begin
        expected_word[n] = 32'd0;
      end
    end
  endtask

  // map and table access, driven between rising edges
  task automatic write_map(input integer entry, input integer word, input [31:0] data);
    @(negedge clk);
    bus_rm_enable = 1'b1;
    bus_rm_write = 1'b1;
    bus_rm_index = entry[8:0];
    bus_rm_word = word[0];
    bus_rm_write_data = data;
    @(negedge clk);
    bus_rm_enable = 1'b0;
    bus_rm_write = 1'b0;
  endtask

  task automatic check_map_read(input integer entry, input integer word);
    reg [31:0] expected;
    expected = word ? map_word1[entry] : map_word0[entry];
    @(negedge clk);
    bus_rm_enable = 1'b1;
    bus_rm_write = 1'b0;
    bus_rm_index = entry[8:0];
    bus_rm_word = word[0];
    @(negedge clk);
    bus_rm_enable = 1'b0;
    @(negedge clk);
    if (bus_rm_read_data !== expected)
      fail($sformatf("map read %0d.%0d gave %h, expected %h", entry, word, bus_rm_read_data, expected));
  endtask

  // back-to-back reads of both words
  task automatic check_map_pair(input integer entry);
    @(negedge clk);
    bus_rm_enable = 1'b1;
    bus_rm_write = 1'b0;
    bus_rm_index = entry[8:0];
    bus_rm_word = 1'b0;
    @(negedge clk);
    bus_rm_word = 1'b1;
    @(negedge clk);
    bus_rm_enable = 1'b0;
    if (bus_rm_read_data !== map_word0[entry])
      fail($sformatf("paired map read %0d.0 gave %h", entry, bus_rm_read_data));
    @(negedge clk);
    if (bus_rm_read_data !== map_word1[entry])
      fail($sformatf("paired map read %0d.1 gave %h", entry, bus_rm_read_data));
  endtask

  task automatic write_keypoint(input integer index);
    @(negedge clk);
    kp_write = 1'b1;
    kp_index = index[7:0];
    kp_word0 = key_word0[index];
    kp_word1 = key_word1[index];
    @(negedge clk);
    kp_write = 1'b0;
  endtask

  task automatic read_keypoint(input integer index, output reg [31:0] word0, output reg [31:0] word1);
    @(negedge clk);
    bus_kt_read = 1'b1;
    bus_kt_index = index[7:0];
    while (!bus_kt_grant)
      @(negedge clk);
    @(negedge clk);
    bus_kt_read = 1'b0;
    @(negedge clk);
    word0 = kt_port0_word0;
    word1 = kt_port0_word1;
  endtask

  // scenario
  task automatic build_map(input integer style);
    integer span_x;
    integer span_y;
    span_x = (style == 1) ? 1024 : 200;
    span_y = (style == 1) ? 512 : 100;
    for (int m = 0; m < 512; m++) begin
      reg [9:0] x;
      reg [8:0] y;
      x = $urandom(seed) % span_x;
      y = $urandom(seed) % span_y;
      seed = seed + 1;
      if (style == 1 && m % 7 == 0)
        x = (m % 2) ? 10'd1023 : 10'd0;
      if (style == 1 && m % 11 == 0)
        y = (m % 2) ? 9'd511 : 9'd0;
      map_word0[m] = $urandom(seed);
      seed = seed + 1;
      map_word1[m] = {($urandom(seed) % 10) != 0, 12'($urandom(seed + 7)), y, x};
      seed = seed + 1;
    end
    // equal descriptors at several entries, so ties cross the lanes' wrap
    if (style == 2) begin
      for (int m = 0; m < 16; m++) begin
        for (int copy = 0; copy < 3; copy++) begin
          integer target;
          target = 16 + $urandom(seed) % 496;
          seed = seed + 1;
          map_word0[target] = map_word0[m];
          map_word1[target] = map_word1[m] + 32'(1 + copy);
        end
      end
      map_word0[511] = map_word0[5];
      map_word1[511] = map_word1[5] + 32'h0000_0404;
    end
    for (int copy = 0; copy < 64; copy++) begin
      integer source;
      integer target;
      source = $urandom(seed) % 512;
      target = $urandom(seed + 3) % 512;
      seed = seed + 5;
      map_word0[target] = map_word0[source];
      if (copy % 2 == 0)
        map_word1[target][18:0] = map_word1[source][18:0] + 19'($urandom(seed) % 3);
    end
  endtask

  task automatic build_keypoints(input integer style);
    for (int n = 0; n < 256; n++) begin
      integer source;
      reg [31:0] descriptor;
      integer flips;
      source = $urandom(seed) % ((style == 2) ? 16 : 512);
      seed = seed + 1;
      descriptor = map_word0[source];
      flips = $urandom(seed) % 14;
      seed = seed + 1;
      for (int f = 0; f < flips; f++) begin
        descriptor[$urandom(seed) % 32] ^= 1'b1;
        seed = seed + 1;
      end
      key_word0[n] = descriptor;
      key_word1[n] = {5'd0, 8'($urandom(seed)), map_word1[source][18:0]};
      seed = seed + 1;
      if (style == 1 && n % 5 == 0)
        key_word1[n][9:0] = (n % 2) ? 10'd1023 : 10'd0;
      if ($urandom(seed) % 3 == 0) begin
        key_word1[n][9:0] = key_word1[n][9:0] + 10'($urandom(seed + 1) % 16) - 10'd8;
        key_word1[n][18:10] = key_word1[n][18:10] + 9'($urandom(seed + 2) % 16) - 9'd8;
      end
      seed = seed + 3;
    end
  endtask

  // port monitors
  integer writes_seen;
  integer queries_seen;
  reg [255:0] written;

  always @(posedge clk) begin
    if (rst_n && mw_write) begin
      writes_seen <= writes_seen + 1;
      if (written[mw_index])
        fail($sformatf("entry %0d written back twice", mw_index));
      written[mw_index] <= 1'b1;
    end
    if (rst_n && mq_read)
      queries_seen <= queries_seen + 1;
  end

  task automatic dump_case(input integer keypoints, input integer window_x, input integer window_y,
                           input integer max_distance);
    if (dump == 0)
      return;
    $display("CASE %0d %0d %0d %0d", keypoints, window_x, window_y, max_distance);
    for (int m = 0; m < 512; m++)
      $display("MAP %0d %h %h", m, map_word0[m], map_word1[m]);
    for (int n = 0; n < keypoints; n++)
      $display("KEY %0d %h %h", n, key_word0[n], key_word1[n]);
  endtask

  // control outputs are known once reset has acted
  always @(posedge clk) begin
    if (rst_n && $isunknown({match_done, match_total, matched_map, mq_read, mq_index, mw_write, mw_index,
                             rm_read, rm_index, bus_kt_grant}))
      fail("unknown control output");
  end

  // the lane clock runs only from match_start to match_done
  reg matching = 1'b0;
  reg done_seen = 1'b0;

  always @(posedge clk) begin
    done_seen <= match_done;
    if (match_start)
      matching <= 1'b1;
    else if (done_seen)
      matching <= 1'b0;
  end

  always @(posedge u_matcher.lane_clk) begin
    if (rst_n && !matching && !match_start)
      fail("lane clock runs outside matching");
  end

  task automatic run_match(input integer keypoints, input integer window_x, input integer window_y,
                           input integer max_distance, input integer abort_after);
    integer cycles;
    integer limit;
    reg [31:0] word0;
    reg [31:0] word1;

    for (int n = 0; n < 256; n++)
      write_keypoint(n);
    compute_expected(keypoints, window_x, window_y, max_distance);
    dump_case(keypoints, window_x, window_y, max_distance);

    @(negedge clk);
    match_keypoints = keypoints[8:0];
    match_window_x = window_x[9:0];
    match_window_y = window_y[8:0];
    match_max_distance = max_distance[5:0];
    writes_seen = 0;
    queries_seen = 0;
    written = 256'd0;
    match_start = 1'b1;
    @(negedge clk);
    match_start = 1'b0;
    cycles = 1;
    // map reads on the bus port while the matcher streams
    if (keypoints >= 64 && abort_after == 0) begin
      fork
        for (int read = 0; read < 20; read++) begin
          repeat (90) @(negedge clk);
          check_map_read((read * 53) % 512, read % 2);
          check_map_pair((read * 31) % 512);
        end
      join_none
    end
    limit = ((keypoints + LANES - 1) / LANES) * 512 + 2 * LANES;
    while (!match_done && cycles < limit + 100) begin
      @(negedge clk);
      cycles = cycles + 1;
      if (abort_after > 0 && cycles == abort_after) begin
        rst_n = 1'b0;
        @(negedge clk);
        rst_n = 1'b1;
        @(negedge clk);
        $display("ABORTED core reset after %0d matching cycles", abort_after);
        return;
      end
    end
    if (!match_done)
      fail($sformatf("K=%0d: no match_done after %0d cycles", keypoints, cycles));
    if (cycles > limit)
      fail($sformatf("K=%0d: matching took %0d cycles, limit %0d", keypoints, cycles, limit));
    $display("K=%0d LANES=%0d matching cycles %0d (passes x 512 = %0d)", keypoints, LANES, cycles,
             ((keypoints + LANES - 1) / LANES) * 512);
    @(negedge clk);
    if (match_done)
      fail("match_done longer than one cycle");

    if (match_total !== expected_total[8:0])
      fail($sformatf("K=%0d: match_total %0d, expected %0d", keypoints, match_total, expected_total));
    if (writes_seen != keypoints || queries_seen != keypoints)
      fail($sformatf("K=%0d: %0d write-backs and %0d query reads", keypoints, writes_seen, queries_seen));
    for (int n = 0; n < 256; n++) begin
      reg expected_bit;
      expected_bit = (n < keypoints) ? expected_word[n][31] : 1'b0;
      if (matched_map[n] !== expected_bit)
        fail($sformatf("K=%0d: matched_map[%0d] = %b", keypoints, n, matched_map[n]));
    end
    for (int n = 0; n < 256; n++) begin
      read_keypoint(n, word0, word1);
      if (dump != 0 && n < keypoints)
        $display("RES %0d %h", n, word0);
      if (n < keypoints && word0 !== expected_word[n])
        fail($sformatf("K=%0d: entry %0d word 0 %h, expected %h", keypoints, n, word0, expected_word[n]));
      if (n >= keypoints && word0 !== key_word0[n])
        fail($sformatf("K=%0d: entry %0d beyond K was changed to %h", keypoints, n, word0));
      if (word1 !== key_word1[n])
        fail($sformatf("K=%0d: entry %0d word 1 changed to %h", keypoints, n, word1));
    end
  endtask

  task automatic match_case(input integer style, input integer keypoints, input integer window_x,
                            input integer window_y, input integer max_distance);
    build_map(style);
    for (int m = 0; m < 512; m++) begin
      write_map(m, 0, map_word0[m]);
      write_map(m, 1, map_word1[m]);
    end
    for (int m = 0; m < 512; m += 37) begin
      check_map_read(m, 0);
      check_map_read(m, 1);
      check_map_pair(m + 1);
    end
    build_keypoints(style);
    run_match(keypoints, window_x, window_y, max_distance, 0);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("dump=%d", dump))
      dump = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    match_case(0, 1, 24, 16, 10);
    match_case(0, LANES, 24, 16, 10);
    match_case(0, LANES + 1, 30, 20, 12);
    match_case(0, 256, 24, 16, 10);
    match_case(1, 256, 40, 30, 9);
    match_case(1, 2 * LANES - 1, 1023, 511, 63);
    match_case(0, 0, 24, 16, 10);
    match_case(0, 100, 0, 0, 32);
    match_case(2, 256, 20, 20, 16);
    match_case(2, 3 * LANES, 0, 0, 40);

    // core reset in mid-matching, then the same frame again
    build_keypoints(0);
    run_match(256, 24, 16, 10, 3000);
    run_match(256, 24, 16, 10, 0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #10ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
