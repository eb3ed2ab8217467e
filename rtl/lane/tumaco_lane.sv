// Lane partition

module tumaco_lane #(
  parameter int FARROW_TAPS = 4
) (
  input  logic        ck_adc,
  input  logic        rst_n,
  input  logic [1:0]  div_phase,
  input  logic [1:0]  lane_index,
  input  logic        scan_mode,
  input  logic        scan_enable,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out,
  input  logic [47:0] frame_data,
  input  logic        frame_valid,
  output logic [15:0] hist_out,
  input  logic [47:0] hist_in,
  output logic [15:0] cor_data,
  output logic        cor_valid,
  input  logic [63:0] ref_data,
  input  logic        ref_valid,
  input  logic [63:0] coef_data,
  input  logic [3:0]  coef_addr,
  input  logic        coef_wr,
  input  logic        coef_apply,
  input  logic [35:0] dly_value,
  input  logic [23:0] dly_drift,
  input  logic        dly_abs,
  input  logic        dly_load,
  output logic        est_valid,
  output logic [28:0] est_eg_sum,
  output logic [27:0] est_eg_last,
  output logic [28:0] est_q_sum,
  output logic [27:0] est_q_last,
  output logic        stat_skip,
  output logic        stat_hold,
  output logic        stat_sat
);

  // Pipeline positions count ck_adc cycles from the top's input register.
  localparam int INTAKE = 1;
  localparam int ACCUMULATE = 9;
  localparam int OUTPUT = 19;
  localparam int FARROW_APPLY = 9;

  logic        ck_d2;
  logic [1:0]  phase;
  logic        capture;

  logic [63:0] held_ref_data;
  logic        held_ref_valid;
  logic        held_coef_apply;
  logic [FARROW_APPLY:1] farrow_apply_pipe;

  logic [47:0] frame_now;
  logic [47:0] frame_before;
  logic [ACCUMULATE:INTAKE] valid_pipe;
  logic [OUTPUT-1:ACCUMULATE+1] output_pipe;
  logic [OUTPUT-1:ACCUMULATE+1] skip_pipe;
  logic [OUTPUT-1:ACCUMULATE+1] hold_pipe;
  logic [15:0] reference_pipe [ACCUMULATE+1:OUTPUT];
  logic [OUTPUT:ACCUMULATE+1] reference_valid_pipe;

  logic [5*16-1:0]             linear_taps;
  logic [8*16-1:0]             modulus_taps;
  logic [8*16-1:0]             relu_taps;
  logic [4*12-1:0]             modulus_bias;
  logic [4*12-1:0]             relu_bias;
  logic [4*FARROW_TAPS*16-1:0] farrow_coef;

  logic signed [15:0]          linearized;
  logic signed [3:0]           integer_part;
  logic [15:0]                 fraction;
  logic                        skip_now;
  logic                        hold_now;
  logic [FARROW_TAPS*16-1:0]   window_taps;
  logic [15:0]                 window_mu;
  logic [4*18-1:0]             subfilter;
  logic [15:0]                 subfilter_mu;
  logic signed [15:0]          corrected;
  logic                        saturating;
  logic signed [20:0]          slope;
  logic signed [20:0]          curvature;

  // Scan chains are stitched into the netlist later.
  assign scan_out = '0;

  // build ck_d2 in step with the top's divider
  clock_divider u_ck_d2 (
    .clk_in    (ck_adc),
    .scan_mode (scan_mode),
    .next_level(div_phase[0]),
    .clk_out   (ck_d2)
  );

  // ck_d4 data is taken at the capture edge, which ends the cycle with div_phase 1.
  assign capture = div_phase == 2'd1;

  // count ck_adc cycles from the capture edge, 0 in the cycle after it
  always_ff @(posedge ck_adc) begin
    phase <= div_phase - 2'd1;
  end

  always_ff @(posedge ck_adc) begin
    if (capture) begin
      held_ref_data <= ref_data;
    end
  end

  always_ff @(posedge ck_adc) begin
    if (!rst_n) begin
      held_ref_valid <= 1'b0;
      held_coef_apply <= 1'b0;
    end else if (capture) begin
      held_ref_valid <= ref_valid;
      held_coef_apply <= coef_apply;
    end
  end

  // switch the Farrow coefficients nine cycles after the postdistorter biases
  always_ff @(posedge ck_adc) begin
    if (!rst_n) begin
      farrow_apply_pipe <= '0;
    end else begin
      farrow_apply_pipe <= {farrow_apply_pipe[FARROW_APPLY-1:1], held_coef_apply && phase == 2'd0};
    end
  end

  // coefficient banks: the shadow slices take coef_data at the capture edge
  lane_coefficient_bank #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_bank (
    .clk         (ck_adc),
    .rst_n       (rst_n),
    .test_enable (scan_enable),
    .slice_data  (coef_data),
    .slice_index (coef_addr),
    .write_enable(capture && coef_wr),
    .bias_apply  (held_coef_apply && phase == 2'd0),
    .tap_apply   (held_coef_apply && phase == 2'd1),
    .stage_apply (held_coef_apply && phase == 2'd0),
    .farrow_apply(farrow_apply_pipe[FARROW_APPLY]),
    .linear_taps (linear_taps),
    .modulus_taps(modulus_taps),
    .relu_taps   (relu_taps),
    .modulus_bias(modulus_bias),
    .relu_bias   (relu_bias),
    .farrow_coef (farrow_coef)
  );

  // sample intake
  always_ff @(posedge ck_adc) begin
    frame_now <= frame_data;
    frame_before <= frame_now;
  end

  // carry the frame valid to the accumulator
  always_ff @(posedge ck_adc) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[ACCUMULATE-1:INTAKE], frame_valid};
    end
  end

  lane_postdistorter u_postdistorter (
    .clk         (ck_adc),
    .lane_index  (lane_index),
    .frame_now   (frame_now),
    .frame_before(frame_before),
    .linear_taps (linear_taps),
    .modulus_taps(modulus_taps),
    .relu_taps   (relu_taps),
    .modulus_bias(modulus_bias),
    .relu_bias   (relu_bias),
    .linearized  (linearized)
  );

  assign hist_out = linearized;

  // delay accumulator: steps in the cycle before the capture cycle, load at the capture edge
  lane_delay_accumulator u_accumulator (
    .clk          (ck_adc),
    .rst_n        (rst_n),
    .lane_index   (lane_index),
    .load_soon    (dly_load && phase == 2'd2),
    .load_absolute(dly_abs),
    .load_value   (dly_value),
    .load_drift   (dly_drift),
    .integer_part (integer_part),
    .fraction     (fraction),
    .skip_now     (skip_now),
    .hold_now     (hold_now)
  );

  lane_window #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_window (
    .clk          (ck_adc),
    .lane_index   (lane_index),
    .own_sample   (hist_out),
    .other_samples(hist_in),
    .integer_part (integer_part),
    .fraction     (fraction),
    .taps         (window_taps),
    .mu           (window_mu)
  );

  lane_farrow #(
    .FARROW_TAPS(FARROW_TAPS)
  ) u_farrow (
    .clk        (ck_adc),
    .taps       (window_taps),
    .mu         (window_mu),
    .farrow_coef(farrow_coef),
    .subfilter  (subfilter),
    .mu_out     (subfilter_mu)
  );

  lane_horner u_horner (
    .clk       (ck_adc),
    .subfilter (subfilter),
    .mu        (subfilter_mu),
    .corrected (corrected),
    .saturating(saturating),
    .slope     (slope),
    .curvature (curvature)
  );

  // carry valid, skip and hold to the output register
  always_ff @(posedge ck_adc) begin
    if (!rst_n) begin
      output_pipe <= '0;
      skip_pipe <= '0;
      hold_pipe <= '0;
      cor_valid <= 1'b0;
      stat_skip <= 1'b0;
      stat_hold <= 1'b0;
      stat_sat <= 1'b0;
    end else begin
      output_pipe <= {output_pipe[OUTPUT-2:ACCUMULATE+1], valid_pipe[ACCUMULATE] && !hold_now};
      skip_pipe <= {skip_pipe[OUTPUT-2:ACCUMULATE+1], skip_now};
      hold_pipe <= {hold_pipe[OUTPUT-2:ACCUMULATE+1], hold_now};
      cor_valid <= output_pipe[OUTPUT-1];
      stat_skip <= skip_pipe[OUTPUT-1];
      stat_hold <= hold_pipe[OUTPUT-1];
      stat_sat <= output_pipe[OUTPUT-1] && saturating;
    end
  end

  assign cor_data = corrected;

  // The frame produced s edges after a capture edge takes reference sample s.
  always_ff @(posedge ck_adc) begin
    reference_pipe[ACCUMULATE+1] <= held_ref_data[16*phase +: 16];
    for (int i = ACCUMULATE + 2; i <= OUTPUT; i++) begin
      reference_pipe[i] <= reference_pipe[i-1];
    end
  end

  always_ff @(posedge ck_adc) begin
    if (!rst_n) begin
      reference_valid_pipe <= '0;
    end else begin
      reference_valid_pipe <= {reference_valid_pipe[OUTPUT-1:ACCUMULATE+1], held_ref_valid};
    end
  end

  lane_error_terms u_terms (
    .clk        (ck_adc),
    .ck_d2      (ck_d2),
    .rst_n      (rst_n),
    .corrected  (corrected),
    .reference  (reference_pipe[OUTPUT]),
    .term_enable(cor_valid && reference_valid_pipe[OUTPUT]),
    .pair_enable(!phase[0]),
    .slope      (slope),
    .curvature  (curvature),
    .est_valid  (est_valid),
    .est_eg_sum (est_eg_sum),
    .est_eg_last(est_eg_last),
    .est_q_sum  (est_q_sum),
    .est_q_last (est_q_last)
  );

endmodule
