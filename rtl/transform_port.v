module transform_port (
  input  wire        clk,
  input  wire        rst_n,

  input  wire        result_valid,
  input  wire [23:0] result_a,
  input  wire [23:0] result_b,
  input  wire [23:0] result_c,
  input  wire [23:0] result_d,
  input  wire [23:0] result_e,
  input  wire [23:0] result_f,
  input  wire [8:0]  result_inliers,
  output reg         result_dropped,

  output reg         xf_valid,
  input  wire        xf_ready,
  output reg  [23:0] xf_a,
  output reg  [23:0] xf_b,
  output reg  [23:0] xf_c,
  output reg  [23:0] xf_d,
  output reg  [23:0] xf_e,
  output reg  [23:0] xf_f,
  output reg  [8:0]  xf_inliers
);

  // a result arriving in the cycle that the held one is taken replaces it
  wire result_load = result_valid & (~xf_valid | xf_ready);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_valid <= 1'b0;
      result_dropped <= 1'b0;
    end else begin
      if (result_load) begin
        xf_valid <= 1'b1;
      end else if (xf_ready) begin
        xf_valid <= 1'b0;
      end
      result_dropped <= result_valid & xf_valid & ~xf_ready;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xf_a <= 24'd0;
      xf_b <= 24'd0;
      xf_c <= 24'd0;
      xf_d <= 24'd0;
      xf_e <= 24'd0;
      xf_f <= 24'd0;
      xf_inliers <= 9'd0;
    end else if (result_load) begin
      xf_a <= result_a;
      xf_b <= result_b;
      xf_c <= result_c;
      xf_d <= result_d;
      xf_e <= result_e;
      xf_f <= result_f;
      xf_inliers <= result_inliers;
    end
  end

endmodule
