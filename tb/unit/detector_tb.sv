`timescale 1ns/1ps

module detector_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        datapath_enable = 1'b0;
  logic        vessel_column_valid = 1'b0;
  logic [23:0] vessel_column = '0;
  logic [2:0]  vessel_column_pairs = '0;
  logic [9:0]  vessel_column_x = '0;
  logic [8:0]  vessel_column_y = '0;
  logic        vessel_column_sof = 1'b0;
  logic        vessel_column_eof = 1'b0;
  logic        vessel_column_fault = 1'b0;
  logic        cfg_enable = 1'b1;
  logic        cfg_map_ready = 1'b1;
  logic [7:0]  cfg_vessel_threshold = 8'd64;
  logic        registration_busy = 1'b0;
  wire         frame_start;
  wire         frame_end;
  wire         frame_bad;
  wire         frame_overrun;
  wire  [8:0]  frame_keypoints;
  wire         kp_write;
  wire  [7:0]  kp_index;
  wire  [31:0] kp_word0;
  wire  [31:0] kp_word1;

  detector dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .vessel_column_valid(vessel_column_valid),
    .vessel_column(vessel_column),
    .vessel_column_pairs(vessel_column_pairs),
    .vessel_column_x(vessel_column_x),
    .vessel_column_y(vessel_column_y),
    .vessel_column_sof(vessel_column_sof),
    .vessel_column_eof(vessel_column_eof),
    .vessel_column_fault(vessel_column_fault),
    .cfg_enable(cfg_enable),
    .cfg_map_ready(cfg_map_ready),
    .cfg_vessel_threshold(cfg_vessel_threshold),
    .registration_busy(registration_busy),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_bad(frame_bad),
    .frame_overrun(frame_overrun),
    .frame_keypoints(frame_keypoints),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1)
  );

  always #6.25 clk = ~clk;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // images: vesselness and pixels, [y][x]
  logic [7:0] vmap [512][1024];
  logic [7:0] image [512][1024];

  function automatic logic [7:0] v_at(input int x, input int y);
    if (x < 0 || y < 0) return 8'($urandom);
    return vmap[y][x];
  endfunction

  function automatic logic [7:0] p_at(input int x, input int y);
    if (x < 0 || y < 0) return 8'($urandom);
    return image[y][x];
  endfunction

  // expected results
  logic [31:0] expected_word0 [$];
  logic [31:0] expected_word1 [$];
  logic [7:0]  expected_index [$];
  logic [11:0] expected_end [$];
  int          starts_expected = 0;
  int          starts_seen = 0;
  int          keypoints_seen = 0;
  int          ends_seen = 0;
  int          last_write_cycle = 0;
  int          last_eof_cycle = 0;

  // keypoints of a frame of the given lines by the specification's rules
  function automatic int reference(input int lines, input logic [7:0] threshold, input int limit_index);
    int count = 0;
    int last_row = (lines - 4 < 495) ? lines - 4 : 495;
    for (int ky = 16; ky <= last_row; ky++) begin
      for (int kx = 16; kx <= 1007; kx++) begin
        logic [7:0] c = vmap[ky][kx];
        if (c > threshold
            && c > vmap[ky - 1][kx - 1] && c > vmap[ky - 1][kx] && c > vmap[ky - 1][kx + 1] && c > vmap[ky][kx - 1]
            && c >= vmap[ky][kx + 1] && c >= vmap[ky + 1][kx - 1] && c >= vmap[ky + 1][kx] && c >= vmap[ky + 1][kx + 1]) begin
          if (count < 256 && count < limit_index) begin
            logic [31:0] word0;
            for (int k = 0; k <= 10; k++) begin
              word0[k] = image[ky][kx + k - 5] > image[ky - 1][kx + k - 5];
              word0[11 + k] = image[ky][kx + k - 5] > image[ky + 1][kx + k - 5];
            end
            for (int k = 0; k <= 9; k++) begin
              word0[22 + k] = image[ky][kx + k - 5] > image[ky][kx + k - 4];
            end
            expected_word0.push_back(word0);
            expected_word1.push_back({5'd0, c, 9'(ky), 10'(kx)});
            expected_index.push_back(8'(count));
          end
          count++;
        end
      end
    end
    return count;
  endfunction

  // one item of the stream, as the line buffers give it for pixel (x, y)
  task automatic item(input int x, input int y, input logic sof, input logic eof, input logic fault);
    @(negedge clk);
    vessel_column_valid = 1'b1;
    vessel_column_x = 10'(x);
    vessel_column_y = 9'(y);
    vessel_column_sof = sof;
    vessel_column_eof = eof;
    vessel_column_fault = fault;
    vessel_column = {v_at(x - 2, y - 4), v_at(x - 2, y - 3), v_at(x - 2, y - 2)};
    vessel_column_pairs = {p_at(x - 1, y - 3) > p_at(x, y - 3), p_at(x, y - 3) > p_at(x, y - 2), p_at(x, y - 3) > p_at(x, y - 4)};
    if (eof) last_eof_cycle = cycle;
  endtask

  task automatic idle(input int cycles, input logic fault);
    repeat (cycles) begin
      @(negedge clk);
      vessel_column_valid = 1'b0;
      vessel_column_sof = 1'b0;
      vessel_column_eof = 1'b0;
      vessel_column_fault = fault;
      vessel_column_x = 10'($urandom);
      vessel_column_y = 9'($urandom);
      vessel_column = 24'($urandom);
    end
    vessel_column_fault = 1'b0;
  endtask

  // image styles: 0 sparse peaks, 1 flat tops of two by two, 2 plateaus of 255
  task automatic make_images(input int lines, input int style);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < 1024; x++) begin
        image[y][x] = 8'($urandom);
        case (style)
          0: vmap[y][x] = ($urandom % 300 == 0) ? 8'(60 + $urandom % 196) : 8'($urandom % 50);
          1: vmap[y][x] = (((x / 2) * 7 + (y / 2) * 13) % 97 == 0) ? 8'd200 : 8'($urandom % 30);
          default: vmap[y][x] = (((x / 3) + (y / 2)) % 5 == 0) ? 8'd255 : 8'($urandom % 255);
        endcase
      end
    end
  endtask

  // a frame of the given lines; cut_at ends it early at that item with a fault
  // (or a new start of frame when cut_by_sof), busy_until holds registration_busy
  task automatic frame(input int lines, input int style, input int gap_percent, input int cut_at, input logic cut_by_sof,
                       input int busy_until_line, input logic busy_at_end, input logic accepted);
    int n = 0;
    int total;
    logic [7:0] threshold = cfg_vessel_threshold;
    make_images(lines, style);
    if (accepted) begin
      starts_expected++;
      if (busy_until_line > 0) begin
        total = reference(lines, threshold, 0);
        expected_end.push_back({1'b0, 1'b0, 1'b1, 9'd0});
      end else if (cut_at >= 0) begin
        void'(reference_until(lines, threshold, cut_at));
        expected_end.push_back({1'b0, 1'b1, 1'b0, 9'(expected_word0.size() - queued_before)});
      end else begin
        total = reference(lines, threshold, 1 << 30);
        expected_end.push_back({1'b0, 1'b0, busy_at_end, 9'(total > 256 ? 256 : total)});
      end
    end
    registration_busy = (busy_until_line > 0);
    datapath_enable = 1'b1;
    for (int y = 0; y < lines; y++) begin
      if (y == busy_until_line) registration_busy = 1'b0;
      for (int x = 0; x < 1024; x++) begin
        // after the last keypoint decision of the frame
        if (y == lines - 1 && x == 1015 && busy_at_end) registration_busy = 1'b1;
        if (n == cut_at) begin
          if (cut_by_sof) return;
          item(x, y, 1'b0, 1'b0, 1'b1);
          idle(40, 1'b0);
          registration_busy = 1'b0;
          return;
        end
        item(x, y, n == 0, y == lines - 1 && x == 1023, 1'b0);
        if (n == 100) cfg_vessel_threshold = 8'($urandom);
        if ($urandom % 100 < gap_percent) idle(1 + $urandom % 3, 1'b0);
        n++;
      end
    end
    idle(40, 1'b0);
    registration_busy = 1'b0;
    datapath_enable = 1'b0;
    idle(3, 1'b0);
  endtask

  int queued_before = 0;

  // reference for a frame cut at item cut_at; returns the keypoints written
  function automatic int reference_until(input int lines, input logic [7:0] threshold, input int cut_at);
    int earlier = expected_word0.size();
    int total = reference(lines, threshold, 1 << 30);
    queued_before = earlier;
    // drop the keypoints decided at or after the cut
    while (expected_word0.size() > earlier) begin
      logic [31:0] w1 = expected_word1[expected_word1.size() - 1];
      int kx = int'(w1[9:0]);
      int ky = int'(w1[18:10]);
      if ((ky + 3) * 1024 + kx + 5 < cut_at) break;
      void'(expected_word0.pop_back());
      void'(expected_word1.pop_back());
      void'(expected_index.pop_back());
    end
    return expected_word0.size() - earlier;
  endfunction

  // checks
  always @(negedge clk) begin
    if (rst_n) begin
      if (kp_write) begin
        keypoints_seen++;
        last_write_cycle = cycle;
        if (expected_word0.size() == 0) begin
          $error("cycle %0d: unexpected keypoint %0d %h %h", cycle, kp_index, kp_word0, kp_word1);
          errors++;
        end else begin
          logic [31:0] w0;
          logic [31:0] w1;
          logic [7:0] index;
          w0 = expected_word0.pop_front();
          w1 = expected_word1.pop_front();
          index = expected_index.pop_front();
          if (kp_index !== index || kp_word0 !== w0 || kp_word1 !== w1) begin
            $error("cycle %0d: keypoint %0d %h %h, expected %0d %h %h", cycle, kp_index, kp_word0, kp_word1, index, w0, w1);
            errors++;
          end
        end
      end
      if (frame_start) begin
        starts_seen++;
      end
      if (frame_end) begin
        ends_seen++;
        $display("cycle %0d: frame end, bad %b overrun %b K %0d", cycle, frame_bad, frame_overrun, frame_keypoints);
        if (expected_end.size() == 0) begin
          $error("cycle %0d: unexpected frame end", cycle);
          errors++;
        end else begin
          logic [11:0] e;
          e = expected_end.pop_front();
          if ({frame_bad, frame_overrun, frame_keypoints} !== {e[10], e[9], e[8:0]}) begin
            $error("cycle %0d: frame end bad %b overrun %b K %0d, expected %b %b %0d", cycle, frame_bad, frame_overrun,
                   frame_keypoints, e[10], e[9], e[8:0]);
            errors++;
          end
          if (expected_word0.size() != 0 && !frame_start) begin
            $error("cycle %0d: frame end before %0d keypoints", cycle, expected_word0.size());
            errors++;
          end
        end
        if (cycle - last_eof_cycle > 20 && !frame_bad) begin
          $error("cycle %0d: frame end %0d cycles after the last item", cycle, cycle - last_eof_cycle);
          errors++;
        end
      end
      if (frame_start && frame_end && !frame_bad) begin
        $error("cycle %0d: a good frame end meets a frame start", cycle);
        errors++;
      end
    end
  end

  initial begin
    #100ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(5, 1'b0);

    // full frames: sparse peaks with gaps, ties, plateaus (over 256 candidates)
    cfg_vessel_threshold = 8'd64;
    frame(48, 0, 30, -1, 1'b0, 0, 1'b0, 1'b1);
    cfg_vessel_threshold = 8'd61;
    frame(40, 1, 0, -1, 1'b0, 0, 1'b0, 1'b1);
    cfg_vessel_threshold = 8'd100;
    frame(64, 2, 10, -1, 1'b0, 0, 1'b0, 1'b1);

    // a frame that ends while registration runs, and one whose first keypoint
    // comes while registration runs
    cfg_vessel_threshold = 8'd64;
    frame(32, 0, 0, -1, 1'b0, 0, 1'b1, 1'b1);
    frame(40, 0, 0, -1, 1'b0, 30, 1'b0, 1'b1);

    // a frame ignored at its start
    cfg_enable = 1'b0;
    frame(30, 0, 0, -1, 1'b0, 0, 1'b0, 1'b0);
    cfg_enable = 1'b1;
    cfg_map_ready = 1'b0;
    frame(30, 0, 0, -1, 1'b0, 0, 1'b0, 1'b0);
    cfg_map_ready = 1'b1;

    // a frame cut by a fault, and one cut by a new start of frame
    frame(48, 0, 0, 30 * 1024 + 500, 1'b0, 0, 1'b0, 1'b1);
    frame(48, 0, 0, 25 * 1024 + 7, 1'b1, 0, 1'b0, 1'b1);
    frame(36, 0, 5, -1, 1'b0, 0, 1'b0, 1'b1);

    // frames of one item: a start with a fault, then again right away
    starts_expected += 2;
    expected_end.push_back({1'b0, 1'b1, 1'b0, 9'd0});
    expected_end.push_back({1'b0, 1'b1, 1'b0, 9'd0});
    item(0, 0, 1'b1, 1'b0, 1'b1);
    item(0, 0, 1'b1, 1'b1, 1'b1);
    idle(10, 1'b0);

    // a frame cut by a fault that comes without an item
    starts_expected++;
    expected_end.push_back({1'b0, 1'b1, 1'b0, 9'd0});
    item(0, 0, 1'b1, 1'b0, 1'b0);
    item(1, 0, 1'b0, 1'b0, 1'b0);
    idle(1, 1'b1);
    idle(10, 1'b0);

    frame(24, 1, 0, -1, 1'b0, 0, 1'b0, 1'b1);

    idle(20, 1'b0);
    if (expected_word0.size() != 0 || expected_end.size() != 0) begin
      $error("missing: %0d keypoints, %0d frame ends", expected_word0.size(), expected_end.size());
      errors++;
    end
    if (starts_seen != starts_expected) begin
      $error("%0d frame starts, expected %0d", starts_seen, starts_expected);
      errors++;
    end
    $display("%0d keypoints, %0d frame starts, %0d frame ends, %0d errors", keypoints_seen, starts_seen, ends_seen, errors);
    if (errors == 0 && keypoints_seen > 500) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
