`timescale 1ns/1ps

`ifndef LANES
`define LANES 12
`endif

module genoa_lre_tb;

  localparam integer LANE_COUNT = `LANES;
  localparam integer LINE_PIXELS = 1024;
  localparam integer MAX_LINES = 512;
  localparam integer MAX_FRAMES = 16;
  localparam integer MAX_RECORDS = 16;
  localparam integer QUEUE_SIZE = 64;
  localparam longint POST_MATCH_LIMIT = 10000;
  localparam integer ERROR_LIMIT = 30;
  localparam integer RACE_LEAD_PIXELS = 96;
  localparam integer RACE_READS = 24;

  // bus registers
  localparam [15:0] REG_ID = 16'h0000;
  localparam [15:0] REG_IRQ_STATUS = 16'h0004;
  localparam [15:0] REG_IRQ_ENABLE = 16'h0008;
  localparam [15:0] REG_PIXEL_DROPS = 16'h000C;
  localparam [15:0] REG_BUS_STATUS = 16'h0010;

  // core registers
  localparam [15:0] REG_CONTROL = 16'h0040;
  localparam [15:0] REG_STATUS = 16'h0044;
  localparam [15:0] REG_VESSEL_THRESHOLD = 16'h0048;
  localparam [15:0] REG_MATCH_WINDOW = 16'h004C;
  localparam [15:0] REG_MATCH_DISTANCE = 16'h0050;
  localparam [15:0] REG_INLIER_TOLERANCE = 16'h0054;
  localparam [15:0] REG_RANSAC_SEED = 16'h0058;
  localparam [15:0] REG_FRAME_COUNT = 16'h005C;
  localparam [15:0] REG_SKIP_COUNT = 16'h0060;
  localparam [15:0] REG_LAST_FRAME = 16'h0064;
  localparam [15:0] REG_RESULT_DROPS = 16'h0068;
  localparam [15:0] REG_LAST_A = 16'h0070;
  localparam [15:0] REG_LAST_INLIERS = 16'h0088;
  localparam [15:0] MAP_BASE = 16'h1000;
  localparam [15:0] TABLE_BASE = 16'h2000;

  localparam [31:0] BLOCK_ID = 32'h4C524531;
  localparam [31:0] ALL_BITS = 32'hFFFFFFFF;

  localparam [1:0] TRANS_IDLE = 2'b00;
  localparam [1:0] TRANS_NONSEQ = 2'b10;

  // frame outcomes
  localparam integer REGISTERED = 0;
  localparam integer BAD = 1;
  localparam integer OVERRUN = 2;
  localparam integer IGNORED = 3;
  localparam integer ABANDONED = 4;
  localparam integer DROPPED = 5;

  // ports
  reg clk;
  reg rst_n;
  reg pix_clk;
  reg pix_rst_n;
  reg pix_valid;
  reg pix_sof;
  reg pix_eol;
  reg pix_eof;
  reg [7:0] pix_data;
  reg hclk;
  reg hresetn;
  reg hsel;
  reg [15:0] haddr;
  reg [1:0] htrans;
  reg hwrite;
  reg [2:0] hsize;
  reg [2:0] hburst;
  reg [3:0] hprot;
  reg hmastlock;
  wire hready;
  reg [31:0] hwdata;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire irq;
  wire xf_valid;
  reg xf_ready;
  wire [23:0] xf_a;
  wire [23:0] xf_b;
  wire [23:0] xf_c;
  wire [23:0] xf_d;
  wire [23:0] xf_e;
  wire [23:0] xf_f;
  wire [8:0] xf_inliers;
  reg scan_en;
  reg test_mode;
  reg [7:0] scan_in;
  wire [7:0] scan_out;

  // single slave, so the bus ready is the slave's own
  assign hready = hreadyout;

  genoa_lre dut (
    .clk(clk),
    .rst_n(rst_n),
    .pix_clk(pix_clk),
    .pix_rst_n(pix_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hburst(hburst),
    .hprot(hprot),
    .hmastlock(hmastlock),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .irq(irq),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_a(xf_a),
    .xf_b(xf_b),
    .xf_c(xf_c),
    .xf_d(xf_d),
    .xf_e(xf_e),
    .xf_f(xf_f),
    .xf_inliers(xf_inliers),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test_name;
  string case_name;
  string coefficient_names;
  integer errors;
  bit finishing;
  real core_period;
  real core_scale;
  real pix_period;
  real bus_period;
  bit clk_stopped;
  bit monitor_on;
  longint core_cycle;
  longint post_match_max;
  integer post_match_count;

  // case data
  reg [7:0] pixels [0:LINE_PIXELS*MAX_LINES-1];
  reg [31:0] frame_info [0:32*MAX_FRAMES-1];
  reg [31:0] map_words [0:1023];
  reg [31:0] table_words [0:511];
  reg [31:0] race_words [0:511];
  integer frame_total;
  integer loaded_frame;

  // frames sent, in order
  integer rec_count;
  integer rec_frame [0:MAX_RECORDS-1];
  integer rec_outcome [0:MAX_RECORDS-1];
  integer rec_blank [0:MAX_RECORDS-1];
  integer rec_cut [0:MAX_RECORDS-1];
  integer rec_gap [0:MAX_RECORDS-1];
  bit rec_thresholds [0:MAX_RECORDS-1];
  longint rec_sof_cycle [0:MAX_RECORDS-1];
  longint rec_eof_cycle [0:MAX_RECORDS-1];
  longint rec_result_cycle [0:MAX_RECORDS-1];

  // results expected on the transform port
  integer expect_queue [0:MAX_RECORDS-1];
  integer expect_head;
  integer expect_tail;
  integer results_seen;
  integer checks_done;
  integer result_record [0:MAX_RECORDS-1];

  // counters the registers should show
  integer exp_frame_count;
  integer exp_bad;
  integer exp_overrun;
  integer exp_drops;
  bit checker_irq;
  bit pixel_drops_allowed;

  // raised whenever the state that scenarios wait on changes
  event bench_update;

  // pixel driver state
  bit engine_owner;
  bit engine_busy;
  bit engine_started;
  bit engine_gap;
  integer engine_record;
  integer engine_blank;
  integer engine_lines;
  integer engine_line;
  integer engine_x;
  integer engine_length;
  integer engine_sent;
  integer engine_bad_line;
  integer engine_bad_length;
  integer engine_trigger_line;
  integer pixel_tag;
  integer pixel_line;
  integer pixel_line_record;
  integer threshold_trigger;
  integer pixels_in_core_reset;
  integer race_streams;
  bit race_reads_on;

  // transform sink
  integer ready_mode;
  reg [15:0] ready_lfsr;
  bit xf_pending;
  integer deadline_record;
  reg [152:0] xf_held;

  // bus master
  reg [15:0] q_addr [0:QUEUE_SIZE-1];
  reg q_write [0:QUEUE_SIZE-1];
  reg [31:0] q_data [0:QUEUE_SIZE-1];
  reg [2:0] q_size [0:QUEUE_SIZE-1];
  reg [1:0] q_trans [0:QUEUE_SIZE-1];
  reg q_expect_error [0:QUEUE_SIZE-1];
  reg [31:0] q_mask [0:QUEUE_SIZE-1];
  reg [31:0] q_rdata [0:QUEUE_SIZE-1];
  reg q_error [0:QUEUE_SIZE-1];
  reg q_done [0:QUEUE_SIZE-1];
  realtime q_time [0:QUEUE_SIZE-1];
  integer q_count;
  integer bus_accepted;
  bit bus_aborted;
  bit bus_busy;
  integer bus_urgent;
  reg [3:0] bus_prot;
  reg [2:0] bus_burst;

  reg sampled_ready;
  reg sampled_resp;
  reg [31:0] sampled_rdata;

  // bus monitor
  bit ahb_data_phase;
  bit ahb_error_first;

  // reporting
  task automatic fail(input string message);
    if (finishing)
      return;
    errors = errors + 1;
    $display("BENCH FAIL [%s] %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endtask

  task automatic note(input string message);
    $display("[%s] %0.3f ns, core cycle %0d: %s", test_name, $realtime, core_cycle, message);
  endtask

  task automatic finish_run;
    if (finishing)
      return;
    finishing = 1;
    if (post_match_count > 0)
      $display("FIGURE post_match_cycles %0d", post_match_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // clocks, with drifting phases so that every crossing sees every alignment
  // verilator lint_off ZERODLY
  initial begin : core_clock
    #3.217;
    forever begin
      #(core_period * core_scale / 2.0);
      if (!clk_stopped || clk)
        clk = ~clk;
    end
  end

  initial begin : pixel_clock
    #7.391;
    forever begin
      #(pix_period / 2.0);
      pix_clk = ~pix_clk;
    end
  end

  initial begin : bus_clock
    #1.113;
    forever begin
      #(bus_period / 2.0);
      hclk = ~hclk;
    end
  end

  // verilator lint_on ZERODLY

  // case files
  function automatic [31:0] info(input integer frame, input integer word);
    info = frame_info[32 * frame + word];
  endfunction

  function automatic [15:0] word_address(input [15:0] base, input integer word);
    reg [31:0] sum;
    sum = {16'h0, base} + 4 * word;
    word_address = sum[15:0];
  endfunction

  // Frames are sent at the rated pixel clock in the workload, which measures
  // throughput, and in overrun, whose frame timing and STATUS poll were set
  // up for it. Elsewhere they come at 66.7 MHz, still below one pixel a core
  // cycle, to keep the runs short.
  function automatic real pixel_period_of(input string test);
    case (test)
      "workload", "overrun": pixel_period_of = 25.002;
      default: pixel_period_of = 15.0012;
    endcase
  endfunction

  function automatic integer passes(input integer keypoints);
    passes = (keypoints + LANE_COUNT - 1) / LANE_COUNT;
  endfunction

  function automatic string case_file(input string name);
    case_file = $sformatf("tests/cases/%s/%s", case_name, name);
  endfunction

  task automatic require_file(input string path);
    integer handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("case file %s is missing", path));
      finish_run();
    end
    $fclose(handle);
  endtask

  task automatic load_case;
    integer i;
    for (i = 0; i < 32 * MAX_FRAMES; i = i + 1)
      frame_info[i] = 0;
    require_file(case_file("frames.hex"));
    $readmemh(case_file("frames.hex"), frame_info);
    require_file(case_file("map.hex"));
    $readmemh(case_file("map.hex"), map_words);
    frame_total = 0;
    while (frame_total < MAX_FRAMES && info(frame_total, 0) != 0)
      frame_total = frame_total + 1;
    for (i = 0; i < frame_total; i = i + 1)
      note($sformatf("case %s frame %0d: %0d lines, outcome %0d, K %0d, M %0d, inliers %0d",
                     case_name, i, info(i, 0), info(i, 8), info(i, 9), info(i, 10), info(i, 17)));
    loaded_frame = -1;
  endtask

  task automatic load_pixels(input integer frame);
    if (loaded_frame != frame) begin
      require_file(case_file($sformatf("frame%0d.hex", frame)));
      $readmemh(case_file($sformatf("frame%0d.hex", frame)), pixels);
      loaded_frame = frame;
    end
  endtask

  task automatic load_table(input integer frame);
    require_file(case_file($sformatf("table%0d.hex", frame)));
    $readmemh(case_file($sformatf("table%0d.hex", frame)), table_words);
  endtask

  // records
  function automatic integer add_record(input integer frame, input integer blank, input integer outcome);
    integer r;
    r = rec_count;
    if (frame >= frame_total)
      $display("BENCH FAIL case %s has no frame %0d", case_name, frame);
    rec_frame[r] = frame;
    rec_blank[r] = blank;
    rec_outcome[r] = (outcome >= 0) ? outcome : info(frame, 8);
    rec_cut[r] = -1;
    rec_gap[r] = 0;
    rec_thresholds[r] = 0;
    rec_sof_cycle[r] = -1;
    rec_eof_cycle[r] = -1;
    rec_result_cycle[r] = -1;
    rec_count = rec_count + 1;
    add_record = r;
  endfunction

  function automatic integer blank_lines(input integer lines);
    blank_lines = lines * LINE_PIXELS;
  endfunction

  function automatic integer blank_core_cycles(input integer cycles);
    blank_core_cycles = $rtoi($ceil(cycles * core_period / pix_period));
  endfunction

  // a frame is read by the next frame's detector from 16 lines after that frame starts
  function automatic longint table_safe_cycles;
    table_safe_cycles = longint'($rtoi(16.0 * LINE_PIXELS * pix_period / core_period));
  endfunction

  // Inputs are driven on falling edges and outputs taken by always blocks at rising
  // edges, because the simulator may resume a waiting task on either side of an
  // edge's register updates.
  task automatic pixel_cycle(input bit valid, input [7:0] data, input bit sof, input bit eol, input bit eof, input integer tag);
    @(negedge pix_clk);
    pix_valid = valid;
    pix_data = data;
    pix_sof = sof;
    pix_eol = eol;
    pix_eof = eof;
    pixel_tag = tag;
  endtask

  task automatic pixel_idle(input integer cycles);
    repeat (cycles) @(negedge pix_clk);
  endtask

  // the pixel engine streams one record at a time and drives idle cycles between them
  task automatic engine_pixel;
    integer address;
    bit last;
    address = engine_line * LINE_PIXELS + (engine_x % LINE_PIXELS);
    if (engine_x == 0) begin
      pixel_line_record = engine_record;
      pixel_line = engine_line;
      if (engine_line == engine_trigger_line)
        threshold_trigger = engine_record;
      -> bench_update;
    end
    last = engine_line == engine_lines - 1;
    pix_valid = 1'b1;
    pix_data = pixels[address];
    pix_sof = engine_line == 0 && engine_x == 0;
    pix_eol = engine_x == engine_length - 1;
    pix_eof = engine_x == engine_length - 1 && last;
    pixel_tag = engine_record;
    engine_sent = engine_sent + 1;
    engine_x = engine_x + 1;
    if (engine_x == engine_length) begin
      engine_x = 0;
      engine_line = engine_line + 1;
      engine_length = (engine_line == engine_bad_line) ? engine_bad_length : LINE_PIXELS;
    end
    if (engine_line == engine_lines || (rec_cut[engine_record] >= 0 && engine_sent == rec_cut[engine_record])) begin
      if (rec_outcome[engine_record] == BAD)
        exp_bad = exp_bad + 1;
      if (rec_outcome[engine_record] == OVERRUN)
        exp_overrun = exp_overrun + 1;
      engine_busy = 0;
      -> bench_update;
    end else begin
      engine_gap = rec_gap[engine_record] > 0 && engine_x > 0 && (engine_x % rec_gap[engine_record]) == 0;
    end
  endtask

  task automatic engine_frame_start;
    integer r;
    r = engine_record;
    if (!rec_thresholds[r])
      fail($sformatf("thresholds of frame %0d were not written before its start", r));
    if (rec_outcome[r] == REGISTERED) begin
      expect_queue[expect_tail] = r;
      expect_tail = expect_tail + 1;
    end
    rec_sof_cycle[r] = core_cycle;
    engine_started = 1;
    -> bench_update;
  endtask

  always @(negedge pix_clk) begin
    if (engine_owner) begin
      if (engine_busy && engine_blank == 0) begin
        if (!engine_started)
          engine_frame_start();
        if (engine_gap) begin
          pix_valid = 1'b0;
          engine_gap = 0;
        end else begin
          engine_pixel();
        end
      end else begin
        pix_valid = 1'b0;
        pix_sof = 1'b0;
        pix_eol = 1'b0;
        pix_eof = 1'b0;
        pixel_tag = -1;
        if (engine_busy)
          engine_blank = engine_blank - 1;
      end
    end
  end

  task automatic send_record(input integer r);
    integer frame;
    frame = rec_frame[r];
    load_pixels(frame);
    engine_record = r;
    engine_blank = rec_blank[r];
    engine_lines = info(frame, 0);
    engine_bad_line = (info(frame, 1) == ALL_BITS) ? -1 : info(frame, 1);
    engine_bad_length = info(frame, 2);
    engine_line = 0;
    engine_x = 0;
    engine_sent = 0;
    engine_gap = 0;
    engine_started = 0;
    engine_length = (engine_bad_line == 0) ? engine_bad_length : LINE_PIXELS;
    engine_trigger_line = (rec_cut[r] >= 0) ? (rec_cut[r] - 1) / LINE_PIXELS : engine_lines - 1;
    engine_owner = 1;
    engine_busy = 1;
    while (engine_busy)
      @(bench_update);
  endtask

  // pixel monitor: the edge that takes pix_eof is the frame's end
  always @(posedge pix_clk) begin
    if (monitor_on && pix_rst_n === 1'b1 && pix_valid === 1'b1) begin
      if (pix_eof === 1'b1 && pixel_tag >= 0) begin
        rec_eof_cycle[pixel_tag] = core_cycle;
        -> bench_update;
      end
      if (rst_n !== 1'b1)
        pixels_in_core_reset = pixels_in_core_reset + 1;
    end
  end

  // transform sink and checker
  task automatic result_rose(input longint cycle);
    integer r;
    integer frame;
    integer keypoints;
    longint post;
    if (expect_head == expect_tail) begin
      fail($sformatf("xf_valid rose with no registered frame waiting for a result (a=%h inliers=%0d)", xf_a, xf_inliers));
    end else begin
      r = expect_queue[expect_head];
      expect_head = expect_head + 1;
      frame = rec_frame[r];
      keypoints = info(frame, 9);
      if (xf_a !== info(frame, 11)[23:0] || xf_b !== info(frame, 12)[23:0] || xf_c !== info(frame, 13)[23:0]
          || xf_d !== info(frame, 14)[23:0] || xf_e !== info(frame, 15)[23:0] || xf_f !== info(frame, 16)[23:0]
          || xf_inliers !== info(frame, 17)[8:0])
        fail($sformatf("case %s frame %0d (sent as %0d): result a..f %h %h %h %h %h %h inliers %0d, expected %h %h %h %h %h %h inliers %0d",
                       case_name, frame, r, xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers,
                       info(frame, 11)[23:0], info(frame, 12)[23:0], info(frame, 13)[23:0],
                       info(frame, 14)[23:0], info(frame, 15)[23:0], info(frame, 16)[23:0], info(frame, 17)));
      rec_result_cycle[r] = cycle;
      if (rec_eof_cycle[r] < 0) begin
        fail($sformatf("case %s frame %0d: result before the frame's last pixel", case_name, frame));
      end else begin
        post = cycle - rec_eof_cycle[r] - passes(keypoints) * 512;
        note($sformatf("case %s frame %0d (sent as %0d): result, %0d cycles after the last pixel, matching %0d x 512, post_match %0d",
                       case_name, frame, r, cycle - rec_eof_cycle[r], passes(keypoints), post));
        if (post > POST_MATCH_LIMIT)
          fail($sformatf("case %s frame %0d: frame end to xf_valid less matching is %0d cycles, over %0d",
                         case_name, frame, post, POST_MATCH_LIMIT));
        if (post_match_count == 0 || post > post_match_max)
          post_match_max = post;
        post_match_count = post_match_count + 1;
      end
      result_record[results_seen] = r;
      results_seen = results_seen + 1;
      exp_frame_count = exp_frame_count + 1;
      -> bench_update;
    end
  endtask

  always @(posedge clk) begin
    core_cycle = core_cycle + 1;
    if (monitor_on && expect_head != expect_tail) begin
      deadline_record = expect_queue[expect_head];
      if (rec_eof_cycle[deadline_record] >= 0
          && core_cycle > rec_eof_cycle[deadline_record] + passes(info(rec_frame[deadline_record], 9)) * 512 + POST_MATCH_LIMIT + 20000) begin
        fail($sformatf("case %s frame %0d (sent as %0d): no result %0d cycles after its last pixel", case_name,
                       rec_frame[deadline_record], deadline_record, core_cycle - rec_eof_cycle[deadline_record]));
        finish_run();
      end
    end
    if (monitor_on) begin
      if (rst_n !== 1'b1) begin
        if (xf_valid !== 1'b0)
          fail("xf_valid is not low while rst_n is low");
        xf_pending = 0;
      end else begin
        if (xf_valid !== 1'b0 && xf_valid !== 1'b1)
          fail("xf_valid is unknown");
        if (xf_pending) begin
          if (xf_valid !== 1'b1)
            fail("xf_valid fell before the result was taken");
          else if ({xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers} !== xf_held)
            fail("xf data changed while xf_valid was high and xf_ready low");
        end
        if (xf_valid === 1'b1 && !xf_pending)
          result_rose(core_cycle);
        if (xf_valid === 1'b1) begin
          xf_held = {xf_a, xf_b, xf_c, xf_d, xf_e, xf_f, xf_inliers};
          xf_pending = (xf_ready !== 1'b1);
        end else begin
          xf_pending = 0;
        end
      end
    end
    ready_lfsr = {ready_lfsr[14:0], ready_lfsr[15] ^ ready_lfsr[13] ^ ready_lfsr[12] ^ ready_lfsr[10]};
    case (ready_mode)
      0: xf_ready <= 1'b1;
      1: xf_ready <= ready_lfsr[0] & ready_lfsr[3];
      default: xf_ready <= 1'b0;
    endcase
  end

  // AHB-Lite response rules, seen from the master
  always @(posedge hclk) begin
    if (hresetn !== 1'b1 || !monitor_on) begin
      ahb_data_phase = 0;
      ahb_error_first = 0;
    end else begin
      if (hreadyout !== 1'b0 && hreadyout !== 1'b1)
        fail("hreadyout is unknown");
      if (hresp !== 1'b0 && hresp !== 1'b1)
        fail("hresp is unknown");
      if (ahb_error_first && !(hresp === 1'b1 && hreadyout === 1'b1))
        fail("ERROR response not completed in its second cycle");
      if (!ahb_error_first && hresp === 1'b1 && hreadyout === 1'b1)
        fail("one-cycle ERROR response");
      if (!ahb_data_phase && !(hreadyout === 1'b1 && hresp === 1'b0))
        fail("slave not ready and OKAY with no transfer in its data phase");
      ahb_error_first = (hresp === 1'b1 && hreadyout === 1'b0);
      if (hreadyout === 1'b1)
        ahb_data_phase = (hsel === 1'b1 && htrans[1] === 1'b1);
    end
  end

  always @(posedge hclk) begin
    sampled_ready = hready;
    sampled_resp = hresp;
    sampled_rdata = hrdata;
  end

  // bus master
  task automatic q_clear;
    q_count = 0;
  endtask

  task automatic q_add(input [15:0] addr, input bit write, input [31:0] data, input [2:0] size,
                       input [1:0] trans, input bit expect_error, input [31:0] mask);
    q_addr[q_count] = addr;
    q_write[q_count] = write;
    q_data[q_count] = data;
    q_size[q_count] = size;
    q_trans[q_count] = trans;
    q_expect_error[q_count] = expect_error;
    q_mask[q_count] = mask;
    q_rdata[q_count] = 0;
    q_error[q_count] = 0;
    q_done[q_count] = 0;
    q_count = q_count + 1;
  endtask

  task automatic q_write_word(input [15:0] addr, input [31:0] data);
    q_add(addr, 1, data, 3'd2, TRANS_NONSEQ, 0, 0);
  endtask

  task automatic q_read_word(input [15:0] addr, input [31:0] expected, input [31:0] mask);
    q_add(addr, 0, expected, 3'd2, TRANS_NONSEQ, 0, mask);
  endtask

  task automatic drive_address(input integer i);
    if (i < 0) begin
      hsel = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'b0;
    end else begin
      hsel = 1'b1;
      haddr = q_addr[i];
      htrans = q_trans[i];
      hwrite = q_write[i];
      hsize = q_size[i];
      hburst = bus_burst;
      hprot = bus_prot;
      hmastlock = 1'b0;
    end
  endtask

  // runs the queue back to back; with align 0 the first address goes out in the current cycle
  task automatic ahb_run(input bit align);
    integer issue;
    integer address_index;
    integer data_index;
    integer waits;
    reg ready;
    reg response;
    reg [31:0] read_data;
    bus_aborted = 0;
    if (align)
      @(negedge hclk);
    address_index = 0;
    issue = 1;
    data_index = -1;
    waits = 0;
    drive_address(0);
    forever begin
      @(negedge hclk);
      ready = sampled_ready;
      response = sampled_resp;
      read_data = sampled_rdata;
      if (hresetn !== 1'b1) begin
        bus_aborted = 1;
        drive_address(-1);
        break;
      end
      if (ready === 1'b1) begin
        if (data_index >= 0) begin
          q_rdata[data_index] = read_data;
          q_error[data_index] = response;
          q_done[data_index] = 1;
          q_time[data_index] = $realtime;
        end
        data_index = address_index;
        if (data_index >= 0) begin
          hwdata = q_write[data_index] ? q_data[data_index] : 32'h0BAD_F00D;
          bus_accepted = bus_accepted + 1;
          -> bench_update;
        end
        if (issue < q_count) begin
          drive_address(issue);
          address_index = issue;
          issue = issue + 1;
        end else begin
          drive_address(-1);
          address_index = -1;
        end
        waits = 0;
        if (data_index < 0 && address_index < 0)
          break;
      end else begin
        waits = waits + 1;
        if (waits > 4000) begin
          fail($sformatf("no response to the transfer at %h within 4000 hclk cycles", q_addr[data_index < 0 ? 0 : data_index]));
          bus_aborted = 1;
          drive_address(-1);
          break;
        end
      end
    end
  endtask

  task automatic q_check(input string label);
    integer i;
    for (i = 0; i < q_count; i = i + 1) begin
      if (!q_done[i]) begin
        fail($sformatf("%s: transfer %0d at %h not completed", label, i, q_addr[i]));
      end else if (q_error[i] !== q_expect_error[i]) begin
        fail($sformatf("%s: transfer %0d (%s %h, size %0d) got %s, expected %s", label, i,
                       q_write[i] ? "write" : "read", q_addr[i], q_size[i],
                       q_error[i] ? "ERROR" : "OKAY", q_expect_error[i] ? "ERROR" : "OKAY"));
      end else if (!q_write[i] && !q_error[i] && q_trans[i] == TRANS_NONSEQ && ((q_rdata[i] ^ q_data[i]) & q_mask[i]) != 0) begin
        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", label, q_addr[i], q_rdata[i], q_data[i], q_mask[i]));
      end
    end
  endtask

  task automatic bus_lock(input bit urgent);
    if (urgent)
      bus_urgent = bus_urgent + 1;
    while (bus_busy || (!urgent && bus_urgent > 0))
      @(posedge hclk);
    bus_busy = 1;
    if (urgent)
      bus_urgent = bus_urgent - 1;
  endtask

  task automatic bus_unlock;
    bus_busy = 0;
  endtask

  task automatic bus_access(input [15:0] addr, input bit write, input [31:0] data, input [2:0] size,
                            output [31:0] read_data, output bit refused);
    bus_lock(0);
    q_clear();
    q_add(addr, write, data, size, TRANS_NONSEQ, 0, 0);
    ahb_run(1);
    read_data = q_rdata[0];
    refused = q_error[0];
    if (!q_done[0])
      fail($sformatf("transfer at %h not completed", addr));
    bus_unlock();
  endtask

  task automatic write_reg(input [15:0] addr, input [31:0] data);
    reg [31:0] read_data;
    bit refused;
    bus_access(addr, 1, data, 3'd2, read_data, refused);
    if (refused)
      fail($sformatf("write of %h to %h got ERROR", data, addr));
  endtask

  task automatic read_reg(input [15:0] addr, output [31:0] data);
    bit refused;
    bus_access(addr, 0, 0, 3'd2, data, refused);
    if (refused)
      fail($sformatf("read of %h got ERROR", addr));
  endtask

  task automatic check_reg(input [15:0] addr, input [31:0] expected, input [31:0] mask, input string name);
    reg [31:0] data;
    read_reg(addr, data);
    if (((data ^ expected) & mask) != 0)
      fail($sformatf("%s (%h) reads %h, expected %h (mask %h)", name, addr, data, expected, mask));
  endtask

  task automatic expect_error(input [15:0] addr, input bit write, input [31:0] data, input [2:0] size, input string what);
    reg [31:0] read_data;
    bit refused;
    bus_access(addr, write, data, size, read_data, refused);
    if (!refused)
      fail($sformatf("%s: %s of %h (size %0d) got OKAY, expected ERROR", what, write ? "write" : "read", addr, size));
  endtask

  // irq follows a crossing from the core, so it is given a few cycles to settle
  task automatic check_irq(input bit expected, input string what);
    integer cycles;
    cycles = 0;
    while (irq !== expected && cycles < 32) begin
      @(posedge hclk);
      cycles = cycles + 1;
    end
    if (irq !== expected)
      fail($sformatf("irq is %b, expected %b (%s)", irq, expected, what));
  endtask

  task automatic core_wait(input integer cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // polls BUS_STATUS; the given access goes out in the first cycle after core_up reads 1
  task automatic first_access_after_core_up(input [15:0] addr, input bit write, input [31:0] data,
                                            output [31:0] read_data, output bit refused);
    integer polls;
    polls = 0;
    q_clear();
    q_read_word(REG_BUS_STATUS, 0, 0);
    ahb_run(1);
    while (!(q_done[0] && !q_error[0] && q_rdata[0][0] === 1'b1)) begin
      polls = polls + 1;
      if (polls > 20000) begin
        fail("BUS_STATUS.core_up did not return");
        finish_run();
      end
      q_clear();
      q_read_word(REG_BUS_STATUS, 0, 0);
      ahb_run(0);
    end
    q_clear();
    q_add(addr, write, data, 3'd2, TRANS_NONSEQ, 0, 0);
    ahb_run(0);
    read_data = q_rdata[0];
    refused = q_error[0];
  endtask

  task automatic wait_core_up;
    reg [31:0] data;
    bit refused;
    bus_lock(0);
    first_access_after_core_up(REG_BUS_STATUS, 0, 0, data, refused);
    bus_unlock();
  endtask

  // common steps
  task automatic start_resets;
    repeat (8) @(posedge clk);
    #2.7;
    rst_n = 1;
    repeat (3) @(posedge pix_clk);
    #4.1;
    pix_rst_n = 1;
    repeat (16) @(posedge clk);
    @(negedge hclk);
    hresetn = 1'b1;
    monitor_on = 1;
    wait_core_up();
  endtask

  task automatic setup(input string name);
    case_name = name;
    load_case();
    start_resets();
    check_reg(REG_IRQ_STATUS, 0, ALL_BITS, "IRQ_STATUS after reset");
    check_reg(REG_ID, BLOCK_ID, ALL_BITS, "ID");
  endtask

  task automatic load_map(input integer first_entry);
    integer base;
    integer i;
    for (base = 2 * first_entry; base < 1024; base = base + 32) begin
      bus_lock(0);
      q_clear();
      for (i = base; i < base + 32 && i < 1024; i = i + 1)
        q_write_word(word_address(MAP_BASE, i), map_words[i]);
      ahb_run(1);
      q_check("map load");
      bus_unlock();
    end
  endtask

  task automatic check_map(input integer step);
    integer i;
    bus_lock(0);
    q_clear();
    for (i = 0; i < 1024; i = i + step)
      q_read_word(word_address(MAP_BASE, i), map_words[i], ALL_BITS);
    q_read_word(word_address(MAP_BASE, 1023), map_words[1023], ALL_BITS);
    ahb_run(1);
    q_check("map read-back");
    bus_unlock();
  endtask

  task automatic write_thresholds(input integer frame, input bit urgent);
    bus_lock(urgent);
    q_clear();
    q_write_word(REG_VESSEL_THRESHOLD, info(frame, 3));
    q_write_word(REG_MATCH_WINDOW, info(frame, 4));
    q_write_word(REG_MATCH_DISTANCE, info(frame, 5));
    q_write_word(REG_INLIER_TOLERANCE, info(frame, 6));
    q_write_word(REG_RANSAC_SEED, info(frame, 7));
    ahb_run(1);
    q_check($sformatf("thresholds of case frame %0d", frame));
    bus_unlock();
  endtask

  task automatic prepare(input integer frame);
    load_map(0);
    check_map(61);
    write_thresholds(frame, 0);
    write_reg(REG_CONTROL, 32'h3);
  endtask

  task automatic check_counters(input string when);
    check_reg(REG_FRAME_COUNT, exp_frame_count & 32'hFFFF, ALL_BITS, $sformatf("FRAME_COUNT %s", when));
    check_reg(REG_SKIP_COUNT, {exp_bad[15:0], exp_overrun[15:0]}, ALL_BITS, $sformatf("SKIP_COUNT %s", when));
  endtask

  task automatic check_table(input integer frame, input string when);
    integer keypoints;
    integer words;
    integer base;
    integer i;
    integer mismatches;
    keypoints = info(frame, 9);
    load_table(frame);
    words = 2 * keypoints;
    mismatches = 0;
    for (base = 0; base < words; base = base + 16) begin
      bus_lock(0);
      q_clear();
      for (i = base; i < base + 16 && i < words; i = i + 1)
        q_read_word(word_address(TABLE_BASE, i), table_words[i], ALL_BITS);
      ahb_run(1);
      for (i = 0; i < q_count; i = i + 1) begin
        if (!q_done[i] || q_error[i]) begin
          fail($sformatf("case %s frame %0d: table read of %h got ERROR %s", case_name, frame, q_addr[i], when));
        end else if (q_rdata[i] !== table_words[base + i]) begin
          if (mismatches < 6)
            $display("  table entry %0d word %0d: %h, expected %h", (base + i) / 2, (base + i) % 2, q_rdata[i], table_words[base + i]);
          mismatches = mismatches + 1;
        end
      end
      bus_unlock();
    end
    if (mismatches > 0)
      fail($sformatf("case %s frame %0d: %0d of %0d keypoint table words differ %s", case_name, frame, mismatches, words, when));
  endtask

  task automatic check_result_registers(input integer frame);
    integer i;
    bus_lock(0);
    q_clear();
    q_read_word(REG_LAST_FRAME, (info(frame, 10) << 16) | info(frame, 9), ALL_BITS);
    for (i = 0; i < 6; i = i + 1)
      q_read_word(word_address(REG_LAST_A, i), info(frame, 11 + i), ALL_BITS);
    q_read_word(REG_LAST_INLIERS, info(frame, 17), ALL_BITS);
    ahb_run(1);
    q_check($sformatf("case %s frame %0d result registers", case_name, frame));
    bus_unlock();
  endtask

  task automatic check_registration(input integer r);
    integer frame;
    frame = rec_frame[r];
    check_table(frame, "after its registration");
    if (r + 1 < rec_count && rec_sof_cycle[r + 1] >= 0 && core_cycle - rec_sof_cycle[r + 1] > table_safe_cycles())
      fail($sformatf("table of frame %0d read after the next frame could write keypoints; give it more blanking", r));
    check_result_registers(frame);
    check_counters($sformatf("after case frame %0d", frame));
    if (checker_irq) begin
      check_reg(REG_IRQ_STATUS, 32'h1, 32'h1, "IRQ_STATUS.result after a result");
      write_reg(REG_IRQ_STATUS, 32'h1);
      check_reg(REG_IRQ_STATUS, 32'h0, 32'h1, "IRQ_STATUS.result after W1C");
    end
    checks_done = checks_done + 1;
    -> bench_update;
  endtask

  task automatic wait_result(input integer k, input integer r);
    while (!(results_seen > k))
      @(bench_update);
  endtask

  // Table reads run back to back from the frame's last line until well into
  // its registration. Each read is served with the frame's entry until the
  // first ERROR, and every read after that is refused. Only entries whose
  // keypoint row is final before the last line are read, and only word 1,
  // which matching does not overwrite.
  task automatic table_reads_across_registration(input integer r);
    integer frame;
    integer lines;
    integer keypoints;
    integer eligible [0:255];
    integer eligible_count;
    integer entry;
    integer i;
    integer served;
    integer refused;
    integer first_refused;
    frame = rec_frame[r];
    lines = info(frame, 0);
    keypoints = info(frame, 9);
    require_file(case_file($sformatf("table%0d.hex", frame)));
    $readmemh(case_file($sformatf("table%0d.hex", frame)), race_words);
    eligible_count = 0;
    for (entry = 0; entry < keypoints; entry = entry + 1) begin
      if (race_words[2 * entry + 1][18:10] + 4 < lines) begin
        eligible[eligible_count] = entry;
        eligible_count = eligible_count + 1;
      end
    end
    if (eligible_count == 0) begin
      fail($sformatf("case %s frame %0d has no keypoint above its last four rows for the table reads", case_name, frame));
      return;
    end

    while (!(pixel_line_record > r || (pixel_line_record == r && pixel_line >= lines - 1)))
      @(bench_update);
    // Each stream starts three hclk cycles later than the last, so that
    // successive frames meet the start of registration at other points of a
    // read. The offset of six for the first is where some frames catch a read
    // waiting for the port as matching starts.
    repeat (LINE_PIXELS - RACE_LEAD_PIXELS) @(posedge pix_clk);
    repeat ((3 * race_streams + 6) % 10) @(posedge hclk);
    race_streams = race_streams + 1;
    if (rec_eof_cycle[r] >= 0)
      fail($sformatf("case %s frame %0d: table reads across registration started after the frame ended", case_name, frame));

    bus_lock(1);
    q_clear();
    for (i = 0; i < RACE_READS; i = i + 1) begin
      entry = eligible[i % eligible_count];
      q_read_word(word_address(TABLE_BASE, 2 * entry + 1), race_words[2 * entry + 1], ALL_BITS);
    end
    ahb_run(1);
    bus_unlock();

    served = 0;
    refused = 0;
    first_refused = -1;
    for (i = 0; i < q_count; i = i + 1) begin
      if (!q_done[i]) begin
        fail($sformatf("case %s frame %0d: table read %0d across registration not completed", case_name, frame, i));
      end else if (q_error[i]) begin
        refused = refused + 1;
        if (first_refused < 0)
          first_refused = i;
      end else begin
        served = served + 1;
        if (first_refused >= 0)
          fail($sformatf("case %s frame %0d: table read %0d (%h) served after read %0d was refused at the start of registration",
                         case_name, frame, i, q_addr[i], first_refused));
        else if (q_rdata[i] !== q_data[i])
          fail($sformatf("case %s frame %0d: table read of %h before registration gave %h, expected %h",
                         case_name, frame, q_addr[i], q_rdata[i], q_data[i]));
      end
    end
    note($sformatf("case %s frame %0d: %0d table reads served, then %0d refused across the start of registration",
                   case_name, frame, served, refused));
    if (served == 0 || refused == 0)
      fail($sformatf("case %s frame %0d: the table reads did not straddle the start of registration (%0d served, %0d refused)",
                     case_name, frame, served, refused));
  endtask

  // sends every record; writes each frame's thresholds in the previous frame's last line
  task automatic run_stream;
    fork
      begin : pixel_side
        integer r;
        for (r = 0; r < rec_count; r = r + 1)
          send_record(r);
        pixel_idle(4);
      end
      begin : threshold_side
        integer r;
        for (r = 0; r + 1 < rec_count; r = r + 1) begin
          while (!(threshold_trigger >= r))
            @(bench_update);
          if (!rec_thresholds[r + 1]) begin
            write_thresholds(rec_frame[r + 1], 1);
            rec_thresholds[r + 1] = 1;
          end
        end
      end
      begin : check_side
        integer r;
        integer k;
        k = 0;
        for (r = 0; r < rec_count; r = r + 1) begin
          if (rec_outcome[r] == REGISTERED) begin
            wait_result(k, r);
            check_registration(r);
            k = k + 1;
          end
        end
      end
      begin : race_side
        integer r;
        for (r = 0; r < rec_count; r = r + 1)
          if (race_reads_on && rec_outcome[r] == REGISTERED && info(rec_frame[r], 9) > 0)
            table_reads_across_registration(r);
      end
    join
  endtask

  // no stray result, then the totals
  task automatic finish_stream(input integer quiet_cycles);
    core_wait(quiet_cycles);
    if (expect_head != expect_tail)
      fail($sformatf("%0d expected results never arrived", expect_tail - expect_head));
    check_counters("at the end");
    check_reg(REG_RESULT_DROPS, exp_drops, ALL_BITS, "RESULT_DROPS at the end");
    if (!pixel_drops_allowed)
      check_reg(REG_PIXEL_DROPS, 0, ALL_BITS, "PIXEL_DROPS at the end");
    check_reg(REG_STATUS, 0, 32'h7, "STATUS phases at the end");
  endtask

  task automatic expect_identity(input integer frame);
    if (info(frame, 11) != 32'h400000 || info(frame, 12) != 0 || info(frame, 13) != 0 || info(frame, 14) != 0
        || info(frame, 15) != 32'h400000 || info(frame, 16) != 0 || info(frame, 17) != 0)
      fail($sformatf("case %s frame %0d: the model does not give the identity with count 0", case_name, frame));
  endtask

  // tests

  // times the matching phase through STATUS, which also checks the bench's lane count
  task automatic measure_matching(input integer r);
    reg [31:0] status;
    longint start;
    longint expected;
    status = 0;
    while (rec_eof_cycle[r] < 0)
      @(bench_update);
    while (!status[1] && rec_result_cycle[r] < 0)
      read_reg(REG_STATUS, status);
    start = core_cycle;
    while (status[1])
      read_reg(REG_STATUS, status);
    expected = passes(info(rec_frame[r], 9)) * 512;
    note($sformatf("STATUS.matching seen for %0d cycles, expected %0d x 512 at %0d lanes",
                   core_cycle - start, passes(info(rec_frame[r], 9)), LANE_COUNT));
    if (start == 0 || core_cycle - start < expected - 64 || core_cycle - start > expected + 2 * LANE_COUNT + 128)
      fail($sformatf("matching took about %0d cycles, not ceil(K / %0d) x 512 = %0d; the design's lane count may differ from LANES",
                     core_cycle - start, LANE_COUNT, expected));
  endtask

  // no table reads across registration here: they would hold the bus while
  // the matching time is measured, and the run gives the activity for power
  task automatic test_workload;
    integer r;
    setup("workload");
    prepare(0);
    ready_mode = 0;
    race_reads_on = 0;
    r = add_record(0, 64, -1);
    rec_thresholds[r] = 1;
    fork
      run_stream();
      measure_matching(r);
    join
    finish_stream(2000);
  endtask

  // R4: thresholds for frame N+1 are written in the last line of frame N
  task automatic test_short;
    integer r;
    setup("short");
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    r = add_record(1, blank_lines(0), REGISTERED);
    r = add_record(2, blank_lines(3), REGISTERED);
    r = add_record(0, blank_lines(7), REGISTERED);
    r = add_record(1, blank_core_cycles(30000), REGISTERED);
    rec_thresholds[0] = 1;
    run_stream();
    finish_stream(2000);
  endtask

  // R1: six blank lines keep the table read ahead of the next frame's keypoints
  task automatic test_draws;
    integer r;
    setup("draws");
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    r = add_record(1, blank_lines(6), REGISTERED);
    r = add_record(2, blank_lines(6), REGISTERED);
    r = add_record(3, blank_lines(6), REGISTERED);
    rec_thresholds[0] = 1;
    run_stream();
    finish_stream(2000);
  endtask

  // R5: collinear samples, then a sample whose b overflows
  task automatic test_degenerate;
    integer r;
    setup("degenerate");
    expect_identity(0);
    expect_identity(1);
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    rec_gap[r] = 97;
    r = add_record(1, blank_lines(1), REGISTERED);
    rec_gap[r] = 251;
    rec_thresholds[0] = 1;
    run_stream();
    finish_stream(2000);
  endtask

  // tolerance with bit 6 set and entries on its edge in both lanes, matches at
  // MAX_DISTANCE with a smaller one written for the next frame, and b past its range
  task automatic test_bounds;
    integer r;
    setup("bounds");
    expect_identity(1);
    if (info(0, 6) < 64 || info(1, 5) >= info(0, 5))
      fail("case bounds does not hold the tolerance and distances that this run needs");
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    r = add_record(1, blank_lines(2), REGISTERED);
    rec_thresholds[0] = 1;
    run_stream();
    finish_stream(2000);
  endtask

  task automatic check_skip_interrupt(input integer bad, input integer overrun, input string what);
    check_reg(REG_SKIP_COUNT, {bad[15:0], overrun[15:0]}, ALL_BITS, $sformatf("SKIP_COUNT after %s", what));
    check_reg(REG_IRQ_STATUS, 32'h2, 32'h2, $sformatf("IRQ_STATUS.frame_skipped after %s", what));
    write_reg(REG_IRQ_ENABLE, 32'h2);
    check_irq(1, what);
    write_reg(REG_IRQ_STATUS, 32'h2);
    check_reg(REG_IRQ_STATUS, 32'h0, 32'h2, $sformatf("IRQ_STATUS.frame_skipped cleared after %s", what));
    check_irq(0, $sformatf("frame_skipped cleared after %s", what));
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_bad;
    integer r;
    setup("bad");
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, -1);
    r = add_record(2, blank_lines(2), BAD);
    rec_cut[r] = 20 * LINE_PIXELS + 300;
    r = add_record(1, 0, -1);
    rec_thresholds[0] = 1;
    if (rec_outcome[0] != BAD)
      fail("case bad frame 0 is not marked bad");
    fork
      run_stream();
      begin
        while (rec_eof_cycle[0] < 0)
          @(bench_update);
        core_wait(4000);
        check_skip_interrupt(1, 0, "a frame with a short line");
        while (rec_sof_cycle[2] < 0)
          @(bench_update);
        core_wait(4000);
        check_skip_interrupt(2, 0, "a pix_sof inside a frame");
      end
    join
    finish_stream(2000);
  endtask

  // a frame without keypoints has no matching phase, so STATUS.matching stays
  // low from its end of frame to its result
  task automatic check_no_matching(input integer r);
    reg [31:0] status;
    integer reads;
    reads = 0;
    while (rec_eof_cycle[r] < 0)
      @(bench_update);
    while (rec_result_cycle[r] < 0) begin
      read_reg(REG_STATUS, status);
      reads = reads + 1;
      if (status[1]) begin
        fail($sformatf("case %s frame %0d has no keypoints, yet STATUS.matching is set", case_name, rec_frame[r]));
        return;
      end
    end
    note($sformatf("case %s frame %0d without keypoints: STATUS.matching low in %0d reads", case_name, rec_frame[r], reads));
    if (reads == 0)
      fail($sformatf("case %s frame %0d: STATUS was never read between its end and its result", case_name, rec_frame[r]));
  endtask

  // frame 1 has no keypoints: it is sent first, and frame 0 is then matched after it
  task automatic test_overrun;
    integer r;
    setup("overrun");
    if (info(1, 9) != 0)
      fail("case overrun frame 1 has keypoints; the frame without keypoints is not exercised");
    prepare(1);
    ready_mode = 1;
    r = add_record(1, 64, REGISTERED);
    r = add_record(0, blank_lines(1), REGISTERED);
    r = add_record(1, 0, OVERRUN);
    rec_thresholds[0] = 1;
    fork
      run_stream();
      check_no_matching(0);
      begin
        // the core runs slower while frame 1 arrives, so that it ends inside registration at any lane count
        while (rec_sof_cycle[2] < 0)
          @(bench_update);
        core_scale = 1.25;
        while (rec_eof_cycle[2] < 0)
          @(bench_update);
        core_scale = 1.0;
        if (rec_result_cycle[1] >= 0)
          fail("frame 0 was registered before frame 1 ended; the overrun is not exercised");
        while (results_seen < 2)
          @(bench_update);
        core_wait(2000);
        check_skip_interrupt(0, 1, "an overrun frame");
      end
    join

    // the same frame registers once the port is free
    r = add_record(1, 64, -1);
    rec_thresholds[r] = 1;
    send_and_check_tail(r);
    finish_stream(2000);
  endtask

  // the held frame's b is not 0, unlike the identity that RANSAC of the next frame starts from
  task automatic test_output;
    integer r;
    reg [31:0] data;
    setup("short");
    prepare(2);
    checker_irq = 0;
    ready_mode = 2;
    r = add_record(2, 64, REGISTERED);
    r = add_record(1, blank_lines(2), DROPPED);
    r = add_record(0, blank_lines(2), REGISTERED);
    rec_thresholds[0] = 1;
    if (info(2, 12) == 0)
      fail("case short frame 2 has b = 0, as the identity has; the held data is not exercised");
    fork
      run_stream();
      begin
        while (!(results_seen >= 1))
          @(bench_update);
        check_reg(REG_STATUS, 32'h8, 32'h8, "STATUS.result_held while the result is held");
        while (!(rec_eof_cycle[1] >= 0))
          @(bench_update);
        data = 0;
        while (data == 0) begin
          read_reg(REG_RESULT_DROPS, data);
          if (core_cycle > rec_eof_cycle[1] + passes(info(1, 9)) * 512 + POST_MATCH_LIMIT + 20000) begin
            fail("the second result was not dropped");
            finish_run();
          end
        end
        exp_frame_count = exp_frame_count + 1;
        exp_drops = 1;
        if (data != 1)
          fail($sformatf("RESULT_DROPS is %0d, expected 1", data));
        if (xf_valid !== 1'b1 || xf_a !== info(2, 11)[23:0] || xf_b !== info(2, 12)[23:0] || xf_inliers !== info(2, 17)[8:0])
          fail("the held result is not the first frame's");
        check_table(1, "after the dropped result");
        check_result_registers(1);
        check_counters("after the dropped result");
        check_reg(REG_IRQ_STATUS, 32'h5, 32'h7, "IRQ_STATUS result and result_dropped");
        write_reg(REG_IRQ_ENABLE, 32'h4);
        check_irq(1, "result_dropped enabled");
        write_reg(REG_IRQ_STATUS, 32'h4);
        check_irq(0, "result_dropped cleared");
        write_reg(REG_IRQ_STATUS, 32'h1);
        check_reg(REG_IRQ_STATUS, 32'h0, 32'h7, "IRQ_STATUS after W1C");
        ready_mode = 0;
        core_wait(4);
        if (xf_valid !== 1'b0)
          fail("xf_valid stays high after the held result was taken");
        check_reg(REG_STATUS, 32'h0, 32'h8, "STATUS.result_held after the result was taken");
        write_reg(REG_IRQ_ENABLE, 32'h0);
        ready_mode = 1;
      end
    join
    finish_stream(2000);
  endtask

  task automatic rw_check(input [15:0] addr, input [31:0] mask, input [31:0] restore, input string name);
    bus_lock(0);
    q_clear();
    q_write_word(addr, 32'hFFFFFFFF);
    q_read_word(addr, mask, ALL_BITS);
    q_write_word(addr, 32'h5A5A5A5A);
    q_read_word(addr, 32'h5A5A5A5A & mask, ALL_BITS);
    q_write_word(addr, 32'hA5A5A5A5);
    q_read_word(addr, 32'hA5A5A5A5 & mask, ALL_BITS);
    q_write_word(addr, 32'h0);
    q_read_word(addr, 32'h0, ALL_BITS);
    q_write_word(addr, restore);
    q_read_word(addr, restore, ALL_BITS);
    ahb_run(1);
    q_check($sformatf("%s read and write", name));
    bus_unlock();
  endtask

  task automatic read_only_check(input [15:0] addr, input string name);
    reg [31:0] original;
    read_reg(addr, original);
    expect_error(addr, 1, ~original, 3'd2, $sformatf("write to read-only %s", name));
    check_reg(addr, original, ALL_BITS, $sformatf("%s after a refused write", name));
  endtask

  task automatic test_bus;
    integer r;
    integer i;
    reg [31:0] data;
    reg [31:0] status;
    setup("short");
    checker_irq = 0;

    // reset values
    bus_lock(0);
    q_clear();
    q_read_word(REG_ID, BLOCK_ID, ALL_BITS);
    q_read_word(REG_IRQ_STATUS, 0, ALL_BITS);
    q_read_word(REG_IRQ_ENABLE, 0, ALL_BITS);
    q_read_word(REG_PIXEL_DROPS, 0, ALL_BITS);
    q_read_word(REG_BUS_STATUS, 1, ALL_BITS);
    q_read_word(REG_CONTROL, 0, ALL_BITS);
    q_read_word(REG_STATUS, 0, ALL_BITS);
    q_read_word(REG_VESSEL_THRESHOLD, 64, ALL_BITS);
    q_read_word(REG_MATCH_WINDOW, 32'h00400040, ALL_BITS);
    q_read_word(REG_MATCH_DISTANCE, 8, ALL_BITS);
    q_read_word(REG_INLIER_TOLERANCE, 2, ALL_BITS);
    q_read_word(REG_RANSAC_SEED, 32'hACE1, ALL_BITS);
    q_read_word(REG_FRAME_COUNT, 0, ALL_BITS);
    q_read_word(REG_SKIP_COUNT, 0, ALL_BITS);
    q_read_word(REG_LAST_FRAME, 0, ALL_BITS);
    q_read_word(REG_RESULT_DROPS, 0, ALL_BITS);
    for (i = 0; i < 6; i = i + 1)
      q_read_word(word_address(REG_LAST_A, i), 0, ALL_BITS);
    q_read_word(REG_LAST_INLIERS, 0, ALL_BITS);
    ahb_run(1);
    q_check("reset values");
    bus_unlock();

    // read and write
    rw_check(REG_IRQ_ENABLE, 32'hF, 0, "IRQ_ENABLE");
    rw_check(REG_VESSEL_THRESHOLD, 32'hFF, 64, "VESSEL_THRESHOLD");
    rw_check(REG_MATCH_WINDOW, 32'h01FF03FF, 32'h00400040, "MATCH_WINDOW");
    rw_check(REG_MATCH_DISTANCE, 32'h3F, 8, "MATCH_DISTANCE");
    rw_check(REG_INLIER_TOLERANCE, 32'hFF, 2, "INLIER_TOLERANCE");
    rw_check(REG_RANSAC_SEED, 32'hFFFF, 32'hACE1, "RANSAC_SEED");
    rw_check(REG_CONTROL, 32'h3, 0, "CONTROL");
    write_reg(REG_CONTROL, 32'h2);
    check_reg(REG_STATUS, 32'h10, ALL_BITS, "STATUS.map_locked with map_ready");
    write_reg(REG_CONTROL, 32'h1);
    check_reg(REG_STATUS, 32'h0, ALL_BITS, "STATUS with enable alone");
    write_reg(REG_CONTROL, 32'h0);
    write_reg(REG_IRQ_STATUS, 32'hF);
    check_reg(REG_IRQ_STATUS, 32'h0, ALL_BITS, "IRQ_STATUS after W1C with nothing pending");

    // read-only locations
    read_only_check(REG_ID, "ID");
    read_only_check(REG_PIXEL_DROPS, "PIXEL_DROPS");
    read_only_check(REG_BUS_STATUS, "BUS_STATUS");
    read_only_check(REG_STATUS, "STATUS");
    read_only_check(REG_FRAME_COUNT, "FRAME_COUNT");
    read_only_check(REG_SKIP_COUNT, "SKIP_COUNT");
    read_only_check(REG_LAST_FRAME, "LAST_FRAME");
    read_only_check(REG_RESULT_DROPS, "RESULT_DROPS");
    for (i = 0; i < 6; i = i + 1)
      read_only_check(word_address(REG_LAST_A, i), {"LAST_", coefficient_names.substr(i, i)});
    read_only_check(REG_LAST_INLIERS, "LAST_INLIERS");

    // unmapped addresses, and sizes other than a word
    foreach_unmapped();
    expect_error(REG_ID, 0, 0, 3'd0, "byte read");
    expect_error(REG_ID, 0, 0, 3'd1, "halfword read");
    expect_error(REG_ID, 0, 0, 3'd3, "doubleword read");
    expect_error(REG_IRQ_ENABLE, 1, 32'hF, 3'd0, "byte write");
    check_reg(REG_IRQ_ENABLE, 0, ALL_BITS, "IRQ_ENABLE after a refused byte write");
    expect_error(REG_VESSEL_THRESHOLD, 1, 32'h11, 3'd0, "byte write");
    expect_error(REG_VESSEL_THRESHOLD, 1, 32'h11, 3'd1, "halfword write");
    check_reg(REG_VESSEL_THRESHOLD, 64, ALL_BITS, "VESSEL_THRESHOLD after refused writes");
    expect_error(MAP_BASE + 8, 1, 32'h12345678, 3'd1, "halfword map write");
    expect_error(TABLE_BASE, 0, 0, 3'd1, "halfword table read");

    // map, then a pipelined mix of zero-wait, waited and refused transfers
    load_map(0);
    check_map(1);
    expect_error(TABLE_BASE, 1, 32'h1, 3'd2, "table write");
    expect_error(TABLE_BASE + 16'h07FC, 1, 32'h1, 3'd2, "table write");
    bus_prot = 4'b1011;
    bus_burst = 3'b001;
    bus_lock(0);
    q_clear();
    q_read_word(REG_ID, BLOCK_ID, ALL_BITS);
    q_write_word(REG_VESSEL_THRESHOLD, 32'h33);
    q_add(16'h006C, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(REG_VESSEL_THRESHOLD, 32'h33, ALL_BITS);
    q_add(REG_ID, 0, 0, 3'd2, TRANS_IDLE, 0, 0);
    q_write_word(REG_IRQ_ENABLE, 32'h5);
    q_read_word(REG_IRQ_ENABLE, 32'h5, ALL_BITS);
    q_add(TABLE_BASE + 8, 1, 32'h0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(word_address(MAP_BASE, 77), map_words[77], ALL_BITS);
    q_add(REG_ID, 0, 0, 3'd1, TRANS_NONSEQ, 1, 0);
    q_write_word(word_address(MAP_BASE, 78), ~map_words[78]);
    q_read_word(word_address(MAP_BASE, 78), ~map_words[78], ALL_BITS);
    q_write_word(word_address(MAP_BASE, 78), map_words[78]);
    q_add(16'h3000, 1, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_write_word(REG_IRQ_ENABLE, 32'h0);
    q_write_word(REG_VESSEL_THRESHOLD, 64);
    q_read_word(word_address(MAP_BASE, 78), map_words[78], ALL_BITS);
    ahb_run(1);
    q_check("pipelined mix");
    bus_unlock();
    bus_prot = 4'b0011;
    bus_burst = 3'b000;

    // core clock slower than hclk, with refused core accesses each followed by a served one
    core_scale = 8.0;
    check_map(37);
    check_reg(REG_RANSAC_SEED, 32'hACE1, ALL_BITS, "RANSAC_SEED with a slow core clock");
    bus_lock(0);
    q_clear();
    q_add(16'h006C, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(REG_RANSAC_SEED, 32'hACE1, ALL_BITS);
    q_add(TABLE_BASE + 16'h0010, 1, 32'h0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(word_address(MAP_BASE, 9), map_words[9], ALL_BITS);
    q_add(REG_STATUS, 1, 32'h1F, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(REG_MATCH_DISTANCE, 8, ALL_BITS);
    ahb_run(1);
    q_check("refused and served core accesses with a slow core clock");
    bus_unlock();
    check_map(41);
    core_scale = 1.0;

    // map locked by map_ready
    write_thresholds(0, 0);
    write_reg(REG_CONTROL, 32'h3);
    expect_error(word_address(MAP_BASE, 5), 1, ~map_words[5], 3'd2, "map write with map_ready set");
    check_map(97);

    // one frame, with accesses in each phase
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    rec_thresholds[r] = 1;
    fork
      run_stream();
      begin
        while (!(pixel_line_record == 0 && pixel_line >= 10))
          @(bench_update);
        check_reg(REG_STATUS, 32'h11, ALL_BITS, "STATUS while detecting");
        while (!(rec_eof_cycle[0] >= 0))
          @(bench_update);
        status = 0;
        while (!status[1] && rec_result_cycle[0] < 0)
          read_reg(REG_STATUS, status);
        if (!status[1])
          fail("STATUS.matching never seen");
        bus_lock(0);
        q_clear();
        q_read_word(word_address(MAP_BASE, 0), map_words[0], ALL_BITS);
        q_read_word(word_address(MAP_BASE, 511), map_words[511], ALL_BITS);
        q_add(TABLE_BASE, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
        q_write_word(REG_CONTROL, 32'h1);
        q_add(word_address(MAP_BASE, 6), 1, ~map_words[6], 3'd2, TRANS_NONSEQ, 1, 0);
        q_read_word(REG_STATUS, 32'h12, 32'h1E);
        q_read_word(word_address(MAP_BASE, 6), map_words[6], ALL_BITS);
        q_read_word(word_address(MAP_BASE, 1022), map_words[1022], ALL_BITS);
        ahb_run(1);
        q_check("during matching");
        bus_unlock();
        while (!status[2] && rec_result_cycle[0] < 0)
          read_reg(REG_STATUS, status);
        if (!status[2])
          fail("STATUS.ransac never seen");
        bus_lock(0);
        q_clear();
        q_add(word_address(TABLE_BASE, 3), 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
        q_read_word(REG_STATUS, 32'h04, 32'h16);
        q_write_word(word_address(MAP_BASE, 6), ~map_words[6]);
        q_read_word(word_address(MAP_BASE, 6), ~map_words[6], ALL_BITS);
        q_write_word(word_address(MAP_BASE, 6), map_words[6]);
        q_read_word(word_address(MAP_BASE, 6), map_words[6], ALL_BITS);
        ahb_run(1);
        q_check("during RANSAC");
        bus_unlock();
      end
    join

    // interrupts
    check_reg(REG_IRQ_STATUS, 32'h1, ALL_BITS, "IRQ_STATUS after a result");
    check_irq(0, "result not enabled");
    write_reg(REG_IRQ_ENABLE, 32'h1);
    check_irq(1, "result enabled");
    write_reg(REG_IRQ_ENABLE, 32'hE);
    check_irq(0, "other bits enabled");
    write_reg(REG_IRQ_ENABLE, 32'hF);
    write_reg(REG_IRQ_STATUS, 32'hE);
    check_reg(REG_IRQ_STATUS, 32'h1, ALL_BITS, "IRQ_STATUS after W1C of other bits");
    check_irq(1, "result still pending");
    write_reg(REG_IRQ_STATUS, 32'h1);
    check_reg(REG_IRQ_STATUS, 32'h0, ALL_BITS, "IRQ_STATUS after W1C");
    check_irq(0, "result cleared");
    write_reg(REG_IRQ_ENABLE, 32'h0);

    // a frame with enable low is ignored and writes nothing
    write_reg(REG_CONTROL, 32'h2);
    r = add_record(0, blank_lines(2), IGNORED);
    rec_cut[r] = 24 * LINE_PIXELS;
    rec_thresholds[r] = 1;
    fork
      send_record(r);
      begin
        while (!(pixel_line_record == r && pixel_line >= 20))
          @(bench_update);
        check_reg(REG_STATUS, 32'h10, ALL_BITS, "STATUS during an ignored frame");
      end
    join
    check_table(0, "after a frame ignored with enable low");
    finish_stream(100);
  endtask

  // sends records from first on with the stream machinery
  task automatic send_and_check_tail(input integer first);
    fork
      begin : pixel_side
        integer r;
        for (r = first; r < rec_count; r = r + 1)
          send_record(r);
        pixel_idle(4);
      end
      begin : threshold_side
        integer r;
        for (r = first; r + 1 < rec_count; r = r + 1) begin
          while (!(threshold_trigger >= r))
            @(bench_update);
          if (!rec_thresholds[r + 1]) begin
            write_thresholds(rec_frame[r + 1], 1);
            rec_thresholds[r + 1] = 1;
          end
        end
      end
      begin : check_side
        integer r;
        integer k;
        k = results_seen;
        for (r = first; r < rec_count; r = r + 1) begin
          if (rec_outcome[r] == REGISTERED) begin
            wait_result(k, r);
            check_registration(r);
            k = k + 1;
          end
        end
      end
      begin : race_side
        integer r;
        for (r = first; r < rec_count; r = r + 1)
          if (race_reads_on && rec_outcome[r] == REGISTERED && info(rec_frame[r], 9) > 0)
            table_reads_across_registration(r);
      end
    join
  endtask

  task automatic foreach_unmapped;
    reg [15:0] addresses [0:11];
    integer i;
    addresses[0] = 16'h0014;
    addresses[1] = 16'h003C;
    addresses[2] = 16'h006C;
    addresses[3] = 16'h008C;
    addresses[4] = 16'h00FC;
    addresses[5] = 16'h0100;
    addresses[6] = 16'h0FFC;
    addresses[7] = 16'h2800;
    addresses[8] = 16'h3000;
    addresses[9] = 16'h8000;
    addresses[10] = 16'hFFFC;
    addresses[11] = 16'h0020;
    for (i = 0; i < 12; i = i + 1) begin
      expect_error(addresses[i], 0, 0, 3'd2, "unmapped read");
      expect_error(addresses[i], 1, 32'hFFFFFFFF, 3'd2, "unmapped write");
    end
  endtask

  // core_up is read back to back from the release of rst_n. It rises at the
  // 18th clk edge: two in the reset synchroniser, the core's first edge, then
  // 15 cycles. Two hclk flops follow, so no read sampled within two hclk
  // periods of that edge may see it.
  task automatic check_core_up_time(input string when);
    realtime rise;
    realtime taken;
    integer i;
    integer first;
    rise = 0;
    fork
      begin
        repeat (18) @(posedge clk);
        rise = $realtime;
      end
      begin
        q_clear();
        for (i = 0; i < 40; i = i + 1)
          q_read_word(REG_BUS_STATUS, 0, 0);
        ahb_run(1);
      end
    join
    first = -1;
    for (i = q_count - 1; i >= 0; i = i - 1)
      if (q_done[i] && !q_error[i] && q_rdata[i][0] === 1'b1)
        first = i;
    if (first < 0) begin
      fail($sformatf("BUS_STATUS.core_up not seen within 40 hclk cycles of the core reset %s", when));
    end else begin
      taken = q_time[first] - bus_period / 2.0;
      note($sformatf("core_up first read at %0.3f ns, %0.3f hclk periods after the 18th clk edge", taken, (taken - rise) / bus_period));
      if (taken <= rise + 2.0 * bus_period || taken > rise + 4.0 * bus_period)
        fail($sformatf("BUS_STATUS.core_up first read 1 %0.3f hclk periods after the 18th clk edge from rst_n rising %s, expected more than 2 and at most 4",
                       (taken - rise) / bus_period, when));
    end
  endtask

  // core reset with an access in flight, the checks while in reset, and the first access after it
  task automatic core_reset(input [15:0] flight_addr, input bit flight_write, input [31:0] flight_data,
                            input [15:0] first_addr, input bit first_write, input [31:0] first_data,
                            input [31:0] first_expected, input string when);
    reg [31:0] data;
    bit refused;
    integer accepted;
    integer original;
    bus_lock(0);
    accepted = bus_accepted;
    original = pixels_in_core_reset;
    fork
      begin
        q_clear();
        q_add(flight_addr, flight_write, flight_data, 3'd2, TRANS_NONSEQ, 1, 0);
        ahb_run(1);
        q_check($sformatf("access in flight when the core is reset %s", when));
      end
      begin
        while (!(bus_accepted > accepted))
          @(bench_update);
        #1.0;
        rst_n = 1'b0;
      end
    join
    q_clear();
    q_read_word(REG_BUS_STATUS, 0, ALL_BITS);
    q_add(REG_CONTROL, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_add(REG_VESSEL_THRESHOLD, 1, 32'h21, 3'd2, TRANS_NONSEQ, 1, 0);
    q_add(MAP_BASE, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_add(TABLE_BASE, 0, 0, 3'd2, TRANS_NONSEQ, 1, 0);
    q_read_word(REG_ID, BLOCK_ID, ALL_BITS);
    q_read_word(REG_IRQ_STATUS, 32'h8, 32'h8);
    ahb_run(1);
    q_check($sformatf("while the core is in reset %s", when));
    bus_unlock();
    core_wait(100);
    #3.3;
    rst_n = 1'b1;
    note($sformatf("core reset %s: %0d pixels arrived while rst_n was low", when, pixels_in_core_reset - original));
    bus_lock(0);
    check_core_up_time(when);
    first_access_after_core_up(first_addr, first_write, first_data, data, refused);
    if (refused)
      fail($sformatf("first access after core_up (%h) got ERROR %s", first_addr, when));
    else if (!first_write && data !== first_expected)
      fail($sformatf("first access after core_up read %h from %h, expected %h", data, first_addr, first_expected));
    bus_unlock();
    exp_frame_count = 0;
    exp_bad = 0;
    exp_overrun = 0;
    exp_drops = 0;
  endtask

  task automatic check_core_reset_values(input [31:0] control, input string when);
    integer i;
    bus_lock(0);
    q_clear();
    q_read_word(REG_CONTROL, control, ALL_BITS);
    q_read_word(REG_STATUS, 0, 32'h1E);
    q_read_word(REG_VESSEL_THRESHOLD, 64, ALL_BITS);
    q_read_word(REG_MATCH_WINDOW, 32'h00400040, ALL_BITS);
    q_read_word(REG_MATCH_DISTANCE, 8, ALL_BITS);
    q_read_word(REG_INLIER_TOLERANCE, 2, ALL_BITS);
    q_read_word(REG_RANSAC_SEED, 32'hACE1, ALL_BITS);
    q_read_word(REG_FRAME_COUNT, 0, ALL_BITS);
    q_read_word(REG_SKIP_COUNT, 0, ALL_BITS);
    q_read_word(REG_LAST_FRAME, 0, ALL_BITS);
    q_read_word(REG_RESULT_DROPS, 0, ALL_BITS);
    for (i = 0; i < 6; i = i + 1)
      q_read_word(word_address(REG_LAST_A, i), 0, ALL_BITS);
    q_read_word(REG_LAST_INLIERS, 0, ALL_BITS);
    q_read_word(REG_BUS_STATUS, 1, ALL_BITS);
    q_read_word(REG_IRQ_STATUS, 32'h8, 32'h8);
    ahb_run(1);
    q_check($sformatf("core registers after reset %s", when));
    bus_unlock();
    write_reg(REG_IRQ_ENABLE, 32'h8);
    check_irq(1, $sformatf("core_reset %s", when));
    write_reg(REG_IRQ_STATUS, 32'h8);
    check_reg(REG_IRQ_STATUS, 0, 32'h8, $sformatf("IRQ_STATUS.core_reset cleared %s", when));
    check_irq(0, $sformatf("core_reset cleared %s", when));
    write_reg(REG_IRQ_ENABLE, 32'h0);
  endtask

  task automatic test_reset_core;
    integer r;
    integer i;
    integer drops_low;
    integer drops;
    reg [31:0] data;
    reg [31:0] status;
    setup("short");
    prepare(0);
    pixel_drops_allowed = 1;

    // frame 0 registered, its result still held on the port
    ready_mode = 2;
    r = add_record(0, 64, REGISTERED);
    rec_thresholds[r] = 1;
    run_stream();

    // reset during the registration of frame 1, which also drops the held result
    write_thresholds(1, 0);
    r = add_record(1, blank_lines(1), ABANDONED);
    rec_thresholds[r] = 1;
    send_record(r);
    status = 0;
    while (!status[1] && !status[2])
      read_reg(REG_STATUS, status);
    expect_error(TABLE_BASE + 4, 0, 0, 3'd2, "table read while matching");
    while (!status[2])
      read_reg(REG_STATUS, status);
    expect_error(TABLE_BASE + 8, 0, 0, 3'd2, "table read during RANSAC");
    core_reset(REG_LAST_FRAME, 0, 0, REG_CONTROL, 1, 32'h1, 0, "during registration");
    ready_mode = 1;
    check_core_reset_values(32'h1, "during registration");

    // enable alone: map_ready was cleared, so a frame is ignored
    write_thresholds(0, 0);
    r = add_record(0, blank_lines(1), IGNORED);
    rec_cut[r] = 24 * LINE_PIXELS;
    rec_thresholds[r] = 1;
    fork
      send_record(r);
      begin
        while (!(pixel_line_record == r && pixel_line >= 20))
          @(bench_update);
        check_reg(REG_STATUS, 32'h0, ALL_BITS, "STATUS during a frame without a map");
      end
    join
    check_counters("after a frame without a map");

    // reset during a map write, then the whole map again
    bus_lock(0);
    q_clear();
    for (i = 0; i < 200; i = i + 1)
      q_write_word(word_address(MAP_BASE, i), map_words[i]);
    ahb_run(1);
    q_check("map load before a core reset");
    bus_unlock();
    core_reset(word_address(MAP_BASE, 200), 1, map_words[200], MAP_BASE, 1, map_words[0], 0, "during a map write");
    check_core_reset_values(32'h0, "during a map write");
    load_map(0);
    check_map(7);
    write_thresholds(2, 0);
    write_reg(REG_CONTROL, 32'h3);

    // reset in the middle of a frame, with pixels arriving throughout
    r = add_record(2, blank_lines(1), ABANDONED);
    rec_cut[r] = 24 * LINE_PIXELS;
    rec_thresholds[r] = 1;
    fork
      send_record(r);
      begin
        while (!(pixel_line_record == r && pixel_line >= 20))
          @(bench_update);
        drops_low = pixels_in_core_reset;
        core_reset(REG_STATUS, 0, 0, REG_VESSEL_THRESHOLD, 0, 0, 64, "during a frame");
        drops_low = pixels_in_core_reset - drops_low;
        check_core_reset_values(32'h0, "during a frame");
      end
    join
    read_reg(REG_PIXEL_DROPS, data);
    drops = data;
    if (drops < drops_low - 8 || drops > drops_low + 64)
      fail($sformatf("PIXEL_DROPS is %0d after %0d pixels arrived during a core reset", drops, drops_low));

    // the map again, and a frame
    load_map(0);
    check_map(13);
    write_thresholds(0, 0);
    write_reg(REG_CONTROL, 32'h3);
    r = add_record(0, blank_lines(1), REGISTERED);
    rec_thresholds[r] = 1;
    send_and_check_tail(r);

    // a pixel reset alone clears the drop count
    #5.3;
    pix_rst_n = 1'b0;
    repeat (4) @(posedge pix_clk);
    #2.2;
    pix_rst_n = 1'b1;
    repeat (16) @(posedge pix_clk);
    pixel_drops_allowed = 0;
    finish_stream(100);
  endtask

  task automatic test_reset_pixel;
    integer r;
    integer i;
    integer start_edge;
    reg [31:0] status;
    if (!$value$plusargs("pixel_start_edge=%d", start_edge))
      start_edge = 8;
    setup("short");
    prepare(0);
    ready_mode = 1;
    r = add_record(0, 64, REGISTERED);
    r = add_record(1, 0, BAD);
    rec_cut[r] = 2 * LINE_PIXELS + 500;
    r = add_record(2, 0, REGISTERED);
    rec_thresholds[0] = 1;
    fork
      begin : pixel_side
        send_record(0);
        send_record(1);
        // the frame goes on arriving through the reset, which drops it
        engine_owner = 0;
        for (i = 0; i < 3; i = i + 1)
          pixel_cycle(1, pixels[2 * LINE_PIXELS + 500 + i], 0, 0, 0, 1);
        #5.3;
        pix_rst_n = 1'b0;
        for (i = 3; i < 13; i = i + 1)
          pixel_cycle(1, pixels[2 * LINE_PIXELS + 500 + i], 0, 0, 0, 1);
        // release, with a pix_sof taken at the first edge after it and another at the 8th
        load_pixels(2);
        @(negedge pix_clk);
        pix_rst_n = 1'b1;
        note($sformatf("pix_rst_n released; pix_sof taken at rising pix_clk edges 1 and %0d after it", start_edge));
        pix_valid = 1'b1;
        pix_data = pixels[0];
        pix_sof = 1'b1;
        pix_eol = 1'b0;
        pix_eof = 1'b0;
        pixel_tag = -1;
        for (i = 1; i < start_edge - 1; i = i + 1)
          pixel_cycle(1, pixels[i], 0, 0, 0, -1);
        if (!rec_thresholds[2])
          fail("thresholds of frame 2 were not written before its start");
        rec_blank[2] = 0;
        // hand the port to the pixel engine only after edge 7, so that its
        // first falling edge sets up the pix_sof for edge 8 whichever
        // process the simulator runs first
        @(posedge pix_clk);
        send_record(2);
        pixel_idle(4);
      end
      begin : threshold_side
        while (!(threshold_trigger >= 0))
          @(bench_update);
        write_thresholds(1, 1);
        rec_thresholds[1] = 1;
        while (!(pixel_line_record == 1))
          @(bench_update);
        write_thresholds(2, 1);
        rec_thresholds[2] = 1;
      end
      begin : check_side
        wait_result(0, 0);
        check_registration(0);
        while (!(pixel_line_record == 2 && pixel_line >= 10))
          @(bench_update);
        read_reg(REG_STATUS, status);
        if (!status[0])
          fail($sformatf("the frame whose pix_sof came at pix_clk edge %0d after pix_rst_n rose is not being detected", start_edge));
        check_reg(REG_SKIP_COUNT, 32'h00010000, ALL_BITS, "SKIP_COUNT after the frame cut by pix_rst_n");
        check_reg(REG_PIXEL_DROPS, 0, ALL_BITS, "PIXEL_DROPS after pix_rst_n");
        wait_result(1, 2);
        check_registration(2);
      end
    join
    finish_stream(2000);
  endtask

  // hresetn, with the first transfer in the first cycle after it rises
  task automatic bus_reset_first_write(input [15:0] addr, input [31:0] data, input string when);
    integer accepted;
    bus_lock(0);
    accepted = bus_accepted;
    fork
      begin
        q_clear();
        q_write_word(REG_RANSAC_SEED, info(1, 7));
        ahb_run(1);
      end
      begin
        while (!(bus_accepted > accepted))
          @(bench_update);
        @(posedge hclk);
        #3.1;
        hresetn = 1'b0;
      end
    join
    if (!bus_aborted)
      fail($sformatf("the core write %s completed before hresetn; the abandoned access is not exercised", when));
    repeat (4) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
    q_clear();
    q_write_word(addr, data);
    q_read_word(addr, data, ALL_BITS);
    q_read_word(REG_IRQ_STATUS, 0, ALL_BITS);
    q_read_word(REG_IRQ_ENABLE, (addr == REG_IRQ_ENABLE) ? data : 0, ALL_BITS);
    ahb_run(0);
    q_check($sformatf("first transfers after hresetn %s", when));
    bus_unlock();
  endtask

  task automatic test_reset_bus;
    integer r;
    setup("short");
    prepare(0);
    ready_mode = 1;
    write_reg(REG_IRQ_ENABLE, 32'hF);
    r = add_record(0, 64, REGISTERED);
    r = add_record(1, blank_lines(3), REGISTERED);
    rec_thresholds[0] = 1;
    fork
      run_stream();
      begin
        // after a result, with the core's event toggle no longer at its reset value
        while (!(checks_done >= 1 && pixel_line_record == 1 && pixel_line >= 6))
          @(bench_update);
        bus_reset_first_write(REG_IRQ_ENABLE, 32'h1, "during a frame");
        check_irq(0, "after hresetn");
        while (!(rec_eof_cycle[1] >= 0))
          @(bench_update);
        core_wait(1500);
        bus_reset_first_write(REG_VESSEL_THRESHOLD, info(1, 3), "during registration");
        check_reg(REG_CONTROL, 32'h3, ALL_BITS, "CONTROL after hresetn");
        check_reg(REG_MATCH_WINDOW, info(1, 4), ALL_BITS, "MATCH_WINDOW after hresetn");
        check_reg(REG_INLIER_TOLERANCE, info(1, 6), ALL_BITS, "INLIER_TOLERANCE after hresetn");
        check_reg(REG_FRAME_COUNT, 1, ALL_BITS, "FRAME_COUNT after hresetn");
        write_reg(REG_IRQ_ENABLE, 32'h1);
        while (!(results_seen >= 2))
          @(bench_update);
        check_irq(1, "result after hresetn");
      end
    join
    check_map(29);
    finish_stream(2000);
  endtask

  // reset and run
  initial begin
    clk = 0;
    pix_clk = 0;
    hclk = 0;
    rst_n = 0;
    pix_rst_n = 0;
    hresetn = 0;
    pix_valid = 0;
    pix_sof = 0;
    pix_eol = 0;
    pix_eof = 0;
    pix_data = 0;
    hsel = 0;
    haddr = 0;
    htrans = TRANS_IDLE;
    hwrite = 0;
    hsize = 3'd2;
    hburst = 0;
    hprot = 4'b0011;
    hmastlock = 0;
    hwdata = 0;
    xf_ready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    errors = 0;
    coefficient_names = "ABCDEF";
    finishing = 0;
    sampled_ready = 1;
    sampled_resp = 0;
    sampled_rdata = 0;
    core_scale = 1.0;
    bus_period = 19.998;
    clk_stopped = 0;
    monitor_on = 0;
    core_cycle = 0;
    post_match_max = 0;
    post_match_count = 0;
    frame_total = 0;
    loaded_frame = -1;
    rec_count = 0;
    expect_head = 0;
    expect_tail = 0;
    results_seen = 0;
    checks_done = 0;
    exp_frame_count = 0;
    exp_bad = 0;
    exp_overrun = 0;
    exp_drops = 0;
    checker_irq = 1;
    pixel_drops_allowed = 0;
    pixel_tag = -1;
    engine_owner = 1;
    engine_busy = 0;
    engine_started = 0;
    engine_gap = 0;
    engine_record = -1;
    engine_blank = 0;
    pixel_line = -1;
    pixel_line_record = -1;
    threshold_trigger = -1;
    pixels_in_core_reset = 0;
    race_streams = 0;
    race_reads_on = 1;
    ready_mode = 0;
    ready_lfsr = 16'hB5E3;
    xf_pending = 0;
    xf_held = 0;
    q_count = 0;
    bus_accepted = 0;
    bus_aborted = 0;
    bus_busy = 0;
    bus_urgent = 0;
    bus_prot = 4'b0011;
    bus_burst = 3'b000;
    ahb_data_phase = 0;
    ahb_error_first = 0;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 12.5;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    pix_period = pixel_period_of(test_name);

    fork
      begin : watchdog
        real limit_ns;
        case (test_name)
          "workload": limit_ns = 16.0e6;
          "degenerate": limit_ns = 12.0e6;
          "draws": limit_ns = 12.0e6;
          "reset_core": limit_ns = 12.0e6;
          default: limit_ns = 8.0e6;
        endcase
        // verilator lint_off ZERODLY
        #(limit_ns);
        // verilator lint_on ZERODLY
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, limit_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload": test_workload();
      "short": test_short();
      "draws": test_draws();
      "degenerate": test_degenerate();
      "bad": test_bad();
      "overrun": test_overrun();
      "reset_core": test_reset_core();
      "reset_pixel": test_reset_pixel();
      "reset_bus": test_reset_bus();
      "bus": test_bus();
      "output": test_output();
      "bounds": test_bounds();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
