module genoa_lre #(
  parameter LANES = 16
) (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        pix_clk,
  input  wire        pix_rst_n,
  input  wire        pix_valid,
  input  wire        pix_sof,
  input  wire        pix_eol,
  input  wire        pix_eof,
  input  wire [7:0]  pix_data,

  input  wire        hclk,
  input  wire        hresetn,
  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire [2:0]  hburst,
  input  wire [3:0]  hprot,
  input  wire        hmastlock,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output wire        hreadyout,
  output wire        hresp,
  output wire [31:0] hrdata,
  output wire        irq,

  output wire        xf_valid,
  input  wire        xf_ready,
  output wire [23:0] xf_a,
  output wire [23:0] xf_b,
  output wire [23:0] xf_c,
  output wire [23:0] xf_d,
  output wire [23:0] xf_e,
  output wire [23:0] xf_f,
  output wire [8:0]  xf_inliers,

  input  wire        scan_en,
  input  wire        test_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // scan chains are stitched after placement
  assign scan_out = 8'b0;

  // resets
  wire core_rst_n;
  wire pixel_rst_n;

  reset_sync u_core_reset (
    .clk(clk),
    .rst_n_in(rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_n)
  );

  reset_sync u_pixel_reset (
    .clk(pix_clk),
    .rst_n_in(pix_rst_n),
    .test_mode(test_mode),
    .rst_n_out(pixel_rst_n)
  );

  // pixel input
  wire        pixel_valid;
  wire        pixel_sof;
  wire        pixel_eol;
  wire        pixel_eof;
  wire [7:0]  pixel_data;
  wire        pixel_link_down;
  wire [15:0] pixel_drops_gray;

  pixel_fifo u_pixel_fifo (
    .pix_clk(pix_clk),
    .pix_rst_n(pixel_rst_n),
    .pix_valid(pix_valid),
    .pix_sof(pix_sof),
    .pix_eol(pix_eol),
    .pix_eof(pix_eof),
    .pix_data(pix_data),
    .clk(clk),
    .rst_n(core_rst_n),
    .pixel_valid(pixel_valid),
    .pixel_sof(pixel_sof),
    .pixel_eol(pixel_eol),
    .pixel_eof(pixel_eof),
    .pixel_data(pixel_data),
    .pixel_link_down(pixel_link_down),
    .pixel_drops_gray(pixel_drops_gray)
  );

  // front end
  wire        datapath_enable;
  wire        column_valid;
  wire [39:0] column_pixels;
  wire [3:0]  column_tag;
  wire        vessel_valid;
  wire [7:0]  vessel;
  wire [2:0]  vessel_pairs;
  wire [3:0]  vessel_tag;
  wire        vessel_column_valid;
  wire [23:0] vessel_column;
  wire [2:0]  vessel_column_pairs;
  wire [9:0]  vessel_column_x;
  wire [8:0]  vessel_column_y;
  wire        vessel_column_sof;
  wire        vessel_column_eof;
  wire        vessel_column_fault;

  line_buffers u_line_buffers (
    .clk(clk),
    .rst_n(core_rst_n),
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
    .rst_n(core_rst_n),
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

  wire        cfg_enable;
  wire        cfg_map_ready;
  wire [7:0]  cfg_vessel_threshold;
  wire [9:0]  cfg_window_x;
  wire [8:0]  cfg_window_y;
  wire [5:0]  cfg_max_distance;
  wire [7:0]  cfg_tolerance;
  wire [15:0] cfg_seed;
  wire        registration_busy;
  wire        frame_start;
  wire        frame_end;
  wire        frame_bad;
  wire        frame_overrun;
  wire [8:0]  frame_keypoints;
  wire        kp_write;
  wire [7:0]  kp_index;
  wire [31:0] kp_word0;
  wire [31:0] kp_word1;

  detector u_detector (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // frame sequence
  wire         match_start;
  wire [8:0]   match_keypoints;
  wire [9:0]   match_window_x;
  wire [8:0]   match_window_y;
  wire [5:0]   match_max_distance;
  wire         match_done;
  wire [255:0] matched_map;
  wire [8:0]   match_total;
  wire         ransac_start;
  wire [8:0]   ransac_keypoints;
  wire [8:0]   ransac_matches;
  wire [7:0]   ransac_tolerance;
  wire [15:0]  ransac_seed;
  wire         ransac_done;
  wire [23:0]  result_a;
  wire [23:0]  result_b;
  wire [23:0]  result_c;
  wire [23:0]  result_d;
  wire [23:0]  result_e;
  wire [23:0]  result_f;
  wire [8:0]   result_inliers;
  wire         result_valid;
  wire         result_dropped;
  wire         frame_skipped_bad;
  wire         frame_skipped_overrun;
  wire         frame_registered;
  wire [8:0]   registered_keypoints;
  wire [8:0]   registered_matches;
  wire         phase_detecting;
  wire         phase_matching;
  wire         phase_ransac;

  frame_control u_frame_control (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // keypoint table and reference map
  wire        mq_read;
  wire [7:0]  mq_index;
  wire        mw_write;
  wire [7:0]  mw_index;
  wire [31:0] mw_word0;
  wire        rv_read0;
  wire [7:0]  rv_index0;
  wire        rv_read1;
  wire [7:0]  rv_index1;
  wire        bus_kt_read;
  wire [7:0]  bus_kt_index;
  wire        bus_kt_grant;
  wire [31:0] kt_port0_word0;
  wire [31:0] kt_port0_word1;
  wire [31:0] kt_port1_word0;
  wire [31:0] kt_port1_word1;
  wire        rm_read;
  wire [8:0]  rm_index;
  wire [31:0] rm_word0;
  wire [31:0] rm_word1;
  wire        bus_rm_enable;
  wire        bus_rm_write;
  wire [8:0]  bus_rm_index;
  wire        bus_rm_word;
  wire [31:0] bus_rm_write_data;
  wire [31:0] bus_rm_read_data;

  keypoint_table u_keypoint_table (
    .clk(clk),
    .rst_n(core_rst_n),
    .kp_write(kp_write),
    .kp_index(kp_index),
    .kp_word0(kp_word0),
    .kp_word1(kp_word1),
    .mw_write(mw_write),
    .mw_index(mw_index),
    .mw_word0(mw_word0),
    .mq_read(mq_read),
    .mq_index(mq_index),
    .rv_read0(rv_read0),
    .rv_index0(rv_index0),
    .rv_read1(rv_read1),
    .rv_index1(rv_index1),
    .bus_kt_read(bus_kt_read),
    .bus_kt_index(bus_kt_index),
    .bus_kt_grant(bus_kt_grant),
    .kt_port0_word0(kt_port0_word0),
    .kt_port0_word1(kt_port0_word1),
    .kt_port1_word0(kt_port1_word0),
    .kt_port1_word1(kt_port1_word1)
  );

  reference_map u_reference_map (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // matcher
  matcher #(
    .LANES(LANES)
  ) u_matcher (
    .clk(clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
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

  // RANSAC
  ransac u_ransac (
    .clk(clk),
    .rst_n(core_rst_n),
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

  // transform output
  transform_port u_transform_port (
    .clk(clk),
    .rst_n(core_rst_n),
    .result_valid(result_valid),
    .result_a(result_a),
    .result_b(result_b),
    .result_c(result_c),
    .result_d(result_d),
    .result_e(result_e),
    .result_f(result_f),
    .result_inliers(result_inliers),
    .result_dropped(result_dropped),
    .xf_valid(xf_valid),
    .xf_ready(xf_ready),
    .xf_a(xf_a),
    .xf_b(xf_b),
    .xf_c(xf_c),
    .xf_d(xf_d),
    .xf_e(xf_e),
    .xf_f(xf_f),
    .xf_inliers(xf_inliers)
  );

  // bus
  wire        access_request;
  wire        access_write;
  wire [15:0] access_address;
  wire [31:0] access_write_data;
  wire        access_acknowledge;
  wire [31:0] access_read_data;
  wire        access_error;
  wire        core_up;
  wire        core_up_hclk;
  wire        event_result_toggle;
  wire        event_skip_toggle;
  wire        event_drop_toggle;
  wire [2:0]  register_index;
  wire        register_write;
  wire [3:0]  register_write_data;
  wire [31:0] register_read_data;

  core_registers u_core_registers (
    .clk(clk),
    .rst_n(core_rst_n),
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

  ahb_slave u_ahb_slave (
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

  register_file u_register_file (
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

endmodule
