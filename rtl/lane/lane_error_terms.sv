// Estimator terms

module lane_error_terms (
  input  logic               clk,
  input  logic               ck_d2,
  input  logic               rst_n,
  input  logic signed [15:0] corrected,
  input  logic signed [15:0] reference,
  input  logic               term_enable,
  input  logic               pair_enable,
  input  logic signed [20:0] slope,
  input  logic signed [20:0] curvature,
  output logic               est_valid,
  output logic [28:0]        est_eg_sum,
  output logic [27:0]        est_eg_last,
  output logic [28:0]        est_q_sum,
  output logic [27:0]        est_q_last
);

  localparam int TERM_SHIFT = 10;

  logic signed [20:0] slope_pipe [3];
  logic signed [20:0] curvature_pipe [5];
  logic signed [16:0] error;
  logic [2:0]         valid_pipe;
  logic               valid_before;

  logic signed [28:0] eg_low;
  logic signed [29:0] eg_high;
  logic signed [30:0] gg_low;
  logic signed [31:0] gg_high;
  logic signed [28:0] eh_low;
  logic signed [29:0] eh_high;

  logic signed [37:0] eg_biased;
  logic signed [42:0] q_biased;
  logic signed [32:0] q_rounded;

  logic signed [27:0] eg_term;
  logic signed [27:0] q_term;
  logic signed [27:0] eg_before;
  logic signed [27:0] q_before;
  logic [28:0]        pair_eg_sum;
  logic [27:0]        pair_eg_last;
  logic [28:0]        pair_q_sum;
  logic [27:0]        pair_q_last;
  logic               pair_valid;

  // align the derivatives with the error
  always_ff @(posedge clk) begin
    slope_pipe[0] <= slope;
    for (int i = 1; i < 3; i++) begin
      slope_pipe[i] <= slope_pipe[i-1];
    end
    curvature_pipe[0] <= curvature;
    for (int i = 1; i < 5; i++) begin
      curvature_pipe[i] <= curvature_pipe[i-1];
    end
  end

  // error against the training reference
  always_ff @(posedge clk) begin
    error <= 17'(corrected) - 17'(reference);
  end

  // mark the terms of frames with a reference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      valid_before <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], term_enable};
      valid_before <= valid_pipe[2];
    end
  end

  // multiply e * g, g * g and e * h
  lane_split_product #(
    .COEF_WIDTH (21),
    .DATA_WIDTH (17),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b1)
  ) u_eg (
    .clk         (clk),
    .coef        (slope_pipe[2]),
    .data        (error),
    .low_product (eg_low),
    .high_product(eg_high)
  );

  lane_split_product #(
    .COEF_WIDTH (21),
    .DATA_WIDTH (21),
    .LOW_WIDTH  (10),
    .DATA_SIGNED(1'b1)
  ) u_gg (
    .clk         (clk),
    .coef        (slope_pipe[2]),
    .data        (slope_pipe[2]),
    .low_product (gg_low),
    .high_product(gg_high)
  );

  lane_split_product #(
    .COEF_WIDTH (21),
    .DATA_WIDTH (17),
    .LOW_WIDTH  (8),
    .DATA_SIGNED(1'b1)
  ) u_eh (
    .clk         (clk),
    .coef        (curvature_pipe[4]),
    .data        (error),
    .low_product (eh_low),
    .high_product(eh_high)
  );

  // join the products, q = g * g + e * h, and round both by the same shift
  assign eg_biased = 38'(eg_low) + (38'(eg_high) <<< 8) + 38'(1 << (TERM_SHIFT - 1));
  assign q_biased = 43'(gg_low) + (43'(gg_high) <<< 10) + 43'(eh_low) + (43'(eh_high) <<< 8) + 43'(1 << (TERM_SHIFT - 1));
  assign q_rounded = q_biased[42:TERM_SHIFT];

  // The e * g term always fits in 28 bits, so only q needs the clamp.
  always_ff @(posedge clk) begin
    eg_term <= eg_biased[37:TERM_SHIFT];
    if (q_rounded > 33'sd134217727) begin
      q_term <= 28'sd134217727;
    end else if (q_rounded < -33'sd134217728) begin
      q_term <= -28'sd134217728;
    end else begin
      q_term <= q_rounded[27:0];
    end
  end

  // keep the earlier term of each pair
  always_ff @(posedge clk) begin
    eg_before <= eg_term;
    q_before <= q_term;
  end

  // Form each pair one ck_adc edge ahead of the ck_d2 edge that takes it, so
  // the ck_d2 registers read values that do not change at their own edge.
  always_ff @(posedge clk) begin
    if (pair_enable) begin
      pair_eg_sum <= 29'(eg_term) + 29'(eg_before);
      pair_eg_last <= eg_term;
      pair_q_sum <= 29'(q_term) + 29'(q_before);
      pair_q_last <= q_term;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else if (pair_enable) begin
      pair_valid <= valid_pipe[2] && valid_before;
    end
  end

  // hand the pair to ck_d2
  always_ff @(posedge ck_d2) begin
    if (!rst_n) begin
      est_valid <= 1'b0;
    end else begin
      est_valid <= pair_valid;
    end
  end

  always_ff @(posedge ck_d2) begin
    est_eg_sum <= pair_eg_sum;
    est_eg_last <= pair_eg_last;
    est_q_sum <= pair_q_sum;
    est_q_last <= pair_q_last;
  end

endmodule
