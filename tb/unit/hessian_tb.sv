`timescale 1ns/1ps

module hessian_tb;

  localparam int LATENCY = 6;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        datapath_enable = 1'b0;
  logic        column_valid = 1'b0;
  logic [39:0] column_pixels = '0;
  logic [3:0]  column_tag = '0;
  wire         vessel_valid;
  wire  [7:0]  vessel;
  wire  [2:0]  vessel_pairs;
  wire  [3:0]  vessel_tag;

  hessian dut (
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

  always #6.25 clk = ~clk;

  // reference, written from the specification's formulas
  function automatic int vesselness(input logic [7:0] window [5][5]);
    int weight [5] = '{1, 4, 6, 4, 1};
    int dxx = 0;
    int dyy = 0;
    int dxy = 0;
    int det;
    int tr;
    int r;
    for (int j = 0; j < 5; j++) begin
      dxx += weight[j] * (int'(window[0][j]) - 2 * int'(window[2][j]) + int'(window[4][j]));
    end
    for (int i = 0; i < 5; i++) begin
      dyy += weight[i] * (int'(window[i][0]) - 2 * int'(window[i][2]) + int'(window[i][4]));
    end
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        if (i != 2 && j != 2) begin
          dxy += ((i < 2) == (j < 2) ? 1 : -1) * int'(window[i][j]);
        end
      end
    end
    dxy *= 2;
    det = dxx * dyy - dxy * dxy;
    tr = dxx + dyy;
    r = det - (tr * tr) / 16;
    if (tr <= 0 || r <= 0) begin
      return 0;
    end
    return (r / 1024 > 255) ? 255 : r / 1024;
  endfunction

  // stream state; columns are indexed [column][row], row 0 the top
  logic [7:0] columns [$][5];
  int         expected_v [$];
  logic [3:0] expected_pairs [$];
  int         directed_v [$];
  logic       sent_valid [64];
  logic [3:0] sent_tag [64];
  int         cycle = 0;
  int         errors = 0;
  int         checked = 0;
  int         saturated = 0;
  int         zeros = 0;

  task automatic send_column(input logic [7:0] rows [5], input logic [3:0] tag);
    logic [7:0] window [5][5];
    @(negedge clk);
    column_valid = 1'b1;
    column_pixels = {rows[4], rows[3], rows[2], rows[1], rows[0]};
    column_tag = tag;
    columns.push_back(rows);
    if (columns.size() >= 5) begin
      for (int i = 0; i < 5; i++) begin
        window[i] = columns[columns.size() - 5 + i];
      end
      expected_v.push_back(vesselness(window));
    end else begin
      expected_v.push_back(-1);
    end
    if (columns.size() >= 2) begin
      expected_pairs.push_back({1'b1, columns[columns.size() - 2][1] > rows[1], rows[1] > rows[2], rows[1] > rows[0]});
    end else begin
      expected_pairs.push_back(4'b0000);
    end
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) begin
      @(negedge clk);
      column_valid = 1'b0;
      column_tag = 4'($urandom);
    end
  endtask

  // inputs are driven after the falling edge and belong to the next rising edge
  always @(posedge clk) begin
    cycle <= cycle + 1;
    sent_valid[cycle % 64] <= column_valid;
    sent_tag[cycle % 64] <= column_tag;
  end

  always @(negedge clk) begin
    if (rst_n && cycle > LATENCY) begin
      if (vessel_valid !== sent_valid[(cycle - LATENCY) % 64] || vessel_tag !== sent_tag[(cycle - LATENCY) % 64]) begin
        $error("cycle %0d: valid %b tag %h, expected %b %h", cycle, vessel_valid, vessel_tag,
               sent_valid[(cycle - LATENCY) % 64], sent_tag[(cycle - LATENCY) % 64]);
        errors++;
      end
      if (vessel_valid) begin
        int v;
        logic [3:0] pairs;
        v = expected_v.pop_front();
        pairs = expected_pairs.pop_front();
        if (v >= 0) begin
          checked++;
          if (v == 255) saturated++;
          if (v == 0) zeros++;
          if (vessel !== 8'(v)) begin
            $error("cycle %0d: v %0d, expected %0d", cycle, vessel, v);
            errors++;
          end
          if (directed_v.size() > 0 && expected_v.size() == 0) begin
            int want;
            want = directed_v.pop_front();
            if (want != v || vessel !== 8'(want)) begin
              $error("directed patch: v %0d, reference %0d, expected %0d", vessel, v, want);
              errors++;
            end
          end
        end
        if (pairs[3] && vessel_pairs !== pairs[2:0]) begin
          $error("cycle %0d: pairs %b, expected %b", cycle, vessel_pairs, pairs[2:0]);
          errors++;
        end
      end
    end
  end

  // one directed patch: five columns, then a pause that empties the stream
  task automatic patch(input int c [5][5], input int v);
    logic [7:0] rows [5];
    columns.delete();
    for (int i = 0; i < 5; i++) begin
      for (int j = 0; j < 5; j++) begin
        rows[j] = 8'(c[i][j]);
      end
      send_column(rows, 4'd0);
    end
    directed_v.push_back(v);
    idle(LATENCY + 2);
  endtask

  function automatic logic [7:0] sample(input int style, input int i, input int j);
    case (style)
      0: return 8'($urandom);
      1: return ($urandom % 2) ? 8'd255 : 8'd0;
      2: return 8'(128 + int'($urandom % 9) - 4 - ((i % 7 == 3 || j == 2) ? 40 : 0));
      3: return (j == 2) ? 8'($urandom % 16) : 8'(240 + $urandom % 16);
      default: return ((i + j) % 2) ? 8'd255 : 8'd0;
    endcase
  endfunction

  initial begin
    logic [7:0] rows [5];
    int watchdog;
    int c0 [5][5] = '{'{140, 134, 135, 134, 134}, '{143, 137, 129, 135, 142}, '{132, 138, 123, 130, 133},
                      '{134, 132, 135, 140, 136}, '{142, 141, 138, 139, 144}};
    int c1 [5][5] = '{'{70, 67, 64, 69, 71}, '{65, 58, 50, 58, 62}, '{56, 53, 37, 50, 61},
                      '{62, 62, 53, 65, 60}, '{61, 61, 64, 68, 69}};
    int c2 [5][5] = '{'{185, 178, 178, 181, 183}, '{178, 178, 171, 174, 176}, '{168, 170, 143, 164, 167},
                      '{172, 168, 170, 178, 178}, '{177, 171, 176, 177, 178}};
    int c3 [5][5] = '{'{73, 65, 66, 62, 70}, '{69, 62, 56, 63, 59}, '{68, 56, 33, 52, 57},
                      '{67, 57, 53, 57, 59}, '{67, 66, 57, 64, 70}};
    // r = 8191, 12288, 920, 261116 and 261128: each side of a step of v
    int c4 [5][5] = '{'{177, 174, 168, 168, 172}, '{171, 171, 165, 168, 172}, '{177, 162, 162, 174, 162},
                      '{165, 169, 170, 167, 172}, '{176, 165, 162, 172, 172}};
    int c5 [5][5] = '{'{153, 137, 146, 140, 148}, '{151, 139, 149, 146, 152}, '{138, 146, 133, 146, 141},
                      '{152, 144, 146, 149, 144}, '{142, 147, 142, 151, 147}};
    int c6 [5][5] = '{'{110, 122, 110, 118, 128}, '{115, 124, 124, 123, 124}, '{109, 118, 110, 112, 122},
                      '{110, 117, 118, 115, 122}, '{123, 120, 117, 113, 119}};
    int c7 [5][5] = '{'{34, 22, 13, 31, 35}, '{30, 12, 11, 13, 18}, '{25, 13, 0, 0, 26},
                      '{19, 27, 0, 13, 19}, '{26, 32, 25, 19, 35}};
    int c8 [5][5] = '{'{37, 44, 40, 34, 39}, '{44, 22, 15, 36, 27}, '{31, 21, 0, 27, 27},
                      '{39, 30, 30, 33, 26}, '{37, 32, 37, 30, 33}};

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    datapath_enable = 1'b1;
    idle(2);

    // patches whose values were worked out separately from the formulas
    patch(c0, 40);
    patch(c1, 192);
    patch(c2, 173);
    patch(c3, 208);
    patch(c4, 7);
    patch(c5, 12);
    patch(c6, 0);
    patch(c7, 254);
    patch(c8, 255);

    // random streams of several kinds, with gaps and a gated clock between them
    for (int run = 0; run < 40; run++) begin
      int style = run % 5;
      int length = 200 + $urandom % 400;
      columns.delete();
      for (int i = 0; i < length; i++) begin
        for (int j = 0; j < 5; j++) begin
          rows[j] = sample(style, i, j);
        end
        send_column(rows, 4'($urandom));
        if ($urandom % 3 == 0) begin
          idle(1 + $urandom % 3);
        end
      end
      idle(LATENCY + 1);
      @(negedge clk);
      datapath_enable = 1'b0;
      idle(5 + $urandom % 20);
      datapath_enable = 1'b1;
      idle(1);
    end

    idle(LATENCY + 4);
    if (expected_v.size() != 0) begin
      $error("%0d results missing", expected_v.size());
      errors++;
    end
    if (directed_v.size() != 0) begin
      $error("%0d directed patches not checked", directed_v.size());
      errors++;
    end
    $display("checked %0d windows, %0d saturated, %0d zero", checked, saturated, zeros);
    if (errors == 0 && checked > 1000 && saturated > 100 && checked - saturated - zeros > 100) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
