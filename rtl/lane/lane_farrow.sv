// Farrow subfilters

module lane_farrow #(
  parameter int FARROW_TAPS = 4
) (
  input  logic                              clk,
  input  logic [FARROW_TAPS*16-1:0]         taps,
  input  logic [15:0]                       mu,
  input  logic [4*FARROW_TAPS*16-1:0]       farrow_coef,
  output logic [4*18-1:0]                   subfilter,
  output logic [15:0]                       mu_out
);

  localparam int SUM_WIDTH = 35;

  logic signed [23:0]          low [4][FARROW_TAPS];
  logic signed [23:0]          high [4][FARROW_TAPS];
  logic signed [SUM_WIDTH-1:0] sum_next [4];
  logic signed [SUM_WIDTH-1:0] sum [4];
  logic signed [SUM_WIDTH-1:0] biased [4];
  logic signed [20:0]          rounded [4];
  logic [15:0]                 mu_delay [2];

  // products of every coefficient with its window sample
  for (genvar k = 0; k < 4; k++) begin : g_subfilter
    for (genvar t = 0; t < FARROW_TAPS; t++) begin : g_tap
      lane_split_product #(
        .COEF_WIDTH (16),
        .DATA_WIDTH (16),
        .LOW_WIDTH  (8),
        .DATA_SIGNED(1'b1)
      ) u_product (
        .clk         (clk),
        .coef        (farrow_coef[16*(FARROW_TAPS*k+t) +: 16]),
        .data        (taps[16*t +: 16]),
        .low_product (low[k][t]),
        .high_product(high[k][t])
      );
    end
  end

  // sum each subfilter exactly
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      sum_next[k] = '0;
      for (int t = 0; t < FARROW_TAPS; t++) begin
        sum_next[k] = sum_next[k] + SUM_WIDTH'(low[k][t]) + (SUM_WIDTH'(high[k][t]) <<< 8);
      end
    end
  end

  always_ff @(posedge clk) begin
    sum <= sum_next;
  end

  // round to 18 bits and saturate
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      biased[k] = sum[k] + SUM_WIDTH'(1 << 13);
      rounded[k] = biased[k][SUM_WIDTH-1:14];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (rounded[k] > 21'sd131071) begin
        subfilter[18*k +: 18] <= 18'sd131071;
      end else if (rounded[k] < -21'sd131072) begin
        subfilter[18*k +: 18] <= -18'sd131072;
      end else begin
        subfilter[18*k +: 18] <= rounded[k][17:0];
      end
    end
  end

  // carry the fraction alongside
  always_ff @(posedge clk) begin
    mu_delay[0] <= mu;
    mu_delay[1] <= mu_delay[0];
    mu_out <= mu_delay[1];
  end

endmodule
