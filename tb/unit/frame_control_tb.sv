`timescale 1ns/1ps

module frame_control_tb;

  reg clk = 1'b0;
  reg rst_n = 1'b0;

  always #6.25 clk = ~clk;

  reg         frame_start = 1'b0;
  reg         frame_end = 1'b0;
  reg         frame_bad = 1'b0;
  reg         frame_overrun = 1'b0;
  reg  [8:0]  frame_keypoints = 9'd0;
  reg  [9:0]  cfg_window_x = 10'd0;
  reg  [8:0]  cfg_window_y = 9'd0;
  reg  [5:0]  cfg_max_distance = 6'd0;
  reg  [7:0]  cfg_tolerance = 8'd0;
  reg  [15:0] cfg_seed = 16'd0;
  wire        registration_busy;
  wire        match_start;
  wire [8:0]  match_keypoints;
  wire [9:0]  match_window_x;
  wire [8:0]  match_window_y;
  wire [5:0]  match_max_distance;
  reg         match_done = 1'b0;
  reg  [8:0]  match_total = 9'd0;
  wire        ransac_start;
  wire [8:0]  ransac_keypoints;
  wire [8:0]  ransac_matches;
  wire [7:0]  ransac_tolerance;
  wire [15:0] ransac_seed;
  reg         ransac_done = 1'b0;
  wire        result_valid;
  wire        frame_skipped_bad;
  wire        frame_skipped_overrun;
  wire        frame_registered;
  wire [8:0]  registered_keypoints;
  wire [8:0]  registered_matches;
  wire        phase_detecting;
  wire        phase_matching;
  wire        phase_ransac;

  frame_control dut (
    .clk(clk),
    .rst_n(rst_n),
    .frame_start(frame_start),
    .frame_end(frame_end),
    .frame_bad(frame_bad),
    .frame_overrun(frame_overrun),
    .frame_keypoints(frame_keypoints),
    .cfg_window_x(cfg_window_x),
    .cfg_window_y(cfg_window_y),
    .cfg_max_distance(cfg_max_distance),
    .cfg_tolerance(cfg_tolerance),
    .cfg_seed(cfg_seed),
    .registration_busy(registration_busy),
    .match_start(match_start),
    .match_keypoints(match_keypoints),
    .match_window_x(match_window_x),
    .match_window_y(match_window_y),
    .match_max_distance(match_max_distance),
    .match_done(match_done),
    .match_total(match_total),
    .ransac_start(ransac_start),
    .ransac_keypoints(ransac_keypoints),
    .ransac_matches(ransac_matches),
    .ransac_tolerance(ransac_tolerance),
    .ransac_seed(ransac_seed),
    .ransac_done(ransac_done),
    .result_valid(result_valid),
    .frame_skipped_bad(frame_skipped_bad),
    .frame_skipped_overrun(frame_skipped_overrun),
    .frame_registered(frame_registered),
    .registered_keypoints(registered_keypoints),
    .registered_matches(registered_matches),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac)
  );

  integer errors = 0;

  task automatic fail(input string text);
    errors = errors + 1;
    $display("BENCH FAIL %0t %s", $time, text);
  endtask

  // a threshold set, packed as the bank holds it
  function automatic [48:0] settings(input integer number);
    return {10'(number * 37 + 5), 9'(number * 11 + 3), 6'(number * 5 + 1), 8'(number * 3 + 2), 16'(number * 4099 + 7)};
  endfunction

  task automatic apply_settings(input integer number);
    {cfg_window_x, cfg_window_y, cfg_max_distance, cfg_tolerance, cfg_seed} = settings(number);
  endtask

  // matcher and ransac stand-ins
  integer match_cycles = 40;
  integer ransac_cycles = 30;
  integer matches_to_give = 0;
  integer match_starts = 0;
  integer ransac_starts = 0;
  integer results = 0;
  integer skipped_bad = 0;
  integer skipped_overrun = 0;
  reg [48:0] match_bank;
  reg [8:0]  match_k;
  reg [48:0] ransac_bank;
  integer    resets = 0;

  always @(negedge rst_n)
    resets = resets + 1;

  always @(posedge clk) begin
    if (rst_n && match_start) begin
      match_starts = match_starts + 1;
      match_bank = {match_window_x, match_window_y, match_max_distance, ransac_tolerance, ransac_seed};
      match_k = match_keypoints;
      fork
        automatic integer generation = resets;
        begin
          repeat (match_cycles) @(negedge clk);
          if (generation == resets) begin
            if ({match_window_x, match_window_y, match_max_distance, ransac_tolerance, ransac_seed} !== match_bank
                || match_keypoints !== match_k)
              fail("registration bank changed during matching");
            match_total = matches_to_give[8:0];
            match_done = 1'b1;
            @(negedge clk);
            match_done = 1'b0;
          end
        end
      join_none
    end
    if (rst_n && ransac_start) begin
      ransac_starts = ransac_starts + 1;
      ransac_bank = {match_window_x, match_window_y, match_max_distance, ransac_tolerance, ransac_seed};
      if (ransac_matches !== matches_to_give[8:0])
        fail($sformatf("ransac_matches %0d, expected %0d", ransac_matches, matches_to_give));
      if (ransac_keypoints !== match_k)
        fail("ransac_keypoints differs from match_keypoints");
      fork
        automatic integer generation = resets;
        begin
          repeat ((matches_to_give < 3) ? 3 : ransac_cycles) @(negedge clk);
          if (generation == resets) begin
            if ({match_window_x, match_window_y, match_max_distance, ransac_tolerance, ransac_seed} !== ransac_bank)
              fail("registration bank changed during ransac");
            ransac_done = 1'b1;
            @(negedge clk);
            ransac_done = 1'b0;
          end
        end
      join_none
    end
    if (rst_n && result_valid)
      results = results + 1;
    if (rst_n && frame_skipped_bad)
      skipped_bad = skipped_bad + 1;
    if (rst_n && frame_skipped_overrun)
      skipped_overrun = skipped_overrun + 1;
  end

  // levels and pulses
  always @(posedge clk) begin
    if (rst_n && $isunknown({registration_busy, match_start, match_keypoints, match_window_x, match_window_y,
                             match_max_distance, ransac_start, ransac_keypoints, ransac_matches,
                             ransac_tolerance, ransac_seed, result_valid, frame_skipped_bad,
                             frame_skipped_overrun, frame_registered, registered_keypoints,
                             registered_matches, phase_detecting, phase_matching, phase_ransac}))
      fail("unknown output");
  end

  reg last_match_start = 1'b0;
  reg last_ransac_start = 1'b0;
  reg last_result = 1'b0;
  reg last_busy = 1'b0;
  reg last_ransac_done = 1'b0;
  reg last_match_done = 1'b0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (registration_busy !== (phase_matching | phase_ransac))
        fail("registration_busy is not matching or ransac");
      if (phase_matching && phase_ransac)
        fail("two phases at once");
      if (last_match_start && match_start)
        fail("match_start longer than a cycle");
      if (match_start && !phase_matching)
        fail("match_start outside the matching phase");
      if (ransac_start !== last_match_done)
        fail("ransac_start is not the cycle after match_done");
      if (result_valid !== last_ransac_done)
        fail("result_valid is not the cycle after ransac_done");
      if (frame_registered !== result_valid)
        fail("frame_registered differs from result_valid");
      if (result_valid && registration_busy)
        fail("registration_busy still high with result_valid");
      if (last_busy && !registration_busy && !result_valid)
        fail("registration_busy fell without a result");
    end
    last_match_start <= match_start;
    last_ransac_start <= ransac_start;
    last_result <= result_valid;
    last_busy <= registration_busy;
    last_ransac_done <= ransac_done;
    last_match_done <= match_done;
  end

  // front end stand-in
  task automatic start_frame(input integer number);
    @(negedge clk);
    frame_start = 1'b1;
    @(negedge clk);
    frame_start = 1'b0;
    apply_settings(number + 100);
  endtask

  task automatic end_frame(input integer keypoints, input reg bad, input reg overrun, input reg with_start,
                           input integer next_number);
    @(negedge clk);
    frame_end = 1'b1;
    frame_bad = bad;
    frame_overrun = overrun;
    frame_keypoints = keypoints[8:0];
    if (with_start) begin
      apply_settings(next_number);
      frame_start = 1'b1;
    end
    @(negedge clk);
    frame_end = 1'b0;
    frame_bad = 1'b0;
    frame_overrun = 1'b0;
    frame_start = 1'b0;
    if (with_start)
      apply_settings(next_number + 100);
  endtask

  integer starts_checked = 0;
  integer results_checked = 0;

  task automatic expect_registration(input integer number, input integer keypoints, input integer match_count);
    integer wait_cycles;
    matches_to_give = match_count;
    wait_cycles = 0;
    while (match_starts == starts_checked && wait_cycles < 5) begin
      @(posedge clk);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    if (match_starts != starts_checked + 1) begin
      fail($sformatf("frame %0d: %0d match starts, expected one", number, match_starts - starts_checked));
      return;
    end
    starts_checked = match_starts;
    if (match_k !== keypoints[8:0])
      fail($sformatf("match_keypoints %0d, expected %0d", match_k, keypoints));
    if (match_bank !== settings(number))
      fail($sformatf("frame %0d registered with the wrong thresholds", number));
    while (results == results_checked && wait_cycles < 10000) begin
      @(posedge clk);
      #1;
      wait_cycles = wait_cycles + 1;
    end
    results_checked = results;
    if (registered_keypoints !== keypoints[8:0] || registered_matches !== match_count[8:0])
      fail("registered K or M wrong");
  endtask

  task automatic wait_idle();
    while (registration_busy || result_valid)
      @(posedge clk);
    @(posedge clk);
  endtask

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;

    // good frame, threshold written mid-frame
    apply_settings(1);
    start_frame(1);
    if (!phase_detecting)
      fail("phase_detecting low in a frame");
    repeat (20) @(negedge clk);
    end_frame(50, 1'b0, 1'b0, 1'b0, 0);
    if (phase_detecting)
      fail("phase_detecting high after the frame");
    expect_registration(1, 50, 10);
    wait_idle();

    // bad and overrun frames
    apply_settings(2);
    start_frame(2);
    end_frame(20, 1'b1, 1'b0, 1'b0, 0);
    start_frame(3);
    end_frame(20, 1'b0, 1'b1, 1'b0, 0);
    start_frame(4);
    end_frame(20, 1'b1, 1'b1, 1'b0, 0);
    repeat (5) @(posedge clk);
    #1;
    if (match_starts != 1 || skipped_bad != 2 || skipped_overrun != 1)
      fail($sformatf("skips: %0d starts, %0d bad, %0d overrun", match_starts, skipped_bad, skipped_overrun));

    // a frame that ends during registration is overrun; the registered one completes
    match_cycles = 300;
    matches_to_give = 120;
    apply_settings(5);
    start_frame(5);
    end_frame(200, 1'b0, 1'b0, 1'b0, 0);
    apply_settings(6);
    start_frame(6);
    repeat (30) @(negedge clk);
    end_frame(7, 1'b0, 1'b0, 1'b0, 0);
    expect_registration(5, 200, 120);
    if (skipped_overrun != 2)
      fail("frame ended during registration was not overrun");
    wait_idle();

    // end and start in one cycle, then that frame's end alone
    apply_settings(18);
    start_frame(18);
    end_frame(18, 1'b0, 1'b0, 1'b1, 19);
    expect_registration(18, 18, 3);
    wait_idle();
    end_frame(19, 1'b0, 1'b0, 1'b0, 0);
    expect_registration(19, 19, 3);
    if (phase_detecting)
      fail("phase_detecting high with no frame open");
    wait_idle();

    // no keypoints
    apply_settings(15);
    start_frame(15);
    end_frame(0, 1'b0, 1'b0, 1'b0, 0);
    expect_registration(15, 0, 0);
    wait_idle();

    // core reset during registration, then a frame in the first cycle after it
    match_cycles = 200;
    apply_settings(16);
    start_frame(16);
    end_frame(30, 1'b0, 1'b0, 1'b0, 0);
    repeat (50) @(negedge clk);
    rst_n = 1'b0;
    #1;
    if (registration_busy || phase_detecting || match_start || ransac_start || result_valid)
      fail("levels not cleared by reset");
    if (match_keypoints !== 9'd0 || ransac_seed !== 16'd0)
      fail("bank not cleared by reset");
    @(negedge clk);
    rst_n = 1'b1;
    starts_checked = match_starts;
    match_cycles = 40;
    apply_settings(17);
    start_frame(17);
    end_frame(31, 1'b0, 1'b0, 1'b0, 0);
    expect_registration(17, 31, 9);
    wait_idle();
    repeat (400) @(posedge clk);

    $display("%0d results, %0d match starts, %0d ransac starts, %0d bad, %0d overrun", results, match_starts,
             ransac_starts, skipped_bad, skipped_overrun);
    if (results != 6 || ransac_starts != 6)
      fail("wrong number of results or ransac starts");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
