`timescale 1ns/1ps

module match_sampler_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         load = 1'b0;
  logic [15:0]  seed = 16'd0;
  logic [8:0]   match_count = 9'd0;
  logic [255:0] matched_map = 256'd0;
  logic         start = 1'b0;

  wire [7:0] sample0;
  wire [7:0] sample1;
  wire [7:0] sample2;
  wire       busy;

  always #6.25 clk = ~clk;

  match_sampler dut (
    .clk(clk),
    .rst_n(rst_n),
    .load(load),
    .seed(seed),
    .match_count(match_count),
    .matched_map(matched_map),
    .start(start),
    .sample0(sample0),
    .sample1(sample1),
    .sample2(sample2),
    .busy(busy)
  );

  // the specification's draw rules
  logic [15:0] state;
  integer      ranks [0:2];

  function automatic logic [15:0] step(logic [15:0] value);
    step = {1'b0, value[15:1]} ^ (value[0] ? 16'hb400 : 16'h0000);
  endfunction

  task automatic reference_ranks;
    integer raw [0:2];
    integer j;
    integer low;
    integer high;
    integer t;
    begin
      for (j = 0; j < 3; j = j + 1) begin
        state = step(state);
        raw[j] = (integer'(state) * (integer'(match_count) - j)) >>> 16;
      end
      ranks[0] = raw[0];
      ranks[1] = raw[1] + ((raw[1] >= ranks[0]) ? 1 : 0);
      low = (ranks[0] < ranks[1]) ? ranks[0] : ranks[1];
      high = (ranks[0] < ranks[1]) ? ranks[1] : ranks[0];
      t = raw[2];
      if (t >= low)
        t = t + 1;
      if (t >= high)
        t = t + 1;
      ranks[2] = t;
    end
  endtask

  function automatic integer entry_of_rank(integer rank);
    integer index;
    integer seen;
    begin
      entry_of_rank = -1;
      seen = 0;
      for (index = 0; index < 256; index = index + 1) begin
        if (matched_map[index]) begin
          if (seen == rank && entry_of_rank < 0)
            entry_of_rank = index;
          seen = seen + 1;
        end
      end
    end
  endfunction

  integer hypotheses = 0;
  integer errors = 0;
  integer longest = 0;

  task automatic run_set(input logic [15:0] set_seed, input integer count);
    integer h;
    integer cycles;
    integer expected [0:2];
    integer j;
    begin
      seed = set_seed;
      match_count = count;
      state = (set_seed == 16'd0) ? 16'hace1 : set_seed;
      $display("DRAWSET %0d %0d %h", set_seed, count, matched_map);
      @(negedge clk);
      load = 1'b1;
      @(negedge clk);
      load = 1'b0;
      for (h = 0; h < 64; h = h + 1) begin
        reference_ranks();
        for (j = 0; j < 3; j = j + 1)
          expected[j] = entry_of_rank(ranks[j]);
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        cycles = 1;
        while (busy) begin
          @(negedge clk);
          cycles = cycles + 1;
        end
        if (cycles > longest)
          longest = cycles;
        hypotheses = hypotheses + 1;
        $display("DRAW %0d %0d %0d %0d", h, sample0, sample1, sample2);
        if (sample0 != expected[0] || sample1 != expected[1] || sample2 != expected[2]) begin
          errors = errors + 1;
          if (errors <= 10)
            $display("MISMATCH seed %h M %0d hypothesis %0d: got %0d %0d %0d, expected %0d %0d %0d",
                     set_seed, count, h, sample0, sample1, sample2, expected[0], expected[1], expected[2]);
        end
      end
    end
  endtask

  // a map with a given number of matched entries below a given count
  task automatic random_map(input integer count, input integer below);
    integer placed;
    integer index;
    begin
      matched_map = 256'd0;
      placed = 0;
      while (placed < count) begin
        index = $urandom_range(0, below - 1);
        if (!matched_map[index]) begin
          matched_map[index] = 1'b1;
          placed = placed + 1;
        end
      end
    end
  endtask

  integer round;
  integer count;
  integer below;

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // three matches among 256, entry 0 among them
    matched_map = 256'd0;
    matched_map[0] = 1'b1;
    matched_map[97] = 1'b1;
    matched_map[255] = 1'b1;
    run_set(16'hace1, 3);

    // three matches at the far end, the longest search
    matched_map = 256'd0;
    matched_map[253] = 1'b1;
    matched_map[254] = 1'b1;
    matched_map[255] = 1'b1;
    run_set(16'h0000, 3);

    // every entry matched, and twelve of twelve
    matched_map = {256{1'b1}};
    run_set(16'h1234, 256);
    matched_map = 256'hfff;
    run_set(16'hffff, 12);

    random_map(4, 256);
    run_set(16'h0001, 4);
    random_map(24, 64);
    run_set(16'h8000, 24);

    for (round = 0; round < 40; round = round + 1) begin
      below = $urandom_range(3, 256);
      count = $urandom_range(3, below);
      random_map(count, below);
      run_set($urandom, count);
    end

    $display("match_sampler: %0d hypotheses, %0d mismatches, longest draw %0d cycles", hypotheses, errors, longest);
    if (errors == 0 && longest <= 100)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #20ms;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

endmodule
