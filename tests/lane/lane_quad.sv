// Four lanes with their exchange

module lane_quad #(
  parameter int FARROW_TAPS = 4
) (
  input  logic        ck_adc,
  input  logic        rst_n,
  input  logic [1:0]  div_phase,
  input  logic [47:0] frame_data,
  input  logic        frame_valid,
  input  logic [63:0] ref_data [4],
  input  logic        ref_valid,
  input  logic [63:0] coef_data,
  input  logic [3:0]  coef_addr,
  input  logic        coef_wr,
  input  logic        coef_apply,
  input  logic [35:0] dly_value,
  input  logic [23:0] dly_drift,
  input  logic        dly_abs,
  input  logic        dly_load,
  output logic [15:0] hist_out [4],
  output logic [15:0] cor_data [4],
  output logic        cor_valid [4],
  output logic        stat_skip [4],
  output logic        stat_hold [4],
  output logic        stat_sat [4],
  output logic        est_valid [4],
  output logic [28:0] est_eg_sum [4],
  output logic [27:0] est_eg_last [4],
  output logic [28:0] est_q_sum [4],
  output logic [27:0] est_q_last [4]
);

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic [11:0] scan_out;

    tumaco_lane #(
      .FARROW_TAPS(FARROW_TAPS)
    ) u_lane (
      .ck_adc     (ck_adc),
      .rst_n      (rst_n),
      .div_phase  (div_phase),
      .lane_index (2'(l)),
      .scan_mode  (1'b0),
      .scan_enable(1'b0),
      .scan_in    (12'd0),
      .scan_out   (scan_out),
      .frame_data (frame_data),
      .frame_valid(frame_valid),
      .hist_out   (hist_out[l]),
      .hist_in    ({hist_out[(l+3)%4], hist_out[(l+2)%4], hist_out[(l+1)%4]}),
      .cor_data   (cor_data[l]),
      .cor_valid  (cor_valid[l]),
      .ref_data   (ref_data[l]),
      .ref_valid  (ref_valid),
      .coef_data  (coef_data),
      .coef_addr  (coef_addr),
      .coef_wr    (coef_wr),
      .coef_apply (coef_apply),
      .dly_value  (dly_value),
      .dly_drift  (dly_drift),
      .dly_abs    (dly_abs),
      .dly_load   (dly_load),
      .est_valid  (est_valid[l]),
      .est_eg_sum (est_eg_sum[l]),
      .est_eg_last(est_eg_last[l]),
      .est_q_sum  (est_q_sum[l]),
      .est_q_last (est_q_last[l]),
      .stat_skip  (stat_skip[l]),
      .stat_hold  (stat_hold[l]),
      .stat_sat   (stat_sat[l])
    );
  end

endmodule
