// SFO estimator

module sfo_estimator (
  input  logic                ck_d2,
  input  logic                ck_d4,
  input  logic                checks_on,
  input  logic                rst_d2_n,
  input  logic                rst_d4_n,
  input  logic                est_window,
  input  logic [3:0]          lane_est_valid,
  input  logic [4*29-1:0]     lane_est_eg_sum,
  input  logic [4*28-1:0]     lane_est_eg_last,
  input  logic [4*29-1:0]     lane_est_q_sum,
  input  logic [4*28-1:0]     lane_est_q_last,
  input  logic                acc_clear,
  input  logic                solve_start,
  input  logic [15:0]         load_frames,
  input  logic [23:0]         drift_now,
  output logic                solve_busy,
  output logic                solve_done,
  output logic [39:0]         est_eps,
  output logic [23:0]         est_drift,
  output logic [35:0]         load_value,
  output logic [23:0]         load_drift,
  output logic                flag_singular,
  output logic                flag_clamped
);

  logic               acc_step;
  logic [9:0]         sum_count;
  logic signed [39:0] sum_p0;
  logic signed [50:0] sum_p1;
  logic signed [39:0] sum_q0;
  logic signed [50:0] sum_q1;
  logic signed [62:0] sum_q2;

  sfo_accumulator u_accumulator (
    .ck_d2            (ck_d2),
    .rst_d2_n         (rst_d2_n),
    .acc_clear        (acc_clear),
    .est_window       (est_window),
    .lane_est_valid   (lane_est_valid),
    .lane_est_eg_sum  (lane_est_eg_sum),
    .lane_est_eg_last (lane_est_eg_last),
    .lane_est_q_sum   (lane_est_q_sum),
    .lane_est_q_last  (lane_est_q_last),
    .acc_step         (acc_step),
    .sum_count        (sum_count),
    .sum_p0           (sum_p0),
    .sum_p1           (sum_p1),
    .sum_q0           (sum_q0),
    .sum_q1           (sum_q1),
    .sum_q2           (sum_q2)
  );

  sfo_solver u_solver (
    .ck_d4         (ck_d4),
    .rst_d4_n      (rst_d4_n),
    .solve_start   (solve_start),
    .load_frames   (load_frames),
    .drift_now     (signed'(drift_now)),
    .sum_count     (sum_count),
    .sum_p0        (sum_p0),
    .sum_p1        (sum_p1),
    .sum_q0        (sum_q0),
    .sum_q1        (sum_q1),
    .sum_q2        (sum_q2),
    .solve_busy    (solve_busy),
    .solve_done    (solve_done),
    .est_eps       (est_eps),
    .est_drift     (est_drift),
    .load_value    (load_value),
    .load_drift    (load_drift),
    .flag_singular (flag_singular),
    .flag_clamped  (flag_clamped)
  );

`ifndef SYNTHESIS
  // the four lanes run one pipeline, so their est_valid must agree
  lanes_in_step: assert property (@(posedge ck_d2) disable iff (checks_on !== 1'b1 || rst_d2_n !== 1'b1)
    (lane_est_valid == 4'b0000) || (lane_est_valid == 4'b1111));

  // est_window must cover every valid pair, or a misaligned window drops terms
  valid_inside_window: assert property (@(posedge ck_d2) disable iff (checks_on !== 1'b1 || rst_d2_n !== 1'b1)
    (lane_est_valid != 4'b0000) |-> est_window);

  // the solve reads the sums across ck_d2 to ck_d4, which is only exact while no term is added
  sums_held_while_solving: assert property (@(posedge ck_d2) disable iff (checks_on !== 1'b1 || rst_d2_n !== 1'b1)
    solve_busy |-> !acc_step);

  // a clear in the start or snapshot period would empty the sums before they are read
  no_clear_at_snapshot: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || rst_d4_n !== 1'b1)
    acc_clear |-> !(solve_start && !solve_busy) && !$past(solve_start && !solve_busy));
`endif

endmodule
