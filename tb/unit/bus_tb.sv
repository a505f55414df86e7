`timescale 1ns/1ps

module bus_tb;

  // clocks and resets
  real  hclk_half = 10.0;
  real  clk_half = 6.25;
  real  pix_half = 12.5;
  real  clk_offset = 3.1;
  logic hclk = 1'b0;
  logic clk = 1'b0;
  logic pix_clk = 1'b0;
  logic hresetn = 1'b0;
  logic rst_n = 1'b0;

  real  clk_period = 12.5;

  initial begin
    if ($value$plusargs("clk_offset=%f", clk_offset)) begin
    end
    if ($value$plusargs("clk_period=%f", clk_period)) begin
      clk_half = clk_period / 2.0;
    end
    forever #(hclk_half) hclk = ~hclk;
  end

  initial begin
    #(clk_offset);
    forever #(clk_half) clk = ~clk;
  end

  initial begin
    #(1.7);
    forever #(pix_half) pix_clk = ~pix_clk;
  end

  // AHB signals
  logic        hsel;
  logic [15:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic        hready;
  logic [31:0] hwdata;
  wire         hreadyout;
  wire         hresp;
  wire  [31:0] hrdata;
  wire         irq;

  // bus side to core side
  wire  [2:0]  register_index;
  wire         register_write;
  wire  [3:0]  register_write_data;
  wire  [31:0] register_read_data;
  wire         access_request;
  wire         access_write;
  wire  [15:0] access_address;
  wire  [31:0] access_write_data;
  wire         access_acknowledge;
  wire  [31:0] access_read_data;
  wire         access_error;
  wire         core_up;
  wire         core_up_hclk;
  wire         event_result_toggle;
  wire         event_skip_toggle;
  wire         event_drop_toggle;
  logic [15:0] pixel_drops_gray = 16'd0;

  // core side
  wire         cfg_enable;
  wire         cfg_map_ready;
  wire  [7:0]  cfg_vessel_threshold;
  wire  [9:0]  cfg_window_x;
  wire  [8:0]  cfg_window_y;
  wire  [5:0]  cfg_max_distance;
  wire  [7:0]  cfg_tolerance;
  wire  [15:0] cfg_seed;
  logic        phase_detecting = 1'b0;
  logic        phase_matching = 1'b0;
  logic        phase_ransac = 1'b0;
  logic        xf_valid = 1'b0;
  logic        frame_registered = 1'b0;
  logic [8:0]  registered_keypoints = 9'd0;
  logic [8:0]  registered_matches = 9'd0;
  logic        frame_skipped_bad = 1'b0;
  logic        frame_skipped_overrun = 1'b0;
  logic        result_valid = 1'b0;
  logic [23:0] result_a = 24'd0;
  logic [23:0] result_b = 24'd0;
  logic [23:0] result_c = 24'd0;
  logic [23:0] result_d = 24'd0;
  logic [23:0] result_e = 24'd0;
  logic [23:0] result_f = 24'd0;
  logic [8:0]  result_inliers = 9'd0;
  logic        result_dropped = 1'b0;
  wire         bus_rm_enable;
  wire         bus_rm_write;
  wire  [8:0]  bus_rm_index;
  wire         bus_rm_word;
  wire  [31:0] bus_rm_write_data;
  logic [31:0] bus_rm_read_data;
  wire         bus_kt_read;
  wire  [7:0]  bus_kt_index;
  wire         bus_kt_grant;
  logic [31:0] kt_port0_word0;
  logic [31:0] kt_port0_word1;

  ahb_slave dut_ahb (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hready(hready),
    .hwdata(hwdata),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .register_index(register_index),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .core_up_hclk(core_up_hclk)
  );

  register_file dut_registers (
    .hclk(hclk),
    .hresetn(hresetn),
    .register_index(register_index),
    .register_write(register_write),
    .register_write_data(register_write_data),
    .register_read_data(register_read_data),
    .core_up_hclk(core_up_hclk),
    .event_result_toggle(event_result_toggle),
    .event_skip_toggle(event_skip_toggle),
    .event_drop_toggle(event_drop_toggle),
    .pixel_drops_gray(pixel_drops_gray),
    .irq(irq)
  );

  core_registers dut_core (
    .clk(clk),
    .rst_n(rst_n),
    .access_request(access_request),
    .access_write(access_write),
    .access_address(access_address),
    .access_write_data(access_write_data),
    .access_acknowledge(access_acknowledge),
    .access_read_data(access_read_data),
    .access_error(access_error),
    .core_up(core_up),
    .event_result_toggle(event_result_toggle),
    .event_skip_toggle(event_skip_toggle),
    .event_drop_toggle(event_drop_toggle),
    .cfg_enable(cfg_enable),
    .cfg_map_ready(cfg_map_ready),
    .cfg_vessel_threshold(cfg_vessel_threshold),
    .cfg_window_x(cfg_window_x),
    .cfg_window_y(cfg_window_y),
    .cfg_max_distance(cfg_max_distance),
    .cfg_tolerance(cfg_tolerance),
    .cfg_seed(cfg_seed),
    .phase_detecting(phase_detecting),
    .phase_matching(phase_matching),
    .phase_ransac(phase_ransac),
    .xf_valid(xf_valid),
    .frame_registered(frame_registered),
    .registered_keypoints(registered_keypoints),
    .registered_matches(registered_matches),
    .frame_skipped_bad(frame_skipped_bad),
    .frame_skipped_overrun(frame_skipped_overrun),
    .result_valid(result_valid),
    .result_a(result_a),
    .result_b(result_b),
    .result_c(result_c),
    .result_d(result_d),
    .result_e(result_e),
    .result_f(result_f),
    .result_inliers(result_inliers),
    .result_dropped(result_dropped),
    .bus_rm_enable(bus_rm_enable),
    .bus_rm_write(bus_rm_write),
    .bus_rm_index(bus_rm_index),
    .bus_rm_word(bus_rm_word),
    .bus_rm_write_data(bus_rm_write_data),
    .bus_rm_read_data(bus_rm_read_data),
    .bus_kt_read(bus_kt_read),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1)
  );

  // checking
  int failures = 0;
  int checks = 0;

  task automatic fail(input string text);
    failures++;
    $display("[%0t] FAIL %s", $time, text);
  endtask

  task automatic expect_equal(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    checks++;
    if (seen !== wanted) begin
      fail($sformatf("%s: read 0x%08x, expected 0x%08x", what, seen, wanted));
    end
  endtask

  // reference map model: read data in the capture register two cycles after
  // the request cycle, other values at every other time
  logic [31:0] map_memory [0:1023];
  logic        map_read_pending;
  logic [31:0] map_macro_data;
  int          map_writes = 0;

  always @(posedge clk) begin
    map_read_pending <= bus_rm_enable & ~bus_rm_write;
    if (bus_rm_enable) begin
      if (bus_rm_write) begin
        map_memory[{bus_rm_index, bus_rm_word}] <= bus_rm_write_data;
        map_writes++;
        if (cfg_map_ready || phase_matching) begin
          fail("map written while locked");
        end
      end else begin
        map_macro_data <= map_memory[{bus_rm_index, bus_rm_word}];
      end
    end
    bus_rm_read_data <= map_read_pending ? map_macro_data : $urandom;
  end

  // keypoint table model: port 0 busy with other clients at random, capture
  // registers loaded one cycle after the read edge and overwritten later
  logic [31:0] table_memory [0:511];
  logic        table_busy = 1'b0;
  logic        table_busy_random = 1'b0;
  int          table_busy_percent = 0;
  logic        table_read_pending;
  logic [31:0] table_macro_word0;
  logic [31:0] table_macro_word1;
  logic        grant_seen;

  assign bus_kt_grant = bus_kt_read & ~table_busy & ~table_busy_random;

  always @(posedge clk) begin
    table_busy_random <= ($urandom % 100) < table_busy_percent;
    table_read_pending <= bus_kt_grant;
    grant_seen <= bus_kt_grant;
    if (grant_seen && bus_kt_read) begin
      fail("bus_kt_read held after its grant");
    end
    if (bus_kt_grant) begin
      table_macro_word0 <= table_memory[{bus_kt_index, 1'b0}];
      table_macro_word1 <= table_memory[{bus_kt_index, 1'b1}];
    end
    kt_port0_word0 <= table_read_pending ? table_macro_word0 : $urandom;
    kt_port0_word1 <= table_read_pending ? table_macro_word1 : $urandom;
  end

  // handshake rules
  logic        request_before = 1'b0;
  logic        request_write_before;
  logic [15:0] request_address_before;
  logic [31:0] request_data_before;
  logic        acknowledge_before = 1'b0;
  logic [31:0] acknowledge_data_before;
  logic        acknowledge_error_before;

  always @(posedge hclk) begin
    if (request_before && access_request) begin
      if (access_write !== request_write_before || access_address !== request_address_before
          || access_write_data !== request_data_before) begin
        fail("access fields changed while access_request was high");
      end
    end
    request_before <= access_request;
    request_write_before <= access_write;
    request_address_before <= access_address;
    request_data_before <= access_write_data;
  end

  always @(posedge clk) begin
    if (acknowledge_before && access_acknowledge) begin
      if (access_read_data !== acknowledge_data_before || access_error !== acknowledge_error_before) begin
        fail("response changed while access_acknowledge was high");
      end
    end
    acknowledge_before <= access_acknowledge;
    acknowledge_data_before <= access_read_data;
    acknowledge_error_before <= access_error;
  end

  // AHB-Lite master
  typedef struct {
    int          id;
    bit          sel;
    bit [1:0]    trans;
    bit          write;
    bit [15:0]   addr;
    bit [2:0]    size;
    bit [31:0]   wdata;
    bit          poll;
    bit [31:0]   poll_mask;
    bit [31:0]   poll_value;
  } transfer_t;

  transfer_t   queue[$];
  transfer_t   address_phase;
  transfer_t   data_phase;
  bit          address_valid = 0;
  bit          data_valid = 0;
  int          data_waits = 0;
  int          next_id = 1;
  int          other_waits = 0;
  int          other_wait_percent = 0;
  bit          result_done[int];
  bit          result_abandoned[int];
  bit          result_error[int];
  logic [31:0] result_data[int];
  int          result_waits[int];
  bit          result_write[int];

  localparam bit [1:0] IDLE = 2'b00;
  localparam bit [1:0] BUSY = 2'b01;
  localparam bit [1:0] NONSEQ = 2'b10;
  localparam bit [1:0] SEQ = 2'b11;

  wire data_phase_ours = data_valid && data_phase.sel;
  wire other_ready = (other_waits == 0);

  always @(*) begin
    hsel = address_valid && address_phase.sel;
    haddr = address_valid ? address_phase.addr : 16'h0000;
    htrans = address_valid ? address_phase.trans : IDLE;
    hwrite = address_valid && address_phase.write;
    hsize = address_valid ? address_phase.size : 3'b010;
    hwdata = data_valid && data_phase.write ? data_phase.wdata : 32'h0BAD_F00D;
    hready = data_phase_ours ? hreadyout : (data_valid ? other_ready : 1'b1);
  end

  function automatic transfer_t idle_transfer();
    transfer_t t;
    t.id = 0;
    t.sel = 0;
    t.trans = IDLE;
    t.write = 0;
    t.addr = 0;
    t.size = 3'b010;
    t.wdata = 0;
    t.poll = 0;
    t.poll_mask = 0;
    t.poll_value = 0;
    return t;
  endfunction

  function automatic bit tracked(input transfer_t t);
    return t.id != 0;
  endfunction

  logic response_error_first = 1'b0;

  always @(posedge hclk) begin
    transfer_t next;
    bit        reissue;
    if (!hresetn) begin
      if (data_valid && tracked(data_phase)) begin
        result_abandoned[data_phase.id] = 1;
        result_done[data_phase.id] = 1;
      end
      if (address_valid && tracked(address_phase)) begin
        result_abandoned[address_phase.id] = 1;
        result_done[address_phase.id] = 1;
      end
      data_valid <= 0;
      response_error_first <= 1'b0;
      if (queue.size() > 0) begin
        address_phase <= queue.pop_front();
        address_valid <= 1;
      end else begin
        address_valid <= 0;
      end
    end else begin
      // response rules
      if (!data_phase_ours && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        fail("slave not ready and OKAY outside its data phase");
      end
      if (response_error_first && !(hresp && hreadyout)) begin
        fail("ERROR response not completed in its second cycle");
      end
      if (hresp && hreadyout && !response_error_first) begin
        fail("ERROR response without its first cycle");
      end
      response_error_first <= hresp && !hreadyout;
      if (data_valid && data_phase.sel && data_phase.trans[1] == 1'b0
          && (hresp || !hreadyout)) begin
        fail("IDLE or BUSY transfer not given a zero-wait OKAY");
      end
      if (other_waits > 0) begin
        other_waits <= other_waits - 1;
      end

      if (hready) begin
        reissue = 0;
        if (data_valid && tracked(data_phase)) begin
          result_data[data_phase.id] = hrdata;
          result_error[data_phase.id] = hresp;
          result_waits[data_phase.id] = data_waits;
          if (data_phase.poll && (hresp || (hrdata & data_phase.poll_mask) != data_phase.poll_value)) begin
            reissue = 1;
          end else begin
            result_done[data_phase.id] = 1;
          end
        end
        data_phase <= address_phase;
        data_valid <= address_valid;
        data_waits <= 0;
        if (address_valid && !address_phase.sel && address_phase.trans[1]) begin
          other_waits <= ($urandom % 100) < other_wait_percent ? 1 + $urandom % 3 : 0;
        end
        if (reissue) begin
          address_phase <= data_phase;
          address_valid <= 1;
        end else if (address_valid && address_phase.poll) begin
          address_valid <= 0;
        end else if (queue.size() > 0) begin
          next = queue.pop_front();
          address_phase <= next;
          address_valid <= 1;
        end else begin
          address_valid <= 0;
        end
      end else begin
        data_waits <= data_waits + 1;
      end
    end
  end

  function automatic int issue(input bit write, input bit [15:0] addr, input bit [31:0] wdata,
                               input bit [2:0] size, input bit [1:0] trans);
    transfer_t t;
    t = idle_transfer();
    t.id = next_id;
    t.sel = 1;
    t.trans = trans;
    t.write = write;
    t.addr = addr;
    t.size = size;
    t.wdata = wdata;
    result_write[t.id] = write;
    next_id++;
    queue.push_back(t);
    return t.id;
  endfunction

  function automatic int issue_poll(input bit [15:0] addr, input bit [31:0] mask, input bit [31:0] value);
    transfer_t t;
    t = idle_transfer();
    t.id = next_id;
    t.sel = 1;
    t.trans = NONSEQ;
    t.addr = addr;
    t.poll = 1;
    t.poll_mask = mask;
    t.poll_value = value;
    next_id++;
    queue.push_back(t);
    return t.id;
  endfunction

  function automatic void issue_other(input bit [1:0] trans);
    transfer_t t;
    t = idle_transfer();
    t.sel = 0;
    t.trans = trans;
    t.addr = 16'h5550;
    queue.push_back(t);
  endfunction

  function automatic void issue_idle(input bit sel, input bit [1:0] trans);
    transfer_t t;
    t = idle_transfer();
    t.sel = sel;
    t.trans = trans;
    queue.push_back(t);
  endfunction

  task automatic wait_done(input int id);
    int guard;
    guard = 0;
    while (!result_done.exists(id)) begin
      @(posedge hclk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("transfer %0d never completed", id));
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  task automatic ahb_write(input bit [15:0] addr, input bit [31:0] data, input bit want_error);
    int id;
    @(negedge hclk);
    id = issue(1, addr, data, 3'b010, NONSEQ);
    wait_done(id);
    checks++;
    if (result_abandoned.exists(id)) begin
      fail($sformatf("write 0x%04x abandoned", addr));
    end else if (result_error[id] != want_error) begin
      fail($sformatf("write 0x%04x: response %s, expected %s", addr,
                     result_error[id] ? "ERROR" : "OKAY", want_error ? "ERROR" : "OKAY"));
    end
  endtask

  task automatic ahb_read(input bit [15:0] addr, output logic [31:0] data, output bit error);
    int id;
    @(negedge hclk);
    id = issue(0, addr, 0, 3'b010, NONSEQ);
    wait_done(id);
    data = result_data[id];
    error = result_error[id];
    if (result_abandoned.exists(id)) begin
      fail($sformatf("read 0x%04x abandoned", addr));
    end
  endtask

  task automatic read_expect(input bit [15:0] addr, input logic [31:0] wanted);
    logic [31:0] data;
    bit          error;
    ahb_read(addr, data, error);
    checks++;
    if (error) begin
      fail($sformatf("read 0x%04x: ERROR, expected 0x%08x", addr, wanted));
    end else begin
      expect_equal($sformatf("read 0x%04x", addr), data, wanted);
    end
  endtask

  task automatic read_error(input bit [15:0] addr);
    logic [31:0] data;
    bit          error;
    ahb_read(addr, data, error);
    checks++;
    if (!error) begin
      fail($sformatf("read 0x%04x: OKAY, expected ERROR", addr));
    end
  endtask

  task automatic wait_core_up();
    int id;
    @(negedge hclk);
    id = issue_poll(16'h0010, 32'h1, 32'h1);
    wait_done(id);
  endtask

  // hresetn rises just after an edge, as from a register on hclk; with a
  // transfer queued, its address phase is in the first cycle after the rise
  task automatic release_bus_reset(input bit transfer_first);
    @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    checks++;
    if (transfer_first && !(hsel && htrans == NONSEQ)) begin
      fail("no transfer presented in the first cycle after hresetn");
    end
  endtask

  task automatic hclk_cycles(input int n);
    repeat (n) @(posedge hclk);
  endtask

  task automatic clk_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  // core events
  task automatic pulse_result(input logic [23:0] a, input logic [23:0] b, input logic [23:0] c,
                              input logic [23:0] d, input logic [23:0] e, input logic [23:0] f,
                              input logic [8:0] inliers);
    @(posedge clk);
    result_valid <= 1'b1;
    result_a <= a;
    result_b <= b;
    result_c <= c;
    result_d <= d;
    result_e <= e;
    result_f <= f;
    result_inliers <= inliers;
    @(posedge clk);
    result_valid <= 1'b0;
    result_a <= $urandom;
    result_b <= $urandom;
    result_c <= $urandom;
    result_d <= $urandom;
    result_e <= $urandom;
    result_f <= $urandom;
    result_inliers <= $urandom;
  endtask

  task automatic pulse_registered(input logic [8:0] keypoints, input logic [8:0] match_count);
    @(posedge clk);
    frame_registered <= 1'b1;
    registered_keypoints <= keypoints;
    registered_matches <= match_count;
    @(posedge clk);
    frame_registered <= 1'b0;
    registered_keypoints <= $urandom;
    registered_matches <= $urandom;
  endtask

  task automatic pulse_skip(input bit bad, input bit overrun);
    @(posedge clk);
    frame_skipped_bad <= bad;
    frame_skipped_overrun <= overrun;
    @(posedge clk);
    frame_skipped_bad <= 1'b0;
    frame_skipped_overrun <= 1'b0;
  endtask

  task automatic pulse_dropped();
    @(posedge clk);
    result_dropped <= 1'b1;
    @(posedge clk);
    result_dropped <= 1'b0;
  endtask

  // pixel drop counter on the pixel clock
  int pixel_drops_count = 0;
  bit pixel_drops_running = 0;

  always @(posedge pix_clk) begin
    if (pixel_drops_running && ($urandom % 4) == 0 && pixel_drops_count < 16'hFFFF) begin
      pixel_drops_count = pixel_drops_count + 1;
    end
    pixel_drops_gray <= pixel_drops_count[15:0] ^ (pixel_drops_count[15:0] >> 1);
  end

  // register model of the core
  logic [31:0] model_control = 0;
  logic [31:0] model_threshold = 32'd64;
  logic [31:0] model_window = 32'h0040_0040;
  logic [31:0] model_distance = 32'd8;
  logic [31:0] model_tolerance = 32'd2;
  logic [31:0] model_seed = 32'hACE1;

  task automatic model_reset();
    model_control = 0;
    model_threshold = 32'd64;
    model_window = 32'h0040_0040;
    model_distance = 32'd8;
    model_tolerance = 32'd2;
    model_seed = 32'hACE1;
  endtask

  task automatic check_config_registers();
    read_expect(16'h0040, model_control);
    read_expect(16'h0048, model_threshold);
    read_expect(16'h004C, model_window);
    read_expect(16'h0050, model_distance);
    read_expect(16'h0054, model_tolerance);
    read_expect(16'h0058, model_seed);
    @(posedge clk);
    expect_equal("cfg_enable", {31'd0, cfg_enable}, model_control & 1);
    expect_equal("cfg_map_ready", {31'd0, cfg_map_ready}, (model_control >> 1) & 1);
    expect_equal("cfg_vessel_threshold", {24'd0, cfg_vessel_threshold}, model_threshold);
    expect_equal("cfg_window_x", {22'd0, cfg_window_x}, model_window & 32'h3FF);
    expect_equal("cfg_window_y", {23'd0, cfg_window_y}, (model_window >> 16) & 32'h1FF);
    expect_equal("cfg_max_distance", {26'd0, cfg_max_distance}, model_distance);
    expect_equal("cfg_tolerance", {24'd0, cfg_tolerance}, model_tolerance);
    expect_equal("cfg_seed", {16'd0, cfg_seed}, model_seed);
  endtask

  task automatic write_config(input bit [15:0] addr, input bit [31:0] data);
    ahb_write(addr, data, 0);
    case (addr)
      16'h0040: model_control = data & 32'h3;
      16'h0048: model_threshold = data & 32'hFF;
      16'h004C: model_window = data & 32'h01FF_03FF;
      16'h0050: model_distance = data & 32'h3F;
      16'h0054: model_tolerance = data & 32'hFF;
      16'h0058: model_seed = data & 32'hFFFF;
      default: fail("write_config on a register the model does not hold");
    endcase
  endtask

  // expected event state
  logic [31:0] model_frame_count = 0;
  logic [31:0] model_overruns = 0;
  logic [31:0] model_bads = 0;
  logic [31:0] model_drops = 0;

  function automatic logic [31:0] sign_extend(input logic [23:0] value);
    return {{8{value[23]}}, value};
  endfunction

  // tests
  task automatic test_reset_values();
    logic [31:0] data;
    bit          error;
    $display("[%0t] reset values", $time);
    read_expect(16'h0000, 32'h4C52_4531);
    read_expect(16'h0004, 32'h0);
    read_expect(16'h0008, 32'h0);
    read_expect(16'h000C, 32'h0);
    read_expect(16'h0010, 32'h1);
    read_expect(16'h0044, 32'h0);
    read_expect(16'h005C, 32'h0);
    read_expect(16'h0060, 32'h0);
    read_expect(16'h0064, 32'h0);
    read_expect(16'h0068, 32'h0);
    for (int offset = 16'h70; offset <= 16'h88; offset += 4) begin
      read_expect(offset[15:0], 32'h0);
    end
    check_config_registers();
    expect_equal("irq", {31'd0, irq}, 0);
  endtask

  task automatic test_bus_registers();
    int id_write;
    int id_read;
    $display("[%0t] bus registers and transfer errors", $time);
    ahb_write(16'h0008, 32'hFFFF_FFFF, 0);
    read_expect(16'h0008, 32'hF);
    ahb_write(16'h0008, 32'h0000_0005, 0);
    read_expect(16'h0008, 32'h5);

    // writes to read-only bus registers and unmapped bus offsets
    ahb_write(16'h0000, 32'h1234_5678, 1);
    ahb_write(16'h000C, 32'h1234_5678, 1);
    ahb_write(16'h0010, 32'h0, 1);
    read_expect(16'h0000, 32'h4C52_4531);
    read_expect(16'h0010, 32'h1);
    for (int offset = 16'h14; offset <= 16'h3C; offset += 4) begin
      read_error(offset[15:0]);
      ahb_write(offset[15:0], 32'hFFFF_FFFF, 1);
    end
    read_expect(16'h0008, 32'h5);

    // other sizes and misaligned words
    begin
      int id;
      @(negedge hclk);
      id = issue(1, 16'h0008, 32'hA, 3'b000, NONSEQ);
      wait_done(id);
      expect_equal("byte write response", {31'd0, result_error[id]}, 1);
      id = issue(0, 16'h0040, 0, 3'b001, NONSEQ);
      wait_done(id);
      expect_equal("halfword core read response", {31'd0, result_error[id]}, 1);
      id = issue(0, 16'h0042, 0, 3'b010, NONSEQ);
      wait_done(id);
      expect_equal("misaligned read response", {31'd0, result_error[id]}, 1);
      id = issue(1, 16'h0049, 32'h11, 3'b010, NONSEQ);
      wait_done(id);
      expect_equal("misaligned core write response", {31'd0, result_error[id]}, 1);
      expect_equal("misaligned write wait states", result_waits[id], 1);
    end
    read_expect(16'h0008, 32'h5);
    read_expect(16'h0048, model_threshold);

    // write then read in the next address phase, with IDLE and BUSY around
    @(negedge hclk);
    issue_idle(1, BUSY);
    id_write = issue(1, 16'h0008, 32'h3, 3'b010, NONSEQ);
    id_read = issue(0, 16'h0008, 0, 3'b010, SEQ);
    issue_idle(1, IDLE);
    issue_idle(0, IDLE);
    wait_done(id_read);
    expect_equal("read after write, same register", result_data[id_read], 32'h3);
    expect_equal("bus register wait states", result_waits[id_read], 0);
    expect_equal("bus register write wait states", result_waits[id_write], 0);

    // error followed at once by an OKAY transfer
    @(negedge hclk);
    id_write = issue(1, 16'h0000, 32'h0, 3'b010, NONSEQ);
    id_read = issue(0, 16'h0008, 0, 3'b010, NONSEQ);
    wait_done(id_read);
    expect_equal("write to ID", {31'd0, result_error[id_write]}, 1);
    expect_equal("read after ERROR", result_data[id_read], 32'h3);
    expect_equal("read after ERROR response", {31'd0, result_error[id_read]}, 0);
    ahb_write(16'h0008, 32'h0, 0);
  endtask

  task automatic test_core_registers();
    logic [31:0] data;
    bit          error;
    int          id_write;
    int          id_read;
    $display("[%0t] core registers", $time);
    write_config(16'h0048, 32'hFFFF_FFA5);
    write_config(16'h004C, 32'hFFFF_FFFF);
    write_config(16'h0050, 32'hFFFF_FFC7);
    write_config(16'h0054, 32'h1234_5678);
    write_config(16'h0058, 32'h8765_4321);
    write_config(16'h0040, 32'hFFFF_FFFD);
    check_config_registers();
    write_config(16'h004C, 32'h0123_0321);
    write_config(16'h0040, 32'h0000_0000);
    check_config_registers();

    // read-only and unmapped core locations
    begin
      bit [15:0] read_only [12] = '{16'h0044, 16'h005C, 16'h0060, 16'h0064, 16'h0068, 16'h0070,
                                    16'h0074, 16'h0078, 16'h007C, 16'h0080, 16'h0084, 16'h0088};
      bit [15:0] unmapped [10] = '{16'h006C, 16'h008C, 16'h00FC, 16'h0100, 16'h0FFC, 16'h0800,
                                   16'h2800, 16'h3000, 16'h8000, 16'hFFFC};
      foreach (read_only[i]) begin
        ahb_write(read_only[i], 32'hFFFF_FFFF, 1);
      end
      foreach (unmapped[i]) begin
        ahb_write(unmapped[i], 32'hFFFF_FFFF, 1);
        read_error(unmapped[i]);
      end
    end
    read_expect(16'h0044, 32'h0);
    read_expect(16'h005C, 32'h0);
    check_config_registers();

    // a core read right behind a bus write, and a bus read right behind it
    @(negedge hclk);
    id_write = issue(1, 16'h0008, 32'h9, 3'b010, NONSEQ);
    id_read = issue(0, 16'h0048, 0, 3'b010, NONSEQ);
    void'(issue(0, 16'h0008, 0, 3'b010, NONSEQ));
    wait_done(id_read + 1);
    expect_equal("core read after bus write", result_data[id_read], model_threshold);
    expect_equal("bus read after core read", result_data[id_read + 1], 32'h9);
    checks++;
    if (result_waits[id_read] < 4 || result_waits[id_read] > 14) begin
      fail($sformatf("core read took %0d wait states", result_waits[id_read]));
    end
    $display("[%0t] core register read: %0d wait states", $time, result_waits[id_read]);
    ahb_write(16'h0008, 32'h0, 0);
  endtask

  task automatic test_status();
    $display("[%0t] status", $time);
    @(posedge clk);
    phase_detecting <= 1'b1;
    read_expect(16'h0044, 32'h01);
    @(posedge clk);
    phase_detecting <= 1'b0;
    phase_matching <= 1'b1;
    read_expect(16'h0044, 32'h12);
    @(posedge clk);
    phase_matching <= 1'b0;
    phase_ransac <= 1'b1;
    read_expect(16'h0044, 32'h04);
    @(posedge clk);
    phase_ransac <= 1'b0;
    xf_valid <= 1'b1;
    read_expect(16'h0044, 32'h08);
    @(posedge clk);
    xf_valid <= 1'b0;
    write_config(16'h0040, 32'h2);
    read_expect(16'h0044, 32'h10);
    write_config(16'h0040, 32'h1);
    read_expect(16'h0044, 32'h00);
    write_config(16'h0040, 32'h0);
  endtask

  task automatic test_map();
    logic [31:0] expected [0:1023];
    int          writes_before;
    $display("[%0t] reference map", $time);
    for (int i = 0; i < 1024; i++) begin
      map_memory[i] = $urandom;
      expected[i] = map_memory[i];
    end
    for (int i = 0; i < 40; i++) begin
      int entry;
      int word;
      logic [31:0] value;
      entry = (i < 4) ? (i == 0 ? 0 : (i == 1 ? 511 : $urandom % 512)) : $urandom % 512;
      word = $urandom % 2;
      value = $urandom;
      ahb_write(16'h1000 + entry * 8 + word * 4, value, 0);
      expected[entry * 2 + word] = value;
    end
    for (int i = 0; i < 1024; i++) begin
      expect_equal($sformatf("map word %0d", i), map_memory[i], expected[i]);
    end
    for (int i = 0; i < 40; i++) begin
      int index;
      index = (i == 0) ? 0 : ((i == 1) ? 1023 : $urandom % 1024);
      read_expect(16'h1000 + index * 4, expected[index]);
    end

    // locked by map_ready
    write_config(16'h0040, 32'h3);
    writes_before = map_writes;
    ahb_write(16'h1008, 32'hDEAD_0001, 1);
    ahb_write(16'h1FFC, 32'hDEAD_0002, 1);
    read_expect(16'h1008, expected[2]);
    read_expect(16'h1FFC, expected[1023]);
    expect_equal("map writes while locked", map_writes - writes_before, 0);

    // locked by matching after map_ready is cleared
    @(posedge clk);
    phase_matching <= 1'b1;
    write_config(16'h0040, 32'h1);
    read_expect(16'h0044, 32'h12);
    ahb_write(16'h1010, 32'hDEAD_0003, 1);
    read_expect(16'h1010, expected[4]);
    @(posedge clk);
    phase_matching <= 1'b0;
    read_expect(16'h0044, 32'h00);
    ahb_write(16'h1010, 32'h600D_0004, 0);
    expected[4] = 32'h600D_0004;
    read_expect(16'h1010, expected[4]);
    expect_equal("map word 4 after unlock", map_memory[4], expected[4]);
    write_config(16'h0040, 32'h0);
  endtask

  task automatic test_table();
    $display("[%0t] keypoint table", $time);
    for (int i = 0; i < 512; i++) begin
      table_memory[i] = $urandom;
    end
    table_busy_percent = 0;
    read_expect(16'h2000, table_memory[0]);
    read_expect(16'h2004, table_memory[1]);
    read_expect(16'h27FC, table_memory[511]);
    table_busy_percent = 70;
    for (int i = 0; i < 40; i++) begin
      int index;
      index = $urandom % 512;
      read_expect(16'h2000 + index * 4, table_memory[index]);
    end
    table_busy_percent = 0;

    // read only
    ahb_write(16'h2000, 32'h1, 1);
    ahb_write(16'h27FC, 32'h1, 1);

    // refused while a frame is registered
    @(posedge clk);
    phase_matching <= 1'b1;
    read_error(16'h2008);
    @(posedge clk);
    phase_matching <= 1'b0;
    phase_ransac <= 1'b1;
    read_error(16'h2008);
    @(posedge clk);
    phase_ransac <= 1'b0;
    phase_detecting <= 1'b1;
    read_expect(16'h2008, table_memory[2]);
    @(posedge clk);
    phase_detecting <= 1'b0;

    // matching starts while the read waits for the port
    begin
      int id;
      @(posedge clk);
      table_busy <= 1'b1;
      @(negedge hclk);
      id = issue(0, 16'h2010, 0, 3'b010, NONSEQ);
      wait (bus_kt_read);
      clk_cycles(5);
      phase_matching <= 1'b1;
      wait_done(id);
      expect_equal("table read cut by matching", {31'd0, result_error[id]}, 1);
      @(posedge clk);
      table_busy <= 1'b0;
      phase_matching <= 1'b0;
      expect_equal("bus_kt_read after refusal", {31'd0, bus_kt_read}, 0);
    end
    read_expect(16'h2010, table_memory[4]);
  endtask

  task automatic test_events();
    logic [23:0] a;
    logic [23:0] b;
    logic [23:0] c;
    logic [23:0] d;
    logic [23:0] e;
    logic [23:0] f;
    $display("[%0t] events and interrupts", $time);
    ahb_write(16'h0004, 32'hF, 0);
    read_expect(16'h0004, 32'h0);
    ahb_write(16'h0008, 32'h1, 0);

    a = 24'h800001;
    b = 24'h7FFFFF;
    c = 24'hC00000;
    d = 24'h000123;
    e = 24'h400000;
    f = 24'hFFFFFF;
    pulse_registered(9'd256, 9'd200);
    pulse_result(a, b, c, d, e, f, 9'd256);
    model_frame_count++;
    hclk_cycles(8);
    expect_equal("irq after result", {31'd0, irq}, 1);
    read_expect(16'h0004, 32'h1);
    read_expect(16'h005C, model_frame_count);
    read_expect(16'h0064, {7'd0, 9'd200, 7'd0, 9'd256});
    read_expect(16'h0070, sign_extend(a));
    read_expect(16'h0074, sign_extend(b));
    read_expect(16'h0078, sign_extend(c));
    read_expect(16'h007C, sign_extend(d));
    read_expect(16'h0080, sign_extend(e));
    read_expect(16'h0084, sign_extend(f));
    read_expect(16'h0088, 32'd256);
    pulse_registered(9'h0AA, 9'h155);
    read_expect(16'h0064, {7'd0, 9'h155, 7'd0, 9'h0AA});
    ahb_write(16'h0004, 32'h1, 0);
    expect_equal("irq after clear", {31'd0, irq}, 0);
    read_expect(16'h0004, 32'h0);

    // skips and drops, masked
    pulse_skip(1, 0);
    model_bads++;
    hclk_cycles(8);
    expect_equal("irq with frame_skipped masked", {31'd0, irq}, 0);
    read_expect(16'h0004, 32'h2);
    pulse_skip(0, 1);
    model_overruns++;
    pulse_skip(1, 1);
    model_overruns++;
    model_bads++;
    pulse_dropped();
    model_drops++;
    hclk_cycles(8);
    read_expect(16'h0004, 32'h6);
    read_expect(16'h0060, {model_bads[15:0], model_overruns[15:0]});
    read_expect(16'h0068, model_drops);
    ahb_write(16'h0008, 32'h4, 0);
    expect_equal("irq with result_dropped enabled", {31'd0, irq}, 1);
    ahb_write(16'h0004, 32'h2, 0);
    read_expect(16'h0004, 32'h4);
    expect_equal("irq still set", {31'd0, irq}, 1);
    ahb_write(16'h0004, 32'h4, 0);
    expect_equal("irq cleared", {31'd0, irq}, 0);
    read_expect(16'h0004, 32'h0);

    // two results a few cycles apart set the bit once and count twice
    ahb_write(16'h0008, 32'h0, 0);
    pulse_result(24'h1, 24'h2, 24'h3, 24'h4, 24'h5, 24'h6, 9'd7);
    clk_cycles(20);
    pulse_result(24'h11, 24'h12, 24'h13, 24'h14, 24'h15, 24'h16, 9'd17);
    model_frame_count += 2;
    hclk_cycles(8);
    read_expect(16'h0004, 32'h1);
    read_expect(16'h005C, model_frame_count);
    read_expect(16'h0070, 32'h11);
    read_expect(16'h0088, 32'd17);
    ahb_write(16'h0004, 32'h1, 0);
  endtask

  task automatic test_saturation();
    $display("[%0t] saturating counters", $time);
    @(posedge clk);
    frame_skipped_bad <= 1'b1;
    frame_skipped_overrun <= 1'b1;
    result_dropped <= 1'b1;
    result_valid <= 1'b1;
    clk_cycles(65540);
    frame_skipped_bad <= 1'b0;
    frame_skipped_overrun <= 1'b0;
    result_dropped <= 1'b0;
    result_valid <= 1'b0;
    model_frame_count += 65540;
    read_expect(16'h0060, 32'hFFFF_FFFF);
    read_expect(16'h0068, 32'h0000_FFFF);
    read_expect(16'h005C, model_frame_count & 32'hFFFF);
    ahb_write(16'h0004, 32'hF, 0);
  endtask

  task automatic test_pixel_drops();
    logic [31:0] data;
    bit          error;
    $display("[%0t] pixel drops", $time);
    pixel_drops_running = 1;
    for (int i = 0; i < 30; i++) begin
      int low;
      int high;
      low = pixel_drops_count;
      ahb_read(16'h000C, data, error);
      high = pixel_drops_count;
      checks++;
      if (error || int'(data) < low - 4 || int'(data) > high) begin
        fail($sformatf("PIXEL_DROPS read %0d outside %0d..%0d", data, low - 4, high));
      end
      hclk_cycles($urandom % 50);
    end
    pixel_drops_running = 0;
    hclk_cycles(10);
    read_expect(16'h000C, pixel_drops_count);
    pixel_drops_count = 16'hFFF0;
    hclk_cycles(10);
    read_expect(16'h000C, 32'hFFF0);
    pixel_drops_count = 0;
    hclk_cycles(10);
    read_expect(16'h000C, 32'h0);
  endtask

  // hresetn asserted while a core access is under way, at every offset
  task automatic test_bus_reset_in_access();
    $display("[%0t] hresetn during core accesses", $time);
    write_config(16'h0058, 32'h1111);
    ahb_write(16'h0008, 32'hA, 0);
    for (int offset = 0; offset < 14; offset++) begin
      for (int kind = 0; kind < 3; kind++) begin
        int id;
        int id_first;
        logic [31:0] seed_before;
        seed_before = model_seed;
        @(negedge hclk);
        case (kind)
          0: id = issue(1, 16'h0058, 32'h2000 + offset, 3'b010, NONSEQ);
          1: id = issue(0, 16'h0058, 0, 3'b010, NONSEQ);
          default: id = issue(0, 16'h2000 + offset * 4, 0, 3'b010, NONSEQ);
        endcase
        hclk_cycles(offset);
        #(3.3);
        hresetn = 1'b0;
        hclk_cycles(1 + (offset % 3));
        @(negedge hclk);
        // a write in the first cycle after hresetn rises
        id_first = issue(1, 16'h0048, 32'h40 + offset, 3'b010, NONSEQ);
        release_bus_reset(1);
        wait_done(id_first);
        expect_equal("first write after hresetn", {31'd0, result_error[id_first]}, 0);
        model_threshold = 32'h40 + offset;
        checks++;
        if (!result_abandoned.exists(id) && !result_done.exists(id)) begin
          fail("access before hresetn neither done nor abandoned");
        end
        if (kind == 0) begin
          logic [31:0] data;
          bit          error;
          ahb_read(16'h0058, data, error);
          checks++;
          if (error || (data != seed_before && data != 32'h2000 + offset)) begin
            fail($sformatf("RANSAC_SEED 0x%08x after a write cut by hresetn", data));
          end
          model_seed = data;
        end
        read_expect(16'h0048, model_threshold);
        read_expect(16'h0008, 32'h0);
        read_expect(16'h0058, model_seed);
      end
    end
    check_config_registers();
  endtask

  // hresetn pulses shorter than a cycle at fine steps through a core access,
  // for each phase of clk against hclk; the access in the first cycle after
  // each pulse must get its own data
  task automatic test_bus_reset_short();
    $display("[%0t] short hresetn pulses through core accesses", $time);
    for (int phase = 0; phase < 5; phase++) begin
      for (int step = 0; step < 64; step++) begin
        int  id;
        int  id_first;
        real clk_phase;
        do begin
          @(negedge hclk);
          clk_phase = $realtime - clk_offset;
          clk_phase = clk_phase - clk_period * $floor(clk_phase / clk_period);
        end while (int'($floor(clk_phase / 2.5)) % 5 != phase);
        if (step % 2 == 0) begin
          id = issue(0, 16'h0058, 0, 3'b010, NONSEQ);
        end else begin
          id = issue(0, 16'h2000 + 4 * (step % 64), 0, 3'b010, NONSEQ);
        end
        #(30.0 + step * 0.7);
        hresetn = 1'b0;
        id_first = issue(0, 16'h0054, 0, 3'b010, NONSEQ);
        release_bus_reset(1);
        wait_done(id_first);
        expect_equal("read after a short hresetn", result_data[id_first], model_tolerance);
        expect_equal("read after a short hresetn, response", {31'd0, result_error[id_first]}, 0);
        if (!result_abandoned.exists(id)) begin
          if (step % 2 == 0) begin
            expect_equal("read completed before hresetn", result_data[id], model_seed);
          end else begin
            expect_equal("table read completed before hresetn", result_data[id], table_memory[step % 64]);
          end
        end
      end
    end
  endtask

  // hresetn while a table read waits for the port; the read must not be
  // answered to the next access once the port frees
  task automatic test_bus_reset_waiting_read();
    int id;
    int id_first;
    $display("[%0t] hresetn during a table read held off by the port", $time);
    for (int hold = 0; hold < 12; hold += 3) begin
      @(posedge clk);
      table_busy <= 1'b1;
      @(negedge hclk);
      id = issue(0, 16'h2030, 0, 3'b010, NONSEQ);
      wait (bus_kt_read);
      hclk_cycles(2);
      #(2.1);
      hresetn = 1'b0;
      hclk_cycles(1);
      @(negedge hclk);
      id_first = issue(0, 16'h0054, 0, 3'b010, NONSEQ);
      release_bus_reset(1);
      hclk_cycles(hold);
      @(posedge clk);
      table_busy <= 1'b0;
      wait_done(id_first);
      expect_equal("core read behind an abandoned table read", result_data[id_first], model_tolerance);
      expect_equal("core read behind an abandoned table read, response", {31'd0, result_error[id_first]}, 0);
      read_expect(16'h2030, table_memory[12]);
    end
  endtask

  task automatic test_bus_reset_first_cycle();
    int id;
    int id_read;
    $display("[%0t] bus register write in the first cycle after hresetn", $time);
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(3);
    @(negedge hclk);
    id = issue(1, 16'h0008, 32'hC, 3'b010, NONSEQ);
    id_read = issue(0, 16'h0008, 0, 3'b010, NONSEQ);
    release_bus_reset(1);
    wait_done(id_read);
    expect_equal("bus write in first cycle", {31'd0, result_error[id]}, 0);
    expect_equal("IRQ_ENABLE after first-cycle write", result_data[id_read], 32'hC);
    ahb_write(16'h0008, 32'h0, 0);

    // a core read in the first cycle, a second core access right behind it
    @(negedge hclk);
    hresetn = 1'b0;
    hclk_cycles(2);
    @(negedge hclk);
    id = issue(0, 16'h0048, 0, 3'b010, NONSEQ);
    id_read = issue(0, 16'h0054, 0, 3'b010, NONSEQ);
    release_bus_reset(1);
    wait_done(id_read);
    expect_equal("core read in first cycle", result_data[id], model_threshold);
    expect_equal("core read in first cycle response", {31'd0, result_error[id]}, 0);
    expect_equal("second core read", result_data[id_read], model_tolerance);
    $display("[%0t] first core read after hresetn: %0d wait states", $time, result_waits[id]);
  endtask

  task automatic test_core_reset();
    int id;
    int id_after;
    $display("[%0t] core reset during an access", $time);
    ahb_write(16'h0004, 32'hF, 0);
    ahb_write(16'h0008, 32'h8, 0);
    write_config(16'h0040, 32'h3);

    // a table read held off by the port, then the core is reset
    @(posedge clk);
    table_busy <= 1'b1;
    @(negedge hclk);
    id = issue(0, 16'h2020, 0, 3'b010, NONSEQ);
    wait (bus_kt_read);
    clk_cycles(7);
    #(1.9);
    rst_n = 1'b0;
    wait_done(id);
    expect_equal("access cut by core reset", {31'd0, result_error[id]}, 1);
    @(posedge clk);
    table_busy <= 1'b0;
    hclk_cycles(4);
    expect_equal("irq on core reset", {31'd0, irq}, 1);
    read_expect(16'h0004, 32'h8);
    read_expect(16'h0010, 32'h0);

    // accesses while the core is held in reset
    read_error(16'h0048);
    ahb_write(16'h0048, 32'h12, 1);
    read_error(16'h1000);
    read_error(16'h2000);
    read_expect(16'h0000, 32'h4C52_4531);

    // release, then an access in the cycle after core_up reads 1
    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    model_reset();
    @(negedge hclk);
    id = issue_poll(16'h0010, 32'h1, 32'h1);
    id_after = issue(0, 16'h0048, 0, 3'b010, NONSEQ);
    wait_done(id_after);
    expect_equal("first core read after core_up", result_data[id_after], 32'd64);
    expect_equal("first core read after core_up response", {31'd0, result_error[id_after]}, 0);
    @(negedge hclk);
    id = issue_poll(16'h0010, 32'h1, 32'h1);
    id_after = issue(1, 16'h0048, 32'h77, 3'b010, NONSEQ);
    wait_done(id_after);
    expect_equal("write after core_up response", {31'd0, result_error[id_after]}, 0);
    model_threshold = 32'h77;
    check_config_registers();
    read_expect(16'h005C, 32'h0);
    read_expect(16'h0060, 32'h0);
    read_expect(16'h0068, 32'h0);
    read_expect(16'h0070, 32'h0);

    // bus registers kept, core reset seen once
    read_expect(16'h0008, 32'h8);
    read_expect(16'h0004, 32'h8);
    ahb_write(16'h0004, 32'h8, 0);
    expect_equal("irq after core_reset clear", {31'd0, irq}, 0);
    read_expect(16'h0004, 32'h0);
    ahb_write(16'h0008, 32'hF, 0);

    // core resets at many offsets into a register write, with toggles set
    for (int offset = 0; offset < 60; offset++) begin
      logic [31:0] data;
      bit          error;
      pulse_result(24'h1, 24'h1, 24'h1, 24'h1, 24'h1, 24'h1, 9'd1);
      pulse_dropped();
      pulse_skip(1, 0);
      hclk_cycles(8);
      ahb_write(16'h0004, 32'hF, 0);
      ahb_write(16'h0048, 32'h5A, 0);
      @(negedge hclk);
      id = issue(1, 16'h0050, 32'h20 + offset % 32, 3'b010, NONSEQ);
      id_after = issue(0, 16'h0048, 0, 3'b010, NONSEQ);
      #(offset * 1.37);
      rst_n = 1'b0;
      clk_cycles(1 + offset % 3);
      #(1.0);
      rst_n = 1'b1;
      wait_done(id_after);
      checks++;
      if (!result_error[id_after] && result_data[id_after] != 32'h5A && result_data[id_after] != 32'd64) begin
        fail($sformatf("read behind a write cut by core reset: 0x%08x", result_data[id_after]));
      end
      wait_core_up();
      hclk_cycles(8);
      // the core reset sets only its own bit, whatever the toggles did
      read_expect(16'h0004, 32'h8);
      ahb_write(16'h0004, 32'hF, 0);
      ahb_read(16'h0050, data, error);
      checks++;
      if (error || data != 32'd8) begin
        fail($sformatf("MATCH_DISTANCE 0x%08x after core reset", data));
      end
    end
    model_reset();
    model_frame_count = 0;
    model_overruns = 0;
    model_bads = 0;
    model_drops = 0;
    ahb_write(16'h0008, 32'h0, 0);
    check_config_registers();
  endtask

  // random traffic against the model
  task automatic test_random(input int count);
    logic [31:0] map_expected [0:1023];
    int          ids [$];
    bit [15:0]   addrs [$];
    logic [31:0] wanted [$];
    bit          want_error [$];
    logic [31:0] irq_enable_model;
    $display("[%0t] random traffic", $time);
    for (int i = 0; i < 1024; i++) begin
      map_expected[i] = map_memory[i];
    end
    irq_enable_model = 0;
    ahb_write(16'h0008, 32'h0, 0);
    table_busy_percent = 30;
    other_wait_percent = 40;
    for (int i = 0; i < count; i++) begin
      int          choice;
      bit [15:0]   addr;
      logic [31:0] data;
      bit          write;
      int          id;
      choice = $urandom % 12;
      write = $urandom % 2;
      data = $urandom;
      @(negedge hclk);
      if (($urandom % 3) == 0) begin
        issue_other(NONSEQ);
      end
      if (($urandom % 4) == 0) begin
        issue_idle($urandom % 2, ($urandom % 2) ? IDLE : BUSY);
      end
      case (choice)
        0, 1: begin
          addr = 16'h0008;
          id = issue(write, addr, data, 3'b010, NONSEQ);
          if (write) begin
            irq_enable_model = data & 32'hF;
          end
          wanted.push_back(irq_enable_model);
          want_error.push_back(0);
        end
        2: begin
          addr = 16'h0000;
          id = issue(write, addr, data, 3'b010, NONSEQ);
          wanted.push_back(32'h4C52_4531);
          want_error.push_back(write);
        end
        3, 4, 5: begin
          bit [15:0] config_addrs [6] = '{16'h0040, 16'h0048, 16'h004C, 16'h0050, 16'h0054, 16'h0058};
          addr = config_addrs[$urandom % 6];
          if (addr == 16'h0040) begin
            data = data & 32'h1;
          end
          id = issue(write, addr, data, 3'b010, NONSEQ);
          if (write) begin
            case (addr)
              16'h0040: model_control = data & 32'h3;
              16'h0048: model_threshold = data & 32'hFF;
              16'h004C: model_window = data & 32'h01FF_03FF;
              16'h0050: model_distance = data & 32'h3F;
              16'h0054: model_tolerance = data & 32'hFF;
              default: model_seed = data & 32'hFFFF;
            endcase
          end
          case (addr)
            16'h0040: wanted.push_back(model_control);
            16'h0048: wanted.push_back(model_threshold);
            16'h004C: wanted.push_back(model_window);
            16'h0050: wanted.push_back(model_distance);
            16'h0054: wanted.push_back(model_tolerance);
            default: wanted.push_back(model_seed);
          endcase
          want_error.push_back(0);
        end
        6, 7, 8: begin
          int index;
          index = $urandom % 1024;
          addr = 16'h1000 + index * 4;
          id = issue(write, addr, data, 3'b010, NONSEQ);
          if (write) begin
            map_expected[index] = data;
          end
          wanted.push_back(map_expected[index]);
          want_error.push_back(0);
        end
        9, 10: begin
          int index;
          index = $urandom % 512;
          addr = 16'h2000 + index * 4;
          id = issue(write, addr, data, 3'b010, NONSEQ);
          wanted.push_back(table_memory[index]);
          want_error.push_back(write);
        end
        default: begin
          addr = 16'h0014 + 4 * ($urandom % 11);
          id = issue(write, addr, data, 3'b010, NONSEQ);
          wanted.push_back(0);
          want_error.push_back(1);
        end
      endcase
      ids.push_back(id);
      addrs.push_back(addr);
      if (($urandom % 4) == 0 || queue.size() > 6) begin
        wait_done(id);
      end
    end
    wait_done(ids[ids.size() - 1]);
    foreach (ids[i]) begin
      int id;
      id = ids[i];
      checks++;
      if (result_error[id] != want_error[i]) begin
        fail($sformatf("random transfer to 0x%04x: response %0d, expected %0d", addrs[i],
                       result_error[id], want_error[i]));
      end else if (!want_error[i] && !result_write[id] && result_data[id] !== wanted[i]) begin
        fail($sformatf("random read of 0x%04x: 0x%08x, expected 0x%08x", addrs[i],
                       result_data[id], wanted[i]));
      end
    end
    for (int i = 0; i < 1024; i++) begin
      expect_equal($sformatf("map word %0d after random traffic", i), map_memory[i], map_expected[i]);
    end
    table_busy_percent = 0;
    other_wait_percent = 0;
    check_config_registers();
  endtask

  // sequence
  initial begin
    int random_count;
    random_count = 400;
    if ($value$plusargs("random=%d", random_count)) begin
    end
    hclk_cycles(3);
    @(posedge clk);
    #(1.0);
    rst_n = 1'b1;
    release_bus_reset(0);
    wait_core_up();
    test_reset_values();
    test_bus_registers();
    test_core_registers();
    test_status();
    test_map();
    test_table();
    test_events();
    test_pixel_drops();
    test_bus_reset_in_access();
    test_bus_reset_waiting_read();
    test_bus_reset_short();
    test_bus_reset_first_cycle();
    test_core_reset();
    test_random(random_count);
    test_saturation();
    hclk_cycles(10);
    $display("%0d checks, %0d failures", checks, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(10ms);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
