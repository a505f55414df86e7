module core_registers (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        access_request,
  input  wire        access_write,
  input  wire [15:0] access_address,
  input  wire [31:0] access_write_data,
  output reg         access_acknowledge,
  output reg  [31:0] access_read_data,
  output reg         access_error,
  output reg         core_up,

  output reg         event_result_toggle,
  output reg         event_skip_toggle,
  output reg         event_drop_toggle,

  output reg         cfg_enable,
  output reg         cfg_map_ready,
  output reg  [7:0]  cfg_vessel_threshold,
  output reg  [9:0]  cfg_window_x,
  output reg  [8:0]  cfg_window_y,
  output reg  [5:0]  cfg_max_distance,
  output reg  [7:0]  cfg_tolerance,
  output reg  [15:0] cfg_seed,

  input  wire        phase_detecting,
  input  wire        phase_matching,
  input  wire        phase_ransac,
  input  wire        xf_valid,
  input  wire        frame_registered,
  input  wire [8:0]  registered_keypoints,
  input  wire [8:0]  registered_matches,
  input  wire        frame_skipped_bad,
  input  wire        frame_skipped_overrun,
  input  wire        result_valid,
  input  wire [23:0] result_a,
  input  wire [23:0] result_b,
  input  wire [23:0] result_c,
  input  wire [23:0] result_d,
  input  wire [23:0] result_e,
  input  wire [23:0] result_f,
  input  wire [8:0]  result_inliers,
  input  wire        result_dropped,

  output reg         bus_rm_enable,
  output reg         bus_rm_write,
  output wire [8:0]  bus_rm_index,
  output wire        bus_rm_word,
  output wire [31:0] bus_rm_write_data,
  input  wire [31:0] bus_rm_read_data,

  output reg         bus_kt_read,
  output wire [7:0]  bus_kt_index,
  input  wire        bus_kt_grant,
  input  wire [31:0] kt_port0_word0,
  input  wire [31:0] kt_port0_word1
);

  localparam STATE_IDLE          = 3'd0;
  localparam STATE_DECODE        = 3'd1;
  localparam STATE_MAP_REQUEST   = 3'd2;
  localparam STATE_TABLE_REQUEST = 3'd3;
  localparam STATE_READ_WAIT     = 3'd4;
  localparam STATE_READ_DATA     = 3'd5;
  localparam STATE_HOLD          = 3'd6;

  reg  [2:0]  state;
  reg  [3:0]  startup;
  reg         held_write;
  reg  [15:2] held_address;
  reg  [31:0] held_write_data;
  wire        request_clk;

  reg  [15:0] frame_count;
  reg  [15:0] overrun_count;
  reg  [15:0] bad_count;
  reg  [15:0] drop_count;
  reg  [8:0]  last_keypoints;
  reg  [8:0]  last_matches;
  reg  [23:0] last_a;
  reg  [23:0] last_b;
  reg  [23:0] last_c;
  reg  [23:0] last_d;
  reg  [23:0] last_e;
  reg  [23:0] last_f;
  reg  [8:0]  last_inliers;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(access_request),
    .q(request_clk)
  );

  // core_up rises 15 cycles after the reset, and only while no request is
  // seen: a request that the bus side raised on its stale view of core_up is
  // visible by then and is held off until the bus side gives it up, so it is
  // never served after the reset, and the bus side always sees core_up fall
  wire startup_done = &startup;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      startup <= 4'd0;
      core_up <= 1'b0;
    end else begin
      if (!startup_done) begin
        startup <= startup + 4'd1;
      end
      if (startup_done && !request_clk) begin
        core_up <= 1'b1;
      end
    end
  end

  // request fields, taken from the bus side only with the synchronised request
  always @(posedge clk) begin
    if (state == STATE_IDLE && core_up && request_clk) begin
      held_write <= access_write;
      held_address <= access_address[15:2];
      held_write_data <= access_write_data;
    end
  end

  // address decode
  wire register_window = (held_address[15:8] == 8'h00);
  wire map_window      = (held_address[15:12] == 4'h1);
  wire table_window    = (held_address[15:11] == 5'b00100);
  wire map_locked      = cfg_map_ready | phase_matching;
  wire registering     = phase_matching | phase_ransac;

  reg  [31:0] register_value;
  reg         register_mapped;
  reg         register_writable;

  always @(*) begin
    register_value = 32'd0;
    register_mapped = 1'b1;
    register_writable = 1'b0;
    case (held_address[7:2])
      6'h10: begin
        register_value = {30'd0, cfg_map_ready, cfg_enable};
        register_writable = 1'b1;
      end
      6'h11: register_value = {27'd0, map_locked, xf_valid, phase_ransac, phase_matching, phase_detecting};
      6'h12: begin
        register_value = {24'd0, cfg_vessel_threshold};
        register_writable = 1'b1;
      end
      6'h13: begin
        register_value = {7'd0, cfg_window_y, 6'd0, cfg_window_x};
        register_writable = 1'b1;
      end
      6'h14: begin
        register_value = {26'd0, cfg_max_distance};
        register_writable = 1'b1;
      end
      6'h15: begin
        register_value = {24'd0, cfg_tolerance};
        register_writable = 1'b1;
      end
      6'h16: begin
        register_value = {16'd0, cfg_seed};
        register_writable = 1'b1;
      end
      6'h17: register_value = {16'd0, frame_count};
      6'h18: register_value = {bad_count, overrun_count};
      6'h19: register_value = {7'd0, last_matches, 7'd0, last_keypoints};
      6'h1A: register_value = {16'd0, drop_count};
      6'h1C: register_value = {{8{last_a[23]}}, last_a};
      6'h1D: register_value = {{8{last_b[23]}}, last_b};
      6'h1E: register_value = {{8{last_c[23]}}, last_c};
      6'h1F: register_value = {{8{last_d[23]}}, last_d};
      6'h20: register_value = {{8{last_e[23]}}, last_e};
      6'h21: register_value = {{8{last_f[23]}}, last_f};
      6'h22: register_value = {23'd0, last_inliers};
      default: register_mapped = 1'b0;
    endcase
  end

  wire decode_now     = (state == STATE_DECODE) & request_clk;
  wire register_store = decode_now & register_window & held_write & register_mapped & register_writable;
  wire register_error = ~register_mapped | (held_write & ~register_writable);
  wire map_refused    = held_write & map_locked;
  wire table_refused  = held_write | registering;

  // access sequence
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      access_acknowledge <= 1'b0;
      bus_rm_enable <= 1'b0;
      bus_rm_write <= 1'b0;
      bus_kt_read <= 1'b0;
    end else if (state == STATE_IDLE) begin
      if (core_up && request_clk) begin
        state <= STATE_DECODE;
      end
    end else if (state == STATE_HOLD) begin
      if (!request_clk) begin
        state <= STATE_IDLE;
        access_acknowledge <= 1'b0;
      end
    end else if (!request_clk) begin
      // the bus side gave the request up
      state <= STATE_IDLE;
      bus_rm_enable <= 1'b0;
      bus_kt_read <= 1'b0;
    end else begin
      case (state)
        STATE_DECODE: begin
          if (map_window && !map_refused) begin
            state <= STATE_MAP_REQUEST;
            bus_rm_enable <= 1'b1;
            bus_rm_write <= held_write;
          end else if (table_window && !table_refused) begin
            state <= STATE_TABLE_REQUEST;
            bus_kt_read <= 1'b1;
          end else begin
            state <= STATE_HOLD;
            access_acknowledge <= 1'b1;
          end
        end

        STATE_MAP_REQUEST: begin
          bus_rm_enable <= 1'b0;
          if (bus_rm_write) begin
            state <= STATE_HOLD;
            access_acknowledge <= 1'b1;
          end else begin
            state <= STATE_READ_WAIT;
          end
        end

        STATE_TABLE_REQUEST: begin
          if (registering) begin
            state <= STATE_HOLD;
            bus_kt_read <= 1'b0;
            access_acknowledge <= 1'b1;
          end else if (bus_kt_grant) begin
            state <= STATE_READ_WAIT;
            bus_kt_read <= 1'b0;
          end
        end

        STATE_READ_WAIT: begin
          state <= STATE_READ_DATA;
        end

        default: begin
          state <= STATE_HOLD;
          access_acknowledge <= 1'b1;
        end
      endcase
    end
  end

  // the response has no reset, so that an acknowledged response stays valid
  // for the bus side even if the core is reset before it is taken
  always @(posedge clk) begin
    if (decode_now) begin
      if (register_window) begin
        access_error <= register_error;
        access_read_data <= register_value;
      end else if (map_window) begin
        access_error <= map_refused;
      end else if (table_window) begin
        access_error <= table_refused;
      end else begin
        access_error <= 1'b1;
      end
    end
    if (state == STATE_TABLE_REQUEST && request_clk && registering) begin
      access_error <= 1'b1;
    end
    if (state == STATE_READ_DATA && request_clk) begin
      access_error <= 1'b0;
      if (!map_window) begin
        access_read_data <= held_address[2] ? kt_port0_word1 : kt_port0_word0;
      end else begin
        access_read_data <= bus_rm_read_data;
      end
    end
  end

  assign bus_rm_index = held_address[11:3];
  assign bus_rm_word = held_address[2];
  assign bus_rm_write_data = held_write_data;
  assign bus_kt_index = held_address[10:3];

  // configuration
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_enable <= 1'b0;
      cfg_map_ready <= 1'b0;
      cfg_vessel_threshold <= 8'd64;
      cfg_window_x <= 10'd64;
      cfg_window_y <= 9'd64;
      cfg_max_distance <= 6'd8;
      cfg_tolerance <= 8'd2;
      cfg_seed <= 16'hACE1;
    end else if (register_store) begin
      case (held_address[7:2])
        6'h10: begin
          cfg_enable <= held_write_data[0];
          cfg_map_ready <= held_write_data[1];
        end
        6'h12: cfg_vessel_threshold <= held_write_data[7:0];
        6'h13: begin
          cfg_window_x <= held_write_data[9:0];
          cfg_window_y <= held_write_data[24:16];
        end
        6'h14: cfg_max_distance <= held_write_data[5:0];
        6'h15: cfg_tolerance <= held_write_data[7:0];
        default: cfg_seed <= held_write_data[15:0];
      endcase
    end
  end

  // counters and last results
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= 16'd0;
      overrun_count <= 16'd0;
      bad_count <= 16'd0;
      drop_count <= 16'd0;
      last_keypoints <= 9'd0;
      last_matches <= 9'd0;
      last_a <= 24'd0;
      last_b <= 24'd0;
      last_c <= 24'd0;
      last_d <= 24'd0;
      last_e <= 24'd0;
      last_f <= 24'd0;
      last_inliers <= 9'd0;
    end else begin
      if (result_valid) begin
        frame_count <= frame_count + 16'd1;
        last_a <= result_a;
        last_b <= result_b;
        last_c <= result_c;
        last_d <= result_d;
        last_e <= result_e;
        last_f <= result_f;
        last_inliers <= result_inliers;
      end
      if (frame_skipped_overrun && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (frame_skipped_bad && bad_count != 16'hFFFF) begin
        bad_count <= bad_count + 16'd1;
      end
      if (result_dropped && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 16'd1;
      end
      if (frame_registered) begin
        last_keypoints <= registered_keypoints;
        last_matches <= registered_matches;
      end
    end
  end

  // events for the bus side
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_result_toggle <= 1'b0;
      event_skip_toggle <= 1'b0;
      event_drop_toggle <= 1'b0;
    end else begin
      event_result_toggle <= event_result_toggle ^ result_valid;
      event_skip_toggle <= event_skip_toggle ^ (frame_skipped_bad | frame_skipped_overrun);
      event_drop_toggle <= event_drop_toggle ^ result_dropped;
    end
  end

endmodule
