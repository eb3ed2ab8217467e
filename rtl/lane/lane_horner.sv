// Horner chains for the sample and its derivatives

module lane_horner (
  input  logic               clk,
  input  logic [4*18-1:0]    subfilter,
  input  logic [15:0]        mu,
  output logic signed [15:0] corrected,
  output logic               saturating,
  output logic signed [20:0] slope,
  output logic signed [20:0] curvature
);

  logic signed [17:0] u [4];
  logic [15:0]        mu_pipe [4];
  logic signed [17:0] u0_pipe [5];
  logic signed [17:0] u1_pipe [3];
  logic signed [17:0] u2_pipe;

  logic signed [25:0] p3_low;
  logic signed [25:0] p3_high;
  logic signed [33:0] p3;
  logic signed [34:0] v2_sum;
  logic signed [36:0] g1_sum;
  logic signed [36:0] h_sum;
  logic signed [18:0] v2;
  logic signed [20:0] g1;

  logic signed [26:0] p2_low;
  logic signed [26:0] p2_high;
  logic signed [28:0] pg_low;
  logic signed [28:0] pg_high;
  logic signed [35:0] v1_sum;
  logic signed [36:0] g_sum;
  logic signed [19:0] v1;

  logic signed [27:0] p1_low;
  logic signed [27:0] p1_high;
  logic signed [36:0] v0_sum;
  logic signed [20:0] v0;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      u[k] = subfilter[18*k +: 18];
    end
  end

  // carry the fraction and the lower subfilters down the chain
  always_ff @(posedge clk) begin
    mu_pipe[0] <= mu;
    for (int i = 1; i < 4; i++) begin
      mu_pipe[i] <= mu_pipe[i-1];
    end
    u0_pipe[0] <= u[0];
    for (int i = 1; i < 5; i++) begin
      u0_pipe[i] <= u0_pipe[i-1];
    end
    u1_pipe[0] <= u[1];
    for (int i = 1; i < 3; i++) begin
      u1_pipe[i] <= u1_pipe[i-1];
    end
    u2_pipe <= u[2];
  end

  // multiply u3 by mu
  lane_split_product #(
    .COEF_WIDTH (18),
    .DATA_WIDTH (16),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b0)
  ) u_p3 (
    .clk         (clk),
    .coef        (u[3]),
    .data        (mu),
    .low_product (p3_low),
    .high_product(p3_high)
  );

  // first step of the sample, the slope and the curvature share u3 * mu
  assign p3 = 34'(p3_low) + (34'(p3_high) <<< 8);
  assign v2_sum = (35'(u2_pipe) <<< 16) + 35'(p3) + 35'sd32768;
  assign g1_sum = (37'(u2_pipe) <<< 17) + 37'(p3) + (37'(p3) <<< 1) + 37'sd32768;
  assign h_sum = (37'(u2_pipe) <<< 17) + (37'(p3) <<< 1) + (37'(p3) <<< 2) + 37'sd32768;

  always_ff @(posedge clk) begin
    v2 <= v2_sum[34:16];
    g1 <= g1_sum[36:16];
    curvature <= h_sum[36:16];
  end

  // multiply v2 and g1 by mu
  lane_split_product #(
    .COEF_WIDTH (19),
    .DATA_WIDTH (16),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b0)
  ) u_p2 (
    .clk         (clk),
    .coef        (v2),
    .data        (mu_pipe[1]),
    .low_product (p2_low),
    .high_product(p2_high)
  );

  lane_split_product #(
    .COEF_WIDTH (21),
    .DATA_WIDTH (16),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b0)
  ) u_pg (
    .clk         (clk),
    .coef        (g1),
    .data        (mu_pipe[1]),
    .low_product (pg_low),
    .high_product(pg_high)
  );

  // second step of the sample, last step of the slope
  assign v1_sum = (36'(u1_pipe[2]) <<< 16) + 36'(p2_low) + (36'(p2_high) <<< 8) + 36'sd32768;
  assign g_sum = (37'(u1_pipe[2]) <<< 16) + 37'(pg_low) + (37'(pg_high) <<< 8) + 37'sd32768;

  always_ff @(posedge clk) begin
    v1 <= v1_sum[35:16];
    slope <= g_sum[36:16];
  end

  // multiply v1 by mu
  lane_split_product #(
    .COEF_WIDTH (20),
    .DATA_WIDTH (16),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b0)
  ) u_p1 (
    .clk         (clk),
    .coef        (v1),
    .data        (mu_pipe[3]),
    .low_product (p1_low),
    .high_product(p1_high)
  );

  // last step of the sample, saturated to 16 bits
  assign v0_sum = (37'(u0_pipe[4]) <<< 16) + 37'(p1_low) + (37'(p1_high) <<< 8) + 37'sd32768;
  assign v0 = v0_sum[36:16];
  assign saturating = v0 > 21'sd32767 || v0 < -21'sd32768;

  always_ff @(posedge clk) begin
    if (v0 > 21'sd32767) begin
      corrected <= 16'sd32767;
    end else if (v0 < -21'sd32768) begin
      corrected <= -16'sd32768;
    end else begin
      corrected <= v0[15:0];
    end
  end

endmodule
