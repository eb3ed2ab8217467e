// Memory postdistorter

module lane_postdistorter (
  input  logic               clk,
  input  logic [1:0]         lane_index,
  input  logic [47:0]        frame_now,
  input  logic [47:0]        frame_before,
  input  logic [5*16-1:0]    linear_taps,
  input  logic [8*16-1:0]    modulus_taps,
  input  logic [8*16-1:0]    relu_taps,
  input  logic [4*12-1:0]    modulus_bias,
  input  logic [4*12-1:0]    relu_bias,
  output logic signed [15:0] linearized
);

  // Products are ordered as 5 linear taps, then modulus and ReLU branch i tap j at 2*i + j.
  localparam int PRODUCTS = 21;
  localparam int GROUPS = 7;
  localparam int SUM_WIDTH = 34;

  logic signed [11:0] samples [8];
  logic signed [11:0] raw [5];
  logic signed [12:0] modulus_sum [4][2];
  logic signed [12:0] relu_sum [4][2];

  logic signed [11:0] linear_feature [5];
  logic [12:0]        modulus_feature [4][2];
  logic [12:0]        relu_feature [4][2];

  logic signed [21:0] linear_low [5];
  logic signed [21:0] linear_high [5];
  logic signed [22:0] branch_low [16];
  logic signed [21:0] branch_high [16];

  logic signed [SUM_WIDTH-1:0] product [PRODUCTS];
  logic signed [SUM_WIDTH-1:0] group_sum [GROUPS];
  logic signed [SUM_WIDTH-1:0] partial [2];
  logic signed [SUM_WIDTH-1:0] total;
  logic signed [SUM_WIDTH-11:0] rounded;

  // order the previous and current frame by sample time
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      samples[i] = frame_before[12*i +: 12];
      samples[4+i] = frame_now[12*i +: 12];
    end
  end

  // pick this lane's sample and the four before it
  always_comb begin
    for (int j = 0; j < 5; j++) begin
      raw[j] = samples[3'(4 + 32'(lane_index) - j)];
    end
  end

  // add the biases
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        modulus_sum[i][j] = 13'(raw[j]) + 13'($signed(modulus_bias[12*i +: 12]));
        relu_sum[i][j] = 13'(raw[j]) + 13'($signed(relu_bias[12*i +: 12]));
      end
    end
  end

  // register the features
  always_ff @(posedge clk) begin
    linear_feature <= raw;
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 2; j++) begin
        modulus_feature[i][j] <= modulus_sum[i][j][12] ? 13'(-modulus_sum[i][j]) : 13'(modulus_sum[i][j]);
        relu_feature[i][j] <= relu_sum[i][j][12] ? '0 : 13'(relu_sum[i][j]);
      end
    end
  end

  // linear taps
  for (genvar k = 0; k < 5; k++) begin : g_linear
    lane_split_product #(
      .COEF_WIDTH (16),
      .DATA_WIDTH (12),
      .LOW_WIDTH  (6),
      .DATA_SIGNED(1'b1)
    ) u_product (
      .clk         (clk),
      .coef        (linear_taps[16*k +: 16]),
      .data        (linear_feature[k]),
      .low_product (linear_low[k]),
      .high_product(linear_high[k])
    );
  end

  // modulus and ReLU branch taps
  for (genvar i = 0; i < 4; i++) begin : g_branch
    for (genvar j = 0; j < 2; j++) begin : g_tap
      lane_split_product #(
        .COEF_WIDTH (16),
        .DATA_WIDTH (13),
        .LOW_WIDTH  (7),
        .DATA_SIGNED(1'b0)
      ) u_modulus (
        .clk         (clk),
        .coef        (modulus_taps[16*(2*i+j) +: 16]),
        .data        (modulus_feature[i][j]),
        .low_product (branch_low[2*i+j]),
        .high_product(branch_high[2*i+j])
      );

      lane_split_product #(
        .COEF_WIDTH (16),
        .DATA_WIDTH (13),
        .LOW_WIDTH  (7),
        .DATA_SIGNED(1'b0)
      ) u_relu (
        .clk         (clk),
        .coef        (relu_taps[16*(2*i+j) +: 16]),
        .data        (relu_feature[i][j]),
        .low_product (branch_low[8+2*i+j]),
        .high_product(branch_high[8+2*i+j])
      );
    end
  end

  // join the partial products
  always_comb begin
    for (int k = 0; k < 5; k++) begin
      product[k] = SUM_WIDTH'(linear_low[k]) + (SUM_WIDTH'(linear_high[k]) <<< 6);
    end
    for (int b = 0; b < 16; b++) begin
      product[5+b] = SUM_WIDTH'(branch_low[b]) + (SUM_WIDTH'(branch_high[b]) <<< 7);
    end
  end

  // sum groups of three products
  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_sum[g] <= product[3*g] + product[3*g+1] + product[3*g+2];
    end
  end

  // sum the groups in two parts
  always_ff @(posedge clk) begin
    partial[0] <= group_sum[0] + group_sum[1] + group_sum[2] + group_sum[3];
    partial[1] <= group_sum[4] + group_sum[5] + group_sum[6];
  end

  // round to the linearized sample and saturate
  assign total = partial[0] + partial[1] + SUM_WIDTH'(512);
  assign rounded = total[SUM_WIDTH-1:10];

  always_ff @(posedge clk) begin
    if (rounded > 24'sd32767) begin
      linearized <= 16'sd32767;
    end else if (rounded < -24'sd32768) begin
      linearized <= -16'sd32768;
    end else begin
      linearized <= rounded[15:0];
    end
  end

endmodule
