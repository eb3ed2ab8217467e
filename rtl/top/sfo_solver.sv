// SFO estimator Newton step

module sfo_solver (
  input  logic                ck_d4,
  input  logic                rst_d4_n,
  input  logic                solve_start,
  input  logic [15:0]         load_frames,
  input  logic signed [23:0]  drift_now,
  input  logic [9:0]          sum_count,
  input  logic signed [39:0]  sum_p0,
  input  logic signed [50:0]  sum_p1,
  input  logic signed [39:0]  sum_q0,
  input  logic signed [50:0]  sum_q1,
  input  logic signed [62:0]  sum_q2,
  output logic                solve_busy,
  output logic                solve_done,
  output logic signed [39:0]  est_eps,
  output logic signed [23:0]  est_drift,
  output logic signed [35:0]  load_value,
  output logic signed [23:0]  load_drift,
  output logic                flag_singular,
  output logic                flag_clamped
);

  localparam logic signed [43:0] VALUE_LIMIT = 44'sd15032385535;

  typedef enum logic [2:0] {
    IDLE,
    SNAP,
    NORM,
    MUL,
    DIVE,
    DIVD,
    CONV,
    FINAL
  } state_t;

  state_t             state;
  logic [5:0]         step;
  logic               last_step;

  logic [9:0]         window_count;
  logic signed [39:0] work_h0;
  logic signed [39:0] work_h1;
  logic signed [39:0] work_h2;
  logic signed [39:0] work_g0;
  logic signed [39:0] work_g1;
  logic signed [19:0] h0;
  logic signed [19:0] h1;
  logic signed [19:0] h2;
  logic signed [23:0] g0;
  logic signed [23:0] g1;
  logic               operands_fit;

  logic signed [19:0] mul_a;
  logic signed [23:0] mul_b;
  logic signed [44:0] mul_p;

  logic signed [39:0] det;
  logic signed [44:0] numerator;
  logic               not_positive;
  logic               singular;

  logic [43:0]        div_magnitude;
  logic [47:0]        dividend;
  logic               div_load;
  logic               div_check;
  logic               div_shift;
  logic               quotient_bit;
  logic               overflow;
  logic               div_negative;
  logic [38:0]        eps_magnitude;
  logic [22:0]        drift_magnitude;

  logic signed [41:0] eps_sum;
  logic               eps_saturated;
  logic               result_saturated;

  logic signed [43:0] track_sum;
  logic               value_high;
  logic               value_low;
  logic signed [24:0] drift_sum;
  logic               drift_high;
  logic               drift_low;

  // step the sequence
  always_comb begin
    case (state)
      NORM:    last_step = (step == 6'd19);
      MUL:     last_step = (step == 6'd3);
      DIVE:    last_step = (step == 6'd40);
      DIVD:    last_step = (step == 6'd24);
      CONV:    last_step = (step == 6'd1);
      default: last_step = 1'b1;
    endcase
  end

  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      state <= IDLE;
      step  <= '0;
    end else if (state == IDLE) begin
      if (solve_start) begin
        state <= SNAP;
      end
      step <= '0;
    end else if (last_step) begin
      step <= '0;
      case (state)
        SNAP:    state <= NORM;
        NORM:    state <= MUL;
        MUL:     state <= not_positive ? CONV : DIVE;
        DIVE:    state <= DIVD;
        DIVD:    state <= CONV;
        CONV:    state <= FINAL;
        default: state <= IDLE;
      endcase
    end else begin
      step <= step + 6'd1;
    end
  end

  assign solve_busy = (state != IDLE);

  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      solve_done <= 1'b0;
    end else begin
      solve_done <= (state == FINAL);
    end
  end

  // take the snapshot, then shift all five right together
  assign operands_fit = ((work_h0[39:19] == '0) || (work_h0[39:19] == '1))
                     && ((work_h1[39:19] == '0) || (work_h1[39:19] == '1))
                     && ((work_h2[39:19] == '0) || (work_h2[39:19] == '1))
                     && ((work_g0[39:23] == '0) || (work_g0[39:23] == '1))
                     && ((work_g1[39:23] == '0) || (work_g1[39:23] == '1));

  always_ff @(posedge ck_d4) begin
    if (state == SNAP) begin
      window_count <= sum_count;
      work_h0      <= sum_q0;
      work_h1      <= 40'(sum_q1 >>> 12);
      work_h2      <= 40'(sum_q2 >>> 24);
      work_g0      <= sum_p0;
      work_g1      <= 40'(sum_p1 >>> 12);
    end else if (state == NORM && !operands_fit) begin
      work_h0 <= work_h0 >>> 1;
      work_h1 <= work_h1 >>> 1;
      work_h2 <= work_h2 >>> 1;
      work_g0 <= work_g0 >>> 1;
      work_g1 <= work_g1 >>> 1;
    end
  end

  assign h0 = work_h0[19:0];
  assign h1 = work_h1[19:0];
  assign h2 = work_h2[19:0];
  assign g0 = work_g0[23:0];
  assign g1 = work_g1[23:0];

  // select the multiplier operands; outside a solve it serves the load value
  always_comb begin
    mul_a = signed'({2'b00, load_frames, 2'b00});
    mul_b = est_drift;
    if (state == MUL) begin
      case (step)
        6'd0: begin
          mul_a = h0;
          mul_b = 24'(h2);
        end
        6'd1: begin
          mul_a = h1;
          mul_b = 24'(h1);
        end
        6'd2: begin
          mul_a = h1;
          mul_b = g1;
        end
        default: begin
          mul_a = h2;
          mul_b = g0;
        end
      endcase
    end else if (state == DIVE) begin
      mul_a = (step == 6'd0) ? h1 : h0;
      mul_b = (step == 6'd0) ? g0 : g1;
    end else if (state == CONV) begin
      mul_a = 20'(signed'({window_count - 10'd1, 3'b000}));
    end
  end

  // no operand pair here needs more than 45 product bits
  assign mul_p = 45'(mul_a * mul_b);

  // accumulate the determinant and the adjugate rows
  // The drift row is formed while the first division runs.
  always_ff @(posedge ck_d4) begin
    if (state == MUL) begin
      case (step)
        6'd0: det <= 40'(mul_p);
        6'd1: det <= det - 40'(mul_p);
        6'd2: numerator <= mul_p;
        default: numerator <= numerator - mul_p;
      endcase
    end else if (state == DIVE) begin
      if (step == 6'd0) begin
        numerator <= mul_p;
      end else if (step == 6'd1) begin
        numerator <= numerator - mul_p;
      end
    end
  end

  // a Hessian that is not positive definite gives no step
  assign not_positive = (det <= 40'sd0) || (work_h0 <= 40'sd0);

  always_ff @(posedge ck_d4) begin
    if (state == MUL && last_step) begin
      singular <= not_positive;
    end
  end

  // drive the divider, the drift with four extra places
  assign div_magnitude = 44'(numerator[44] ? -numerator : numerator);
  assign dividend      = (state == DIVE) ? 48'(div_magnitude) : {div_magnitude, 4'b0000};
  assign div_load      = (state == DIVE || state == DIVD) && (step == 6'd0);
  assign div_check     = (state == DIVE || state == DIVD) && (step == 6'd1);
  assign div_shift     = (state == DIVE || state == DIVD) && (step > 6'd1);

  sfo_divider u_divider (
    .ck_d4        (ck_d4),
    .div_load     (div_load),
    .div_check    (div_check),
    .div_shift    (div_shift),
    .dividend     (dividend),
    .divisor      (det[38:0]),
    .quotient_bit (quotient_bit),
    .overflow     (overflow)
  );

  always_ff @(posedge ck_d4) begin
    if (div_load) begin
      div_negative <= numerator[44];
    end
  end

  assign eps_magnitude   = overflow ? '1 : est_eps[38:0];
  assign drift_magnitude = overflow ? '1 : est_drift[22:0];

  // move the offset from the window's last cycle to its first sample
  assign eps_sum       = 42'(est_eps) - 42'(mul_p);
  assign eps_saturated = (eps_sum[41:39] != 3'b000) && (eps_sum[41:39] != 3'b111);

  // The quotient bits shift into the result registers, so these are only valid
  // from solve_done on.
  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      est_eps <= '0;
    end else if (state == DIVE && div_load) begin
      est_eps <= '0;
    end else if (state == DIVE && div_shift) begin
      est_eps <= {est_eps[38:0], quotient_bit};
    end else if (state == DIVD && div_load) begin
      est_eps <= div_negative ? -40'(eps_magnitude) : 40'(eps_magnitude);
    end else if (state == CONV && step == 6'd0 && singular) begin
      est_eps <= '0;
    end else if (state == CONV && step == 6'd1) begin
      if (!eps_saturated) begin
        est_eps <= eps_sum[39:0];
      end else if (eps_sum[41]) begin
        est_eps <= {1'b1, 39'h0};
      end else begin
        est_eps <= {1'b0, {39{1'b1}}};
      end
    end
  end

  // the drift row was solved in reversed time, so its sign flips here
  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      est_drift <= '0;
    end else if (state == DIVD && div_load) begin
      est_drift <= '0;
    end else if (state == DIVD && div_shift) begin
      est_drift <= {est_drift[22:0], quotient_bit};
    end else if (state == CONV && step == 6'd0) begin
      if (singular) begin
        est_drift <= '0;
      end else begin
        est_drift <= div_negative ? 24'(drift_magnitude) : -24'(drift_magnitude);
      end
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      result_saturated <= 1'b0;
    end else if (state == SNAP) begin
      result_saturated <= 1'b0;
    end else if (state == DIVD && step == 6'd0) begin
      result_saturated <= overflow;
    end else if (state == CONV && step == 6'd0 && !singular) begin
      result_saturated <= result_saturated || overflow;
    end else if (state == CONV && step == 6'd1) begin
      result_saturated <= result_saturated || eps_saturated;
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      flag_singular <= 1'b0;
    end else if (state == FINAL) begin
      flag_singular <= singular;
    end
  end

  // follow load_frames and drift_now outside a solve
  assign track_sum  = 44'(est_eps) + 44'(mul_p);
  assign value_high = (track_sum > VALUE_LIMIT);
  assign value_low  = (track_sum < -VALUE_LIMIT);
  assign drift_sum  = 25'(drift_now) + 25'(est_drift);
  assign drift_high = (drift_sum[24:23] == 2'b01);
  assign drift_low  = (drift_sum[24:23] == 2'b10);

  always_ff @(posedge ck_d4) begin
    if (!rst_d4_n) begin
      load_value   <= '0;
      load_drift   <= '0;
      flag_clamped <= 1'b0;
    end else if (state == IDLE || state == FINAL) begin
      if (value_high) begin
        load_value <= 36'(VALUE_LIMIT);
      end else if (value_low) begin
        load_value <= 36'(-VALUE_LIMIT);
      end else begin
        load_value <= track_sum[35:0];
      end
      if (drift_high) begin
        load_drift <= {1'b0, {23{1'b1}}};
      end else if (drift_low) begin
        load_drift <= {1'b1, 23'h0};
      end else begin
        load_drift <= drift_sum[23:0];
      end
      flag_clamped <= result_saturated || value_high || value_low || drift_high || drift_low;
    end
  end

endmodule
