`timescale 1ns/1ps

module line_buffers_tb;

  localparam int LATENCY = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        pixel_valid = 1'b0;
  logic        pixel_sof = 1'b0;
  logic        pixel_eol = 1'b0;
  logic        pixel_eof = 1'b0;
  logic [7:0]  pixel_data = '0;
  logic        pixel_link_down = 1'b0;
  wire         datapath_enable;
  wire         column_valid;
  wire  [39:0] column_pixels;
  wire  [3:0]  column_tag;
  logic        vessel_valid = 1'b0;
  logic [7:0]  vessel = '0;
  logic [2:0]  vessel_pairs = '0;
  logic [3:0]  vessel_tag = '0;
  wire         vessel_column_valid;
  wire  [23:0] vessel_column;
  wire  [2:0]  vessel_column_pairs;
  wire  [9:0]  vessel_column_x;
  wire  [8:0]  vessel_column_y;
  wire         vessel_column_sof;
  wire         vessel_column_eof;
  wire         vessel_column_fault;

  line_buffers dut (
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

  always #6.25 clk = ~clk;

  int cycle = 0;
  int errors = 0;
  logic pixel_done = 1'b0;
  logic vessel_done = 1'b0;

  initial begin
    #40ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // pixel side reference: each line holds the newest row of its index mod 4

  typedef struct packed {
    logic        valid;
    logic [3:0]  tag;
    logic [39:0] pixels;
    logic [4:0]  known;
  } column_t;

  column_t    column_sent [8] = '{default: '0};
  logic [7:0] line_model [4][1024];
  logic       line_known [4][1024] = '{default: '{default: 1'b0}};
  int         model_x = 0;
  int         model_y = 0;
  logic       model_line_end = 1'b0;
  logic       last_sent_valid = 1'b0;
  int         last_sent_x = -1;
  int         last_sent_line = 0;
  logic       frame_open = 1'b0;
  int         faults_seen = 0;
  int         columns_checked = 0;

  task automatic pixel(input logic [7:0] data, input logic sof, input logic eol, input logic eof);
    column_t c;
    logic line_end;
    @(negedge clk);
    pixel_valid = 1'b1;
    pixel_sof = sof;
    pixel_eol = eol;
    pixel_eof = eof;
    pixel_data = data;
    pixel_link_down = 1'b0;
    if (sof) begin
      model_x = 0;
      model_y = 0;
    end else if (model_line_end) begin
      model_x = 0;
      model_y = (model_y + 1) % 512;
    end else begin
      model_x = (model_x + 1) % 1024;
    end
    line_end = eol | eof;
    model_line_end = line_end;
    c.valid = 1'b1;
    c.tag[0] = sof;
    c.tag[1] = line_end;
    c.tag[2] = eof;
    c.tag[3] = (line_end != (model_x == 1023)) || (line_end && !eof && model_y == 511);
    // a write that meets the next read of its own address is skipped
    if (last_sent_valid && last_sent_x == model_x) begin
      line_known[last_sent_line][model_x] = 1'b0;
    end
    c.pixels[39:32] = data;
    c.known[4] = 1'b1;
    for (int k = 1; k <= 4; k++) begin
      c.pixels[(4 - k) * 8 +: 8] = line_model[(model_y - k + 512) % 4][model_x];
      c.known[4 - k] = line_known[(model_y - k + 512) % 4][model_x];
    end
    line_model[model_y % 4][model_x] = data;
    line_known[model_y % 4][model_x] = 1'b1;
    last_sent_valid = 1'b1;
    last_sent_x = model_x;
    last_sent_line = model_y % 4;
    column_sent[cycle % 8] = c;
    if (sof) frame_open = 1'b1;
    if (eof) frame_open = 1'b0;
  endtask

  task automatic gap(input int cycles, input logic link_down);
    column_t c;
    repeat (cycles) begin
      @(negedge clk);
      pixel_valid = 1'b0;
      pixel_sof = 1'($urandom);
      pixel_eol = 1'($urandom);
      pixel_eof = 1'($urandom);
      pixel_link_down = link_down;
      c = '0;
      c.tag[3] = link_down && frame_open;
      if (link_down) frame_open = 1'b0;
      column_sent[cycle % 8] = c;
      last_sent_valid = 1'b0;
    end
  endtask

  always @(negedge clk) begin
    column_t c;
    if (rst_n && cycle > LATENCY + 2) begin
      c = column_sent[(cycle - LATENCY) % 8];
      if (column_valid !== c.valid || column_tag !== c.tag) begin
        $error("cycle %0d: column valid %b tag %b, expected %b %b", cycle, column_valid, column_tag, c.valid, c.tag);
        errors++;
      end
      if (column_tag[3]) faults_seen++;
      if (c.valid) begin
        for (int k = 0; k < 5; k++) begin
          if (c.known[k] && column_pixels[k * 8 +: 8] !== c.pixels[k * 8 +: 8]) begin
            $error("cycle %0d: column row %0d is %h, expected %h", cycle, k, column_pixels[k * 8 +: 8], c.pixels[k * 8 +: 8]);
            errors++;
          end
        end
        if (c.known == 5'b11111) columns_checked++;
      end
      column_sent[(cycle - LATENCY) % 8] = '0;
    end
  end

  // the clock enable covers every frame and a drain after it
  int since_close = 1000;
  logic enable_frame = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if ((enable_frame || since_close < 20) && !datapath_enable) begin
        $error("cycle %0d: datapath clock off inside a frame or its drain", cycle);
        errors++;
      end
      if (!enable_frame && since_close > 40 && datapath_enable) begin
        $error("cycle %0d: datapath clock on outside frames", cycle);
        errors++;
      end
    end
  end

  always @(posedge clk) begin
    if (pixel_valid && pixel_sof) begin
      enable_frame <= 1'b1;
    end else if (enable_frame && ((pixel_valid && pixel_eof) || pixel_link_down)) begin
      enable_frame <= 1'b0;
      since_close <= 0;
    end else begin
      since_close <= since_close + 1;
    end
  end

  // vesselness side reference

  typedef struct packed {
    logic        valid;
    logic [2:0]  flags;
    logic [23:0] column;
    logic [2:0]  pairs;
    logic [9:0]  x;
    logic [8:0]  y;
    logic [1:0]  known;
  } vessel_t;

  vessel_t    vessel_sent [8] = '{default: '0};
  logic [7:0] vessel_model [2][1024];
  logic       vessel_known [2][1024] = '{default: '{default: 1'b0}};
  int         vessel_x = 0;
  int         vessel_y = 0;
  logic       vessel_line_end = 1'b0;
  logic       vessel_last_valid = 1'b0;
  int         vessel_last_x = -1;
  int         vessel_last_line = 0;
  int         vessels_checked = 0;

  task automatic vessel_item(input logic valid, input logic sof, input logic eol, input logic eof, input logic fault);
    vessel_t s;
    logic [7:0] value = 8'($urandom);
    logic [2:0] pairs = 3'($urandom);
    @(negedge clk);
    vessel_valid = valid;
    vessel = value;
    vessel_pairs = pairs;
    vessel_tag = {fault, eof & valid, eol & valid, sof & valid};
    s = '0;
    s.valid = valid;
    s.flags = {fault, eof & valid, sof & valid};
    if (valid) begin
      if (sof) begin
        vessel_x = 0;
        vessel_y = 0;
      end else if (vessel_line_end) begin
        vessel_x = 0;
        vessel_y = (vessel_y + 1) % 512;
      end else begin
        vessel_x = (vessel_x + 1) % 1024;
      end
      vessel_line_end = eol;
      if (vessel_last_valid && vessel_last_x == vessel_x) begin
        vessel_known[vessel_last_line][vessel_x] = 1'b0;
      end
      s.x = 10'(vessel_x);
      s.y = 9'(vessel_y);
      s.pairs = pairs;
      s.column[7:0] = value;
      s.column[15:8] = vessel_model[(vessel_y + 1) % 2][vessel_x];
      s.column[23:16] = vessel_model[vessel_y % 2][vessel_x];
      s.known = {vessel_known[vessel_y % 2][vessel_x], vessel_known[(vessel_y + 1) % 2][vessel_x]};
      vessel_model[vessel_y % 2][vessel_x] = value;
      vessel_known[vessel_y % 2][vessel_x] = 1'b1;
      vessel_last_x = vessel_x;
      vessel_last_line = vessel_y % 2;
    end
    vessel_last_valid = valid;
    vessel_sent[cycle % 8] = s;
  endtask

  always @(negedge clk) begin
    vessel_t s;
    if (rst_n && cycle > LATENCY + 2) begin
      s = vessel_sent[(cycle - LATENCY) % 8];
      if (vessel_column_valid !== s.valid
          || {vessel_column_fault, vessel_column_eof, vessel_column_sof} !== s.flags) begin
        $error("cycle %0d: vessel valid %b flags %b, expected %b %b", cycle, vessel_column_valid,
               {vessel_column_fault, vessel_column_eof, vessel_column_sof}, s.valid, s.flags);
        errors++;
      end
      if (s.valid) begin
        if (vessel_column_x !== s.x || vessel_column_y !== s.y || vessel_column_pairs !== s.pairs
            || vessel_column[7:0] !== s.column[7:0]
            || (s.known[0] && vessel_column[15:8] !== s.column[15:8])
            || (s.known[1] && vessel_column[23:16] !== s.column[23:16])) begin
          $error("cycle %0d: vessel column %h at %0d,%0d pairs %b, expected %h at %0d,%0d pairs %b", cycle,
                 vessel_column, vessel_column_x, vessel_column_y, vessel_column_pairs, s.column, s.x, s.y, s.pairs);
          errors++;
        end
        if (s.known == 2'b11) vessels_checked++;
      end
      vessel_sent[(cycle - LATENCY) % 8] = '0;
    end
  end

  // no macro is written and read at one address in one cycle
  int collisions_avoided = 0;

  always @(posedge clk) begin
    if (dut.pixel_line[0].u_sram.write_enable && dut.pixel_line[0].u_sram.read_enable
        && dut.pixel_line[0].u_sram.write_address == dut.pixel_line[0].u_sram.read_address) begin
      $error("pixel line 0: write and read of address %0d in one cycle", dut.pixel_line[0].u_sram.read_address);
      errors++;
    end
    if (dut.pixel_line[1].u_sram.write_enable && dut.pixel_line[1].u_sram.read_enable
        && dut.pixel_line[1].u_sram.write_address == dut.pixel_line[1].u_sram.read_address) begin
      $error("pixel line 1: write and read of one address in one cycle");
      errors++;
    end
    if (dut.pixel_line[2].u_sram.write_enable && dut.pixel_line[2].u_sram.read_enable
        && dut.pixel_line[2].u_sram.write_address == dut.pixel_line[2].u_sram.read_address) begin
      $error("pixel line 2: write and read of one address in one cycle");
      errors++;
    end
    if (dut.pixel_line[3].u_sram.write_enable && dut.pixel_line[3].u_sram.read_enable
        && dut.pixel_line[3].u_sram.write_address == dut.pixel_line[3].u_sram.read_address) begin
      $error("pixel line 3: write and read of one address in one cycle");
      errors++;
    end
    if (dut.vessel_line[0].u_sram.write_enable && dut.vessel_line[0].u_sram.read_enable
        && dut.vessel_line[0].u_sram.write_address == dut.vessel_line[0].u_sram.read_address) begin
      $error("vessel line 0: write and read of one address in one cycle");
      errors++;
    end
    if (dut.vessel_line[1].u_sram.write_enable && dut.vessel_line[1].u_sram.read_enable
        && dut.vessel_line[1].u_sram.write_address == dut.vessel_line[1].u_sram.read_address) begin
      $error("vessel line 1: write and read of one address in one cycle");
      errors++;
    end
    if (dut.write_valid && dut.write_blocked) collisions_avoided++;
  end

  // frames: lines is the line count, bad_line a line sent with bad_length pixels
  task automatic frame(input int lines, input int bad_line, input int bad_length, input int gap_percent);
    for (int y = 0; y < lines; y++) begin
      int length = (y == bad_line) ? bad_length : 1024;
      for (int x = 0; x < length; x++) begin
        pixel(8'($urandom), x == 0 && y == 0, x == length - 1, x == length - 1 && y == lines - 1);
        if ($urandom % 100 < gap_percent) gap(1 + $urandom % 2, 1'b0);
      end
    end
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    gap(4, 1'b0);

    // clean frames, back to back and with gaps
    frame(9, -1, 0, 0);
    frame(6, -1, 0, 30);
    gap(50, 1'b0);
    frame(5, -1, 0, 10);

    // a short line, a long line, and a frame of 513 lines
    frame(6, 2, 1000, 5);
    gap(3, 1'b0);
    frame(6, 4, 1030, 5);
    frame(513, -1, 0, 0);

    // a frame cut by the link, and a drop of the link between frames
    for (int x = 0; x < 1500; x++) begin
      pixel(8'($urandom), x == 0, x % 1024 == 1023, 1'b0);
    end
    gap(3, 1'b1);
    gap(3, 1'b0);
    gap(2, 1'b1);
    gap(60, 1'b0);

    // lines of one pixel, back to back, then a frame that reads them
    for (int y = 0; y < 12; y++) begin
      pixel(8'($urandom), y == 0, 1'b1, y == 11);
    end
    frame(6, -1, 0, 20);
    gap(60, 1'b0);

    if (columns_checked < 20000 || faults_seen < 5 || collisions_avoided < 8) begin
      $error("too little checked: %0d columns, %0d faults, %0d collisions", columns_checked, faults_seen,
             collisions_avoided);
      errors++;
    end
    $display("pixel side: %0d columns, %0d faults, %0d writes held back", columns_checked, faults_seen,
             collisions_avoided);
    pixel_done = 1'b1;
  end

  // vesselness stream: lines of random length, some of one item, and gaps
  initial begin
    wait (rst_n);
    repeat (2) @(negedge clk);
    for (int run = 0; run < 40; run++) begin
      int lines;
      lines = 2 + $urandom % 6;
      for (int y = 0; y < lines; y++) begin
        int length;
        length = (run % 5 == 4) ? 1 : ((run % 5 == 3) ? 1020 + $urandom % 10 : 1 + $urandom % 1100);
        for (int x = 0; x < length; x++) begin
          vessel_item(1'b1, x == 0 && y == 0, x == length - 1, x == length - 1 && y == lines - 1, 1'($urandom % 97 == 0));
          if ($urandom % 4 == 0) vessel_item(1'b0, 1'b0, 1'b0, 1'b0, 1'($urandom % 7 == 0));
        end
      end
    end
    repeat (8) vessel_item(1'b0, 1'b0, 1'b0, 1'b0, 1'b0);
    $display("vessel side: %0d columns", vessels_checked);
    if (vessels_checked < 10000) begin
      $error("too few vessel columns checked");
      errors++;
    end
    vessel_done = 1'b1;
  end

  initial begin
    wait (pixel_done && vessel_done);
    $display("%0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
