// SFO estimator accumulators

module sfo_accumulator (
  input  logic                ck_d2,
  input  logic                rst_d2_n,
  input  logic                acc_clear,
  input  logic                est_window,
  input  logic [3:0]          lane_est_valid,
  input  logic [4*29-1:0]     lane_est_eg_sum,
  input  logic [4*28-1:0]     lane_est_eg_last,
  input  logic [4*29-1:0]     lane_est_q_sum,
  input  logic [4*28-1:0]     lane_est_q_last,
  output logic                acc_step,
  output logic [9:0]          sum_count,
  output logic signed [39:0]  sum_p0,
  output logic signed [50:0]  sum_p1,
  output logic signed [39:0]  sum_q0,
  output logic signed [50:0]  sum_q1,
  output logic signed [62:0]  sum_q2
);

  logic              capture_window;
  logic [3:0]        capture_valid;
  logic [3:0][28:0]  capture_eg_sum;
  logic [3:0][27:0]  capture_eg_last;
  logic [3:0][28:0]  capture_q_sum;
  logic [3:0][27:0]  capture_q_last;

  logic signed [30:0] eg_s [4];
  logic signed [30:0] eg_w [4];
  logic signed [30:0] q_s [4];
  logic signed [30:0] q_w [4];

  logic signed [30:0] eg_s_total;
  logic signed [30:0] eg_w_total;
  logic signed [30:0] q_s_total;
  logic signed [30:0] q_w_total;
  logic signed [32:0] eg_u_next;
  logic signed [32:0] q_u_next;
  logic signed [35:0] q_v_next;

  logic               term_window;
  logic               term_valid;
  logic signed [30:0] term_eg_s;
  logic signed [32:0] term_eg_u;
  logic signed [30:0] term_q_s;
  logic signed [32:0] term_q_u;
  logic signed [35:0] term_q_v;

  logic               acc_add;
  logic [9:0]         count;
  logic signed [39:0] eg_a;
  logic signed [47:0] eg_b;
  logic signed [41:0] eg_ua;
  logic signed [39:0] q_a;
  logic signed [47:0] q_b;
  logic signed [56:0] q_d;
  logic signed [41:0] q_ua;
  logic signed [49:0] q_ub;
  logic signed [44:0] q_va;

  // capture the lane ports
  always_ff @(posedge ck_d2) begin
    if (!rst_d2_n) begin
      capture_window <= 1'b0;
      capture_valid <= '0;
    end else begin
      capture_window <= est_window;
      capture_valid <= lane_est_valid;
    end
  end

  always_ff @(posedge ck_d2) begin
    capture_eg_sum  <= lane_est_eg_sum;
    capture_eg_last <= lane_est_eg_last;
    capture_q_sum   <= lane_est_q_sum;
    capture_q_last  <= lane_est_q_last;
  end

  // widen the lane words
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign eg_s[lane] = 31'(signed'(capture_eg_sum[lane]));
    assign eg_w[lane] = 31'(signed'(capture_eg_last[lane]));
    assign q_s[lane]  = 31'(signed'(capture_q_sum[lane]));
    assign q_w[lane]  = 31'(signed'(capture_q_last[lane]));
  end

  // fold the lanes into time-offset terms
  assign eg_s_total = eg_s[0] + eg_s[1] + eg_s[2] + eg_s[3];
  assign eg_w_total = eg_w[0] + eg_w[1] + eg_w[2] + eg_w[3];
  assign q_s_total  = q_s[0] + q_s[1] + q_s[2] + q_s[3];
  assign q_w_total  = q_w[0] + q_w[1] + q_w[2] + q_w[3];

  assign eg_u_next = 33'(eg_s[1]) + (33'(eg_s[2]) <<< 1) + 33'(eg_s[3]) + (33'(eg_s[3]) <<< 1) + (33'(eg_w_total) <<< 2);
  assign q_u_next  = 33'(q_s[1]) + (33'(q_s[2]) <<< 1) + 33'(q_s[3]) + (33'(q_s[3]) <<< 1) + (33'(q_w_total) <<< 2);

  // The m^2 weights are l^2 on the pair sum and 8 l + 16 on the later term.
  assign q_v_next = 36'(q_s[1]) + (36'(q_s[2]) <<< 2) + (36'(q_s[3]) <<< 3) + 36'(q_s[3])
                  + (36'(q_w_total) <<< 4) + (36'(q_w[1]) <<< 3) + (36'(q_w[2]) <<< 4)
                  + (36'(q_w[3]) <<< 4) + (36'(q_w[3]) <<< 3);

  always_ff @(posedge ck_d2) begin
    if (!rst_d2_n) begin
      term_window <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      term_window <= capture_window;
      term_valid <= &capture_valid;
    end
  end

  always_ff @(posedge ck_d2) begin
    term_eg_s <= eg_s_total;
    term_eg_u <= eg_u_next;
    term_q_s  <= q_s_total;
    term_q_u  <= q_u_next;
    term_q_v  <= q_v_next;
  end

  // Step the cascade in every window cycle, so each term keeps the time index
  // of its frame. A pair that is not valid in all four lanes leaves the first
  // stages unchanged, which adds zero terms, and a lane held in reset adds no
  // stale words.
  assign acc_step = term_window && !count[9];
  assign acc_add  = acc_step && term_valid;

  // step the cascade, each stage adding the old value of the one before it
  always_ff @(posedge ck_d2) begin
    if (!rst_d2_n || acc_clear) begin
      count <= '0;
      eg_a  <= '0;
      eg_b  <= '0;
      eg_ua <= '0;
      q_a   <= '0;
      q_b   <= '0;
      q_d   <= '0;
      q_ua  <= '0;
      q_ub  <= '0;
      q_va  <= '0;
    end else begin
      if (acc_step) begin
        count <= count + 10'd1;
        eg_b  <= eg_b + 48'(eg_a);
        q_b   <= q_b + 48'(q_a);
        q_d   <= q_d + (57'(q_b) <<< 1) + 57'(q_a);
        q_ub  <= q_ub + 50'(q_ua);
      end
      if (acc_add) begin
        eg_a  <= eg_a + 40'(term_eg_s);
        eg_ua <= eg_ua + 42'(term_eg_u);
        q_a   <= q_a + 40'(term_q_s);
        q_ua  <= q_ua + 42'(term_q_u);
        q_va  <= q_va + 45'(term_q_v);
      end
    end
  end

  // form the sums over the reversed time index
  assign sum_count = count;
  assign sum_p0    = eg_a;
  assign sum_p1    = (51'(eg_b) <<< 3) - 51'(eg_ua);
  assign sum_q0    = q_a;
  assign sum_q1    = (51'(q_b) <<< 3) - 51'(q_ua);
  assign sum_q2    = (63'(q_d) <<< 6) - (63'(q_ub) <<< 4) + 63'(q_va);

endmodule
