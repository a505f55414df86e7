`timescale 1ns/1ps

module frontend_tb;

  logic        clk = 1'b0;
  logic        pix_clk = 1'b0;
  logic        rst_pin = 1'b0;
  logic        pix_rst_pin = 1'b0;
  logic        pix_valid = 1'b0;
  logic        pix_sof = 1'b0;
  logic        pix_eol = 1'b0;
  logic        pix_eof = 1'b0;
  logic [7:0]  pix_data = '0;
  logic        scan_en = 1'b0;
  logic        cfg_enable = 1'b1;
  logic        cfg_map_ready = 1'b1;
  logic [7:0]  cfg_vessel_threshold = 8'd20;
  logic        registration_busy = 1'b0;

  wire         rst_n;
  wire         pix_rst_n;
  wire         pixel_valid;
  wire         pixel_sof;
  wire         pixel_eol;
  wire         pixel_eof;
  wire  [7:0]  pixel_data;
  wire         pixel_link_down;
  wire  [15:0] pixel_drops_gray;
  wire         datapath_enable;
  wire         column_valid;
  wire  [39:0] column_pixels;
  wire  [3:0]  column_tag;
  wire         vessel_valid;
  wire  [7:0]  vessel;
  wire  [2:0]  vessel_pairs;
  wire  [3:0]  vessel_tag;
  wire         vessel_column_valid;
  wire  [23:0] vessel_column;
  wire  [2:0]  vessel_column_pairs;
  wire  [9:0]  vessel_column_x;
  wire  [8:0]  vessel_column_y;
  wire         vessel_column_sof;
  wire         vessel_column_eof;
  wire         vessel_column_fault;
  wire         frame_start;
  wire         frame_end;
  wire         frame_bad;
  wire         frame_overrun;
  wire  [8:0]  frame_keypoints;
  wire         kp_write;
  wire  [7:0]  kp_index;
  wire  [31:0] kp_word0;
  wire  [31:0] kp_word1;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_pin),
    .test_mode(1'b0),
    .rst_n_out(rst_n)
  );

  reset_sync u_pixel_reset (
    .clk(pix_clk),
    .rst_n_in(pix_rst_pin),
    .test_mode(1'b0),
    .rst_n_out(pix_rst_n)
  );

  pixel_fifo u_pixel_fifo (
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel_sof(pixel_sof),
    .pixel_eol(pixel_eol),
    .pixel_eof(pixel_eof),
    .pixel_data(pixel_data),
    .pixel_link_down(pixel_link_down),
    .pixel_drops_gray(pixel_drops_gray)
  );

  line_buffers u_line_buffers (
    .clk(clk),
    .rst_n(rst_n),
    .pixel_valid(pixel_valid),
    .pixel_sof(pixel_sof),
    .pixel_eol(pixel_eol),
    .pixel_eof(pixel_eof),
    .pixel_data(pixel_data),
    .pixel_link_down(pixel_link_down),
    .datapath_enable(datapath_enable),
    .column_valid(column_valid),
    .column_pixels(column_pixels),
    .column_tag(column_tag),
    .vessel_valid(vessel_valid),
    .vessel(vessel),
    .vessel_pairs(vessel_pairs),
    .vessel_tag(vessel_tag),
    .vessel_column_valid(vessel_column_valid),
    .vessel_column(vessel_column),
    .vessel_column_pairs(vessel_column_pairs),
    .vessel_column_x(vessel_column_x),
    .vessel_column_y(vessel_column_y),
    .vessel_column_sof(vessel_column_sof),
    .vessel_column_eof(vessel_column_eof),
    .vessel_column_fault(vessel_column_fault)
  );

  hessian u_hessian (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .datapath_enable(datapath_enable),
    .column_valid(column_valid),
    .column_pixels(column_pixels),
    .column_tag(column_tag),
    .vessel_valid(vessel_valid),
    .vessel(vessel),
    .vessel_pairs(vessel_pairs),
    .vessel_tag(vessel_tag)
  );

  detector u_detector (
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
  initial begin
    #4.4;
    forever #12.5 pix_clk = ~pix_clk;
  end

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  logic [7:0] image [512][1024];
  int         v [512][1024];

  // reference, written from the specification
  function automatic int vesselness(input int x, input int y);
    int weight [5] = '{1, 4, 6, 4, 1};
    int dxx = 0;
    int dyy = 0;
    int dxy = 0;
    int det;
    int tr;
    int r;
    for (int j = -2; j <= 2; j++) begin
      dxx += weight[j + 2] * (int'(image[y + j][x - 2]) - 2 * int'(image[y + j][x]) + int'(image[y + j][x + 2]));
    end
    for (int i = -2; i <= 2; i++) begin
      dyy += weight[i + 2] * (int'(image[y - 2][x + i]) - 2 * int'(image[y][x + i]) + int'(image[y + 2][x + i]));
    end
    for (int i = -2; i <= 2; i++) begin
      for (int j = -2; j <= 2; j++) begin
        if (i != 0 && j != 0) begin
          dxy += ((i > 0) == (j > 0) ? 1 : -1) * int'(image[y + j][x + i]);
        end
      end
    end
    dxy *= 2;
    det = dxx * dyy - dxy * dxy;
    tr = dxx + dyy;
    r = det - (tr * tr) / 16;
    if (tr <= 0 || r <= 0) return 0;
    return (r / 1024 > 255) ? 255 : r / 1024;
  endfunction

  logic [31:0] expected_word0 [$];
  logic [31:0] expected_word1 [$];
  logic [11:0] expected_end [$];
  int          keypoints_seen = 0;
  int          starts_seen = 0;
  int          starts_expected = 0;

  function automatic int reference(input int lines, input logic [7:0] threshold);
    int count = 0;
    int last_row = (lines - 4 < 495) ? lines - 4 : 495;
    for (int y = 2; y <= lines - 3; y++) begin
      for (int x = 2; x <= 1021; x++) begin
        v[y][x] = vesselness(x, y);
      end
    end
    for (int ky = 16; ky <= last_row; ky++) begin
      for (int kx = 16; kx <= 1007; kx++) begin
        int c = v[ky][kx];
        if (c > int'(threshold)
            && c > v[ky - 1][kx - 1] && c > v[ky - 1][kx] && c > v[ky - 1][kx + 1] && c > v[ky][kx - 1]
            && c >= v[ky][kx + 1] && c >= v[ky + 1][kx - 1] && c >= v[ky + 1][kx] && c >= v[ky + 1][kx + 1]) begin
          if (count < 256) begin
            logic [31:0] word0;
            for (int k = 0; k <= 10; k++) begin
              word0[k] = image[ky][kx + k - 5] > image[ky - 1][kx + k - 5];
              word0[11 + k] = image[ky][kx + k - 5] > image[ky + 1][kx + k - 5];
            end
            for (int k = 0; k <= 9; k++) begin
              word0[22 + k] = image[ky][kx + k - 5] > image[ky][kx + k - 4];
            end
            expected_word0.push_back(word0);
            expected_word1.push_back({5'd0, 8'(c), 9'(ky), 10'(kx)});
          end
          count++;
        end
      end
    end
    return count;
  endfunction

  // bright fundus with dark spots of several sizes and depths, or noise
  task automatic make_image(input int lines, input int style);
    for (int y = 0; y < lines; y++) begin
      for (int x = 0; x < 1024; x++) begin
        image[y][x] = (style == 1) ? 8'($urandom) : 8'(170 + $urandom % 7);
      end
    end
    if (style == 0) begin
      for (int s = 0; s < 120; s++) begin
        int cx = 8 + $urandom % 1008;
        int cy = 4 + $urandom % (lines - 8);
        int depth = 10 + $urandom % 150;
        int radius = 1 + $urandom % 3;
        for (int dy = -4; dy <= 4; dy++) begin
          for (int dx = -4; dx <= 4; dx++) begin
            int d = dx * dx + dy * dy;
            int fall = depth * radius * radius / (radius * radius + d);
            int value = int'(image[cy + dy][cx + dx]) - fall;
            image[cy + dy][cx + dx] = 8'(value < 0 ? 0 : value);
          end
        end
      end
    end
  endtask

  // pixels of a frame, bad_line sent with bad_length pixels
  task automatic send_frame(input int lines, input int bad_line, input int bad_length, input int gap_percent);
    for (int y = 0; y < lines; y++) begin
      int length;
      length = (y == bad_line) ? bad_length : 1024;
      for (int x = 0; x < length; x++) begin
        @(negedge pix_clk);
        pix_valid = 1'b1;
        pix_sof = (x == 0 && y == 0);
        pix_eol = (x == length - 1);
        pix_eof = (x == length - 1 && y == lines - 1);
        pix_data = image[y][x % 1024];
        if ($urandom % 100 < gap_percent) begin
          @(negedge pix_clk);
          pix_valid = 1'b0;
        end
      end
    end
    @(negedge pix_clk);
    pix_valid = 1'b0;
  endtask

  task automatic frame(input int lines, input int style, input logic [7:0] threshold, input int bad_line,
                       input int gap_percent);
    int total;
    make_image(lines, style);
    cfg_vessel_threshold = threshold;
    starts_expected++;
    if (bad_line >= 0) begin
      // its count is of the keypoints written before the bad line, and is not compared
      expected_end.push_back({1'b1, 1'b1, 1'b0, 9'd0});
      send_frame(lines, bad_line, 1000, gap_percent);
    end else begin
      total = reference(lines, threshold);
      $display("frame of %0d lines: %0d keypoints by the reference", lines, total);
      expected_end.push_back({1'b0, 1'b0, 1'b0, 9'(total > 256 ? 256 : total)});
      send_frame(lines, -1, 0, gap_percent);
    end
  endtask

  // checks
  int eof_out_cycle = -1;
  int writes_in_frame = 0;
  int worst_drain = 0;
  int bad_frame_writes = 0;
  logic bad_frame_running = 1'b0;

  always @(negedge clk) begin
    if (!rst_n) begin
      writes_in_frame = 0;
    end else begin
      if (pixel_valid && pixel_eof) eof_out_cycle = cycle;
      if (frame_start) starts_seen++;
      if (kp_write) begin
        keypoints_seen++;
        writes_in_frame++;
        if (expected_word0.size() == 0 || bad_frame_running) begin
          bad_frame_writes++;
        end else begin
          logic [31:0] w0;
          logic [31:0] w1;
          w0 = expected_word0.pop_front();
          w1 = expected_word1.pop_front();
          if (kp_word0 !== w0 || kp_word1 !== w1) begin
            $error("cycle %0d: keypoint %0d %h %h, expected %h %h", cycle, kp_index, kp_word0, kp_word1, w0, w1);
            errors++;
          end
        end
      end
      if (frame_end) begin
        logic [11:0] e;
        $display("cycle %0d: frame end, bad %b overrun %b K %0d, %0d cycles after the last pixel left the FIFO", cycle,
                 frame_bad, frame_overrun, frame_keypoints, cycle - eof_out_cycle);
        if (!frame_bad && cycle - eof_out_cycle > worst_drain) worst_drain = cycle - eof_out_cycle;
        if (!frame_bad && cycle - eof_out_cycle > 64) begin
          $error("frame end more than 64 cycles after the last pixel");
          errors++;
        end
        if (expected_end.size() == 0) begin
          $error("cycle %0d: unexpected frame end", cycle);
          errors++;
        end else begin
          e = expected_end.pop_front();
          if ({frame_bad, frame_overrun} !== e[10:9] || (!e[11] && frame_keypoints !== e[8:0])) begin
            $error("frame end bad %b overrun %b K %0d, expected %b %b %0d", frame_bad, frame_overrun, frame_keypoints,
                   e[10], e[9], e[8:0]);
            errors++;
          end
          if (!frame_bad && writes_in_frame != int'(frame_keypoints)) begin
            $error("frame end after %0d keypoint writes, K %0d", writes_in_frame, frame_keypoints);
            errors++;
          end
        end
        writes_in_frame = 0;
      end
    end
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    repeat (4) @(posedge clk);
    rst_pin = 1'b1;
    pix_rst_pin = 1'b1;
    #1us;

    // dark spots; noise with far more than 256 candidates, back to back
    frame(48, 0, 8'd20, -1, 10);
    frame(40, 1, 8'd200, -1, 0);
    #2us;

    // a frame with a short line, then a good one
    bad_frame_running = 1'b1;
    frame(30, 0, 8'd20, 22, 0);
    #1us;
    bad_frame_running = 1'b0;
    frame(36, 0, 8'd40, -1, 30);
    #2us;

    // a pixel reset in mid-frame makes the frame bad; the next frame starts on
    // the 8th pix_clk edge after the reset pin rises
    starts_expected++;
    expected_end.push_back({1'b1, 1'b1, 1'b0, 9'd0});
    make_image(40, 0);
    fork
      send_frame(40, -1, 0, 0);
      begin
        #(20 * 1024 * 25ns);
        @(posedge pix_clk);
        #3ns;
        pix_rst_pin = 1'b0;
        #4ns;
        pix_rst_pin = 1'b1;
      end
    join
    make_image(44, 0);
    cfg_vessel_threshold = 8'd30;
    starts_expected++;
    begin
      int total;
      total = reference(44, 8'd30);
      expected_end.push_back({1'b0, 1'b0, 1'b0, 9'(total > 256 ? 256 : total)});
    end
    @(posedge pix_clk);
    #3ns;
    pix_rst_pin = 1'b0;
    #4ns;
    pix_rst_pin = 1'b1;
    // the frame's first pixel is presented for rising edge 8
    repeat (7) @(posedge pix_clk);
    send_frame(44, -1, 0, 0);
    #2us;

    // a core reset in mid-frame abandons the frame; the next one is whole
    make_image(40, 0);
    starts_expected++;
    fork
      send_frame(40, -1, 0, 0);
      begin
        #(20 * 1024 * 25ns);
        @(posedge clk);
        #2ns;
        rst_pin = 1'b0;
        #3ns;
        rst_pin = 1'b1;
      end
    join
    #2us;
    frame(40, 0, 8'd25, -1, 0);
    #2us;

    if (expected_word0.size() != 0 || expected_end.size() != 0) begin
      $error("missing: %0d keypoints, %0d frame ends", expected_word0.size(), expected_end.size());
      errors++;
    end
    if (starts_seen != starts_expected) begin
      $error("%0d frame starts, expected %0d", starts_seen, starts_expected);
      errors++;
    end
    $display("%0d keypoints, longest drain %0d cycles, %0d errors", keypoints_seen, worst_drain, errors);
    if (errors == 0 && keypoints_seen > 300) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
