module ahb_slave (
  input  wire        hclk,
  input  wire        hresetn,

  input  wire        hsel,
  input  wire [15:0] haddr,
  input  wire [1:0]  htrans,
  input  wire        hwrite,
  input  wire [2:0]  hsize,
  input  wire        hready,
  input  wire [31:0] hwdata,
  output reg         hreadyout,
  output reg         hresp,
  output wire [31:0] hrdata,

  output reg  [2:0]  register_index,
  output reg         register_write,
  output wire [3:0]  register_write_data,
  input  wire [31:0] register_read_data,

  output reg         access_request,
  output reg         access_write,
  output wire [15:0] access_address,
  output reg  [31:0] access_write_data,
  input  wire        access_acknowledge,
  input  wire [31:0] access_read_data,
  input  wire        access_error,

  input  wire        core_up,
  output wire        core_up_hclk
);

  localparam STATE_IDLE          = 3'd0;
  localparam STATE_ERROR         = 3'd1;
  localparam STATE_CORE_WAIT     = 3'd2;
  localparam STATE_CORE_REQUEST  = 3'd3;
  localparam STATE_CORE_RESPONSE = 3'd4;

  reg  [2:0]  state;
  reg  [3:0]  settle;
  reg         pending_write;
  reg  [15:2] pending_address;
  reg  [15:2] request_address;
  reg         core_response;
  reg  [31:0] core_read_data;
  reg         core_error;
  wire        acknowledge_hclk;

  // crossings from the core
  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(access_acknowledge),
    .q(acknowledge_hclk)
  );

  sync_2ff #(.WIDTH(1)) u_core_up_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(core_up),
    .q(core_up_hclk)
  );

  // after hresetn the synchronisers read 0 until reloaded, and a request cut
  // by the reset can still be taken by the core and acknowledged late, so core
  // accesses wait four cycles for both to pass
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      settle <= 4'b0000;
    end else begin
      settle <= {settle[2:0], 1'b1};
    end
  end

  // address phase decode
  wire transfer          = hsel & hready & htrans[1];
  wire word_transfer     = (hsize == 3'b010) & (haddr[1:0] == 2'b00);
  wire bus_window        = (haddr[15:6] == 10'd0);
  wire register_mapped   = ~haddr[5] & (haddr[4:2] <= 3'd4);
  wire register_writable = (haddr[4:2] == 3'd1) | (haddr[4:2] == 3'd2);
  wire register_legal    = register_mapped & (~hwrite | register_writable);
  wire core_ready        = settle[3] & core_up_hclk & ~acknowledge_hclk;

  // transfer state and response
  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      state <= STATE_IDLE;
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      access_request <= 1'b0;
      register_write <= 1'b0;
      register_index <= 3'd0;
      core_response <= 1'b0;
    end else begin
      register_write <= 1'b0;
      case (state)
        STATE_ERROR: begin
          state <= STATE_IDLE;
          hreadyout <= 1'b1;
        end

        STATE_CORE_WAIT: begin
          if (settle[3] && !core_up_hclk) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else if (core_ready) begin
            state <= STATE_CORE_REQUEST;
            access_request <= 1'b1;
          end
        end

        STATE_CORE_REQUEST: begin
          if (acknowledge_hclk) begin
            access_request <= 1'b0;
            state <= STATE_CORE_RESPONSE;
          end else if (!core_up_hclk) begin
            access_request <= 1'b0;
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end
        end

        STATE_CORE_RESPONSE: begin
          if (core_error) begin
            state <= STATE_ERROR;
            hresp <= 1'b1;
          end else begin
            state <= STATE_IDLE;
            hreadyout <= 1'b1;
            core_response <= 1'b1;
          end
        end

        default: begin
          hresp <= 1'b0;
          if (transfer) begin
            core_response <= 1'b0;
            if (!word_transfer || (bus_window && !register_legal)) begin
              state <= STATE_ERROR;
              hreadyout <= 1'b0;
              hresp <= 1'b1;
            end else if (bus_window) begin
              register_index <= haddr[4:2];
              register_write <= hwrite;
            end else begin
              state <= STATE_CORE_WAIT;
              hreadyout <= 1'b0;
            end
          end
        end
      endcase
    end
  end

  // request fields change only as a request is raised, and have no reset, so
  // that a request cut by hresetn keeps them while the core may still take it;
  // the response is taken only with the synchronised acknowledge
  always @(posedge hclk) begin
    if (state == STATE_IDLE && transfer && !bus_window) begin
      pending_write <= hwrite;
      pending_address <= haddr[15:2];
    end
    if (state == STATE_CORE_WAIT && core_ready) begin
      access_write <= pending_write;
      request_address <= pending_address;
      access_write_data <= hwdata;
    end
    if (state == STATE_CORE_REQUEST && acknowledge_hclk) begin
      core_read_data <= access_read_data;
      core_error <= access_error;
    end
  end

  assign access_address = {request_address, 2'b00};
  assign register_write_data = hwdata[3:0];
  assign hrdata = core_response ? core_read_data : register_read_data;

endmodule
