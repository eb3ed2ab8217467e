// tumaco-lin top

module tumaco_lin (
  input  logic         ck_adc,
  input  logic         rst_n,
  input  logic [47:0]  adc_data,
  input  logic         adc_valid,
  output logic [63:0]  out_data,
  output logic         out_valid,
  input  logic         hclk,
  input  logic         hresetn,
  input  logic         ahb_hsel,
  input  logic [15:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  input  logic         ck_pt,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out,
  input  logic         scan_mode,
  input  logic         scan_enable,
  input  logic [55:0]  scan_in,
  output logic [55:0]  scan_out
);

  // clocks and resets
  logic        ck_d2;
  logic        ck_d4;
  logic [1:0]  div_phase;
  logic [1:0]  divider_count;
  logic        capture_phase;
  logic        crossing_load;
  logic        family_reset_n;
  logic        divided_reset_n;
  logic        checks_on;
  logic [3:0]  lane_reset_n;
  logic        soft_reset_request;
  logic        port_release;
  logic        port_active;
  logic        handshake_hold;

  // sample path
  logic [47:0] frame_data;
  logic        frame_valid;
  logic [63:0] corrected_data;
  logic [15:0] hist_out [4];
  logic [47:0] hist_in [4];
  logic [11:0] lane_scan_out [4];
  logic [3:0]  cor_valid;
  logic [3:0]  stat_skip;
  logic [3:0]  stat_hold;
  logic [3:0]  stat_sat;

  // lane control on ck_d4
  logic [4*64-1:0]    ref_data;
  logic               ref_valid;
  logic [63:0]        coef_data;
  logic [3:0]         coef_addr;
  logic               coef_wr;
  logic               coef_apply;
  logic signed [35:0] dly_value;
  logic signed [23:0] dly_drift;
  logic               dly_abs;
  logic               dly_load;

  // estimator terms
  logic            est_window_early;
  logic            est_window_adc;
  logic [3:0]      lane_est_valid;
  logic [4*29-1:0] lane_est_eg_sum;
  logic [4*28-1:0] lane_est_eg_last;
  logic [4*29-1:0] lane_est_q_sum;
  logic [4*28-1:0] lane_est_q_last;

  // handshake between hclk and ck_d4
  logic        handshake_clear;
  logic        request;
  logic [15:0] request_address;
  logic        request_write;
  logic [1:0]  request_size;
  logic [31:0] request_data;
  logic        acknowledge;
  logic [31:0] response_data;
  logic        response_error;

  // memory access
  logic [3:0]       bus_capture_select;
  logic [3:0]       bus_reference_select;
  logic             bus_profile_select;
  logic             bus_write;
  logic [7:0]       bus_address;
  logic [255:0]     bus_write_word;
  logic             capture_write;
  logic [7:0]       capture_address;
  logic [4*128-1:0] capture_write_data;
  logic             reference_read;
  logic [7:0]       reference_address;
  logic             profile_read;
  logic [5:0]       profile_address;
  logic [4*128-1:0] capture_read_data;
  logic [4*64-1:0]  reference_read_data;
  logic [255:0]     profile_read_data;

  // commands and settings
  logic        start_capture;
  logic        start_train;
  logic        start_profile;
  logic        start_delay;
  logic        counter_clear;
  logic        abort;
  logic [3:0]  profile_number;
  logic [23:0] drift_setting;
  logic [33:0] delay_setting;
  logic [9:0]  ref_phase;

  // top copy of the accumulator
  logic [15:0]        frame_index;
  logic               frame_pending;
  logic signed [35:0] frame_delay;
  logic signed [23:0] drift_now;
  logic [15:0]        load_m;
  logic [15:0]        apply_m;
  logic [12*16-1:0]   counters;

  // windows, capture, training and profiles
  logic [15:0]        sample_index;
  logic               sample_valid;
  logic signed [35:0] sample_delay;
  logic signed [23:0] sample_drift;
  logic               too_fast;
  logic               window_take;
  logic [15:0]        window_m0;
  logic               capture_busy;
  logic               capture_waiting;
  logic               capture_done;
  logic               capture_refused;
  logic [15:0]        capture_m0;
  logic               train_evaluate;
  logic               readout_start;
  logic               reference_done;
  logic               acc_clear;
  logic               solve_start;
  logic [15:0]        load_frames;
  logic [15:0]        correction_frames;
  logic               correction_load;
  logic               train_busy;
  logic               train_waiting;
  logic               train_solving;
  logic               train_done;
  logic               train_refused;
  logic               train_singular;
  logic               train_clamped;
  logic               train_corrected;
  logic [15:0]        train_m0;
  logic               profile_busy;
  logic               profile_done;
  logic               profile_abs_request;
  logic [35:0]        profile_abs_value;
  logic [23:0]        profile_abs_drift;
  logic               delay_busy;
  logic               delay_done;

  // estimator results
  logic        solve_busy;
  logic        solve_done;
  logic [39:0] est_eps;
  logic [23:0] est_drift;
  logic [35:0] load_value;
  logic [23:0] load_drift;
  logic        flag_singular;
  logic        flag_clamped;

  // Scan chains are stitched into the netlist later.
  assign scan_out = '0;

  // Arm the assertions only once the reset pin has acted, because in simulation from a random start
  // the synchronized resets themselves are random until then. This drives no logic.
  assign checks_on = rst_n && family_reset_n;

  clock_reset u_clock_reset (
    .checks_on(checks_on),
    .ck_adc            (ck_adc),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .soft_reset_request(soft_reset_request),
    .port_active       (port_active),
    .ck_d2             (ck_d2),
    .ck_d4             (ck_d4),
    .div_phase         (div_phase),
    .divider_count     (divider_count),
    .capture_phase     (capture_phase),
    .crossing_load     (crossing_load),
    .family_reset_n    (family_reset_n),
    .divided_reset_n   (divided_reset_n),
    .lane_reset_n      (lane_reset_n),
    .port_release      (port_release),
    .handshake_hold    (handshake_hold)
  );

  sample_io u_sample_io (
    .ck_adc         (ck_adc),
    .reset_n        (family_reset_n),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .frame_data     (frame_data),
    .frame_valid    (frame_valid),
    .corrected_data (corrected_data),
    .corrected_valid(cor_valid[0]),
    .out_data       (out_data),
    .out_valid      (out_valid)
  );

  // pass each lane's linearized sample to the other three
  for (genvar l = 0; l < 4; l++) begin : g_exchange
    for (genvar k = 0; k < 3; k++) begin : g_neighbour
      assign hist_in[l][16*k +: 16] = hist_out[(l + 1 + k) % 4];
    end
  end

  tumaco_lane u_lane0 (
    .ck_adc     (ck_adc),
    .rst_n      (lane_reset_n[0]),
    .div_phase  (div_phase),
    .lane_index (2'd0),
    .scan_mode  (scan_mode),
    .scan_enable(scan_enable),
    .scan_in    (scan_in[11:0]),
    .scan_out   (lane_scan_out[0]),
    .frame_data (frame_data),
    .frame_valid(frame_valid),
    .hist_out   (hist_out[0]),
    .hist_in    (hist_in[0]),
    .cor_data   (corrected_data[15:0]),
    .cor_valid  (cor_valid[0]),
    .ref_data   (ref_data[63:0]),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_addr  (coef_addr),
    .coef_wr    (coef_wr),
    .coef_apply (coef_apply),
    .dly_value  (dly_value),
    .dly_drift  (dly_drift),
    .dly_abs    (dly_abs),
    .dly_load   (dly_load),
    .est_valid  (lane_est_valid[0]),
    .est_eg_sum (lane_est_eg_sum[28:0]),
    .est_eg_last(lane_est_eg_last[27:0]),
    .est_q_sum  (lane_est_q_sum[28:0]),
    .est_q_last (lane_est_q_last[27:0]),
    .stat_skip  (stat_skip[0]),
    .stat_hold  (stat_hold[0]),
    .stat_sat   (stat_sat[0])
  );

  tumaco_lane u_lane1 (
    .ck_adc     (ck_adc),
    .rst_n      (lane_reset_n[1]),
    .div_phase  (div_phase),
    .lane_index (2'd1),
    .scan_mode  (scan_mode),
    .scan_enable(scan_enable),
    .scan_in    (scan_in[23:12]),
    .scan_out   (lane_scan_out[1]),
    .frame_data (frame_data),
    .frame_valid(frame_valid),
    .hist_out   (hist_out[1]),
    .hist_in    (hist_in[1]),
    .cor_data   (corrected_data[31:16]),
    .cor_valid  (cor_valid[1]),
    .ref_data   (ref_data[127:64]),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_addr  (coef_addr),
    .coef_wr    (coef_wr),
    .coef_apply (coef_apply),
    .dly_value  (dly_value),
    .dly_drift  (dly_drift),
    .dly_abs    (dly_abs),
    .dly_load   (dly_load),
    .est_valid  (lane_est_valid[1]),
    .est_eg_sum (lane_est_eg_sum[57:29]),
    .est_eg_last(lane_est_eg_last[55:28]),
    .est_q_sum  (lane_est_q_sum[57:29]),
    .est_q_last (lane_est_q_last[55:28]),
    .stat_skip  (stat_skip[1]),
    .stat_hold  (stat_hold[1]),
    .stat_sat   (stat_sat[1])
  );

  tumaco_lane u_lane2 (
    .ck_adc     (ck_adc),
    .rst_n      (lane_reset_n[2]),
    .div_phase  (div_phase),
    .lane_index (2'd2),
    .scan_mode  (scan_mode),
    .scan_enable(scan_enable),
    .scan_in    (scan_in[35:24]),
    .scan_out   (lane_scan_out[2]),
    .frame_data (frame_data),
    .frame_valid(frame_valid),
    .hist_out   (hist_out[2]),
    .hist_in    (hist_in[2]),
    .cor_data   (corrected_data[47:32]),
    .cor_valid  (cor_valid[2]),
    .ref_data   (ref_data[191:128]),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_addr  (coef_addr),
    .coef_wr    (coef_wr),
    .coef_apply (coef_apply),
    .dly_value  (dly_value),
    .dly_drift  (dly_drift),
    .dly_abs    (dly_abs),
    .dly_load   (dly_load),
    .est_valid  (lane_est_valid[2]),
    .est_eg_sum (lane_est_eg_sum[86:58]),
    .est_eg_last(lane_est_eg_last[83:56]),
    .est_q_sum  (lane_est_q_sum[86:58]),
    .est_q_last (lane_est_q_last[83:56]),
    .stat_skip  (stat_skip[2]),
    .stat_hold  (stat_hold[2]),
    .stat_sat   (stat_sat[2])
  );

  tumaco_lane u_lane3 (
    .ck_adc     (ck_adc),
    .rst_n      (lane_reset_n[3]),
    .div_phase  (div_phase),
    .lane_index (2'd3),
    .scan_mode  (scan_mode),
    .scan_enable(scan_enable),
    .scan_in    (scan_in[47:36]),
    .scan_out   (lane_scan_out[3]),
    .frame_data (frame_data),
    .frame_valid(frame_valid),
    .hist_out   (hist_out[3]),
    .hist_in    (hist_in[3]),
    .cor_data   (corrected_data[63:48]),
    .cor_valid  (cor_valid[3]),
    .ref_data   (ref_data[255:192]),
    .ref_valid  (ref_valid),
    .coef_data  (coef_data),
    .coef_addr  (coef_addr),
    .coef_wr    (coef_wr),
    .coef_apply (coef_apply),
    .dly_value  (dly_value),
    .dly_drift  (dly_drift),
    .dly_abs    (dly_abs),
    .dly_load   (dly_load),
    .est_valid  (lane_est_valid[3]),
    .est_eg_sum (lane_est_eg_sum[115:87]),
    .est_eg_last(lane_est_eg_last[111:84]),
    .est_q_sum  (lane_est_q_sum[115:87]),
    .est_q_last (lane_est_q_last[111:84]),
    .stat_skip  (stat_skip[3]),
    .stat_hold  (stat_hold[3]),
    .stat_sat   (stat_sat[3])
  );

  lanes_output_together: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1)
    cor_valid == 4'b0000 || cor_valid == 4'b1111);

  // The ck_d4-data ports into the lanes are timed as four-cycle paths and the delay load ports as
  // three-cycle paths. These hold the lanes' capture enable (div_phase 1) to the cycle before a ck_d4
  // rising edge, and their load step (div_phase 0) to the third edge after it.
  ck_d4_capture_in_phase: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1 || scan_mode)
    $past(div_phase) == 2'd1 |-> ck_d4 == 1'b1 && $past(ck_d4) == 1'b0);

  delay_load_in_phase: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1 || scan_mode)
    div_phase == 2'd0 |-> (ck_d4 == 1'b0) && $past(ck_d4, 1) && $past(ck_d4, 2) && ($past(ck_d4, 3) == 1'b0));

  ahb_slave u_ahb_slave (
    .checks_on(hresetn),
    .hclk              (hclk),
    .hresetn           (hresetn),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .port_release      (port_release),
    .port_active       (port_active),
    .soft_reset_request(soft_reset_request),
    .handshake_clear   (handshake_clear),
    .request           (request),
    .request_address   (request_address),
    .request_write     (request_write),
    .request_size      (request_size),
    .request_data      (request_data),
    .acknowledge       (acknowledge),
    .response_data     (response_data),
    .response_error    (response_error)
  );

  register_bank u_register_bank (
    .checks_on(checks_on),
    .ck_d4               (ck_d4),
    .family_reset_n      (divided_reset_n),
    .handshake_clear     (handshake_clear),
    .handshake_hold      (handshake_hold),
    .request             (request),
    .request_address     (request_address),
    .request_write       (request_write),
    .request_size        (request_size),
    .request_data        (request_data),
    .acknowledge         (acknowledge),
    .response_data       (response_data),
    .response_error      (response_error),
    .bus_capture_select  (bus_capture_select),
    .bus_reference_select(bus_reference_select),
    .bus_profile_select  (bus_profile_select),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_write_word      (bus_write_word),
    .capture_read_data   (capture_read_data),
    .reference_read_data (reference_read_data),
    .profile_read_data   (profile_read_data),
    .capture_busy        (capture_busy),
    .train_busy          (train_busy),
    .profile_busy        (profile_busy),
    .delay_busy          (delay_busy),
    .waiting             (capture_waiting || train_waiting),
    .solving             (train_solving),
    .capture_done        (capture_done),
    .train_done          (train_done),
    .profile_done        (profile_done),
    .delay_done          (delay_done),
    .drift_refused       (capture_refused || train_refused),
    .singular            (train_singular),
    .clamped             (train_clamped),
    .corrected           (train_corrected),
    .start_capture       (start_capture),
    .start_train         (start_train),
    .start_profile       (start_profile),
    .start_delay         (start_delay),
    .counter_clear       (counter_clear),
    .abort               (abort),
    .profile_number      (profile_number),
    .drift_setting       (drift_setting),
    .delay_setting       (delay_setting),
    .ref_phase           (ref_phase),
    .train_m0            (train_m0),
    .load_frames         (load_frames),
    .capture_m0          (capture_m0),
    .load_m              (load_m),
    .apply_m             (apply_m),
    .est_eps             (est_eps),
    .est_drift           (est_drift),
    .frame_index         (frame_index),
    .frame_delay         (frame_delay),
    .drift_now           (drift_now),
    .counters            (counters)
  );

  memory_bank u_memory_bank (
    .ck_d4               (ck_d4),
    .scan_enable         (scan_enable),
    .bus_capture_select  (bus_capture_select),
    .bus_reference_select(bus_reference_select),
    .bus_profile_select  (bus_profile_select),
    .bus_write           (bus_write),
    .bus_address         (bus_address),
    .bus_write_word      (bus_write_word),
    .capture_write       (capture_write),
    .capture_address     (capture_address),
    .capture_write_data  (capture_write_data),
    .reference_read      (reference_read),
    .reference_address   (reference_address),
    .profile_read        (profile_read),
    .profile_address     (profile_address),
    .capture_read_data   (capture_read_data),
    .reference_read_data (reference_read_data),
    .profile_read_data   (profile_read_data)
  );

  delay_tracker u_delay_tracker (
    .checks_on(checks_on),
    .ck_adc       (ck_adc),
    .reset_n      (family_reset_n),
    .divider_count(divider_count),
    .capture_phase(capture_phase),
    .crossing_load(crossing_load),
    .dly_value    (dly_value),
    .dly_drift    (dly_drift),
    .dly_abs      (dly_abs),
    .dly_load     (dly_load),
    .coef_apply   (coef_apply),
    .frame_index  (frame_index),
    .frame_pending(frame_pending),
    .frame_delay  (frame_delay),
    .drift        (drift_now),
    .load_m       (load_m),
    .apply_m      (apply_m)
  );

  status_counters u_status_counters (
    .checks_on(checks_on),
    .ck_adc       (ck_adc),
    .reset_n      (family_reset_n),
    .capture_phase(capture_phase),
    .crossing_load(crossing_load),
    .counter_clear(counter_clear),
    .stat_skip    (stat_skip),
    .stat_hold    (stat_hold),
    .stat_sat     (stat_sat),
    .counters     (counters)
  );

  window_control u_window_control (
    .ck_d4        (ck_d4),
    .reset_n      (divided_reset_n),
    .evaluate     (train_evaluate || capture_waiting),
    .frame_index  (frame_index),
    .frame_pending(frame_pending),
    .frame_delay  (frame_delay),
    .drift        (drift_now),
    .sample_index (sample_index),
    .sample_valid (sample_valid),
    .sample_delay (sample_delay),
    .sample_drift (sample_drift),
    .window_take  (window_take),
    .window_m0    (window_m0)
  );

  // refuse a window while |drift| is 2^-10 or more
  assign too_fast = sample_drift >= 24'sh40_0000 || sample_drift <= -24'sh40_0000;

  capture_control u_capture_control (
    .checks_on(checks_on),
    .ck_adc            (ck_adc),
    .ck_d4             (ck_d4),
    .reset_n           (divided_reset_n),
    .test_enable       (scan_enable),
    .start             (start_capture),
    .abort             (abort),
    .too_fast          (too_fast),
    .window_take       (window_take),
    .window_m0         (window_m0),
    .crossing_load     (crossing_load),
    .frame_data        (frame_data),
    .out_data          (out_data),
    .capture_write     (capture_write),
    .capture_address   (capture_address),
    .capture_write_data(capture_write_data),
    .busy              (capture_busy),
    .waiting           (capture_waiting),
    .done              (capture_done),
    .refused           (capture_refused),
    .capture_m0        (capture_m0)
  );

  reference_readout u_reference_readout (
    .ck_d4              (ck_d4),
    .reset_n            (divided_reset_n),
    .test_enable        (scan_enable),
    .start              (readout_start),
    .window_start       (window_m0[9:0]),
    .ref_phase          (ref_phase),
    .abort              (abort),
    .reference_read     (reference_read),
    .reference_address  (reference_address),
    .reference_read_data(reference_read_data),
    .ref_data           (ref_data),
    .ref_valid          (ref_valid),
    .est_window_early   (est_window_early),
    .reference_done     (reference_done)
  );

  profile_loader u_profile_loader (
    .ck_d4            (ck_d4),
    .reset_n          (divided_reset_n),
    .start            (start_profile),
    .abort            (abort),
    .profile_number   (profile_number),
    .profile_read     (profile_read),
    .profile_address  (profile_address),
    .profile_read_data(profile_read_data),
    .coef_data        (coef_data),
    .coef_addr        (coef_addr),
    .coef_wr          (coef_wr),
    .coef_apply       (coef_apply),
    .busy             (profile_busy),
    .done             (profile_done),
    .abs_request      (profile_abs_request),
    .abs_value        (profile_abs_value),
    .abs_drift        (profile_abs_drift)
  );

  delay_control u_delay_control (
    .checks_on(checks_on),
    .ck_d4           (ck_d4),
    .reset_n         (divided_reset_n),
    .command_load    (start_delay),
    .delay_setting   (delay_setting),
    .drift_setting   (drift_setting),
    .profile_load    (profile_abs_request),
    .profile_value   (profile_abs_value),
    .profile_drift   (profile_abs_drift),
    .correction_load (correction_load),
    .correction_value(load_value),
    .correction_drift(load_drift),
    .dly_value       (dly_value),
    .dly_drift       (dly_drift),
    .dly_abs         (dly_abs),
    .dly_load        (dly_load),
    .busy            (delay_busy),
    .done            (delay_done)
  );

  training_control u_training_control (
    .checks_on(checks_on),
    .ck_d4          (ck_d4),
    .reset_n        (divided_reset_n),
    .start          (start_train),
    .abort          (abort),
    .too_fast       (too_fast),
    .sample_index   (sample_index),
    .sample_valid   (sample_valid),
    .sample_delay   (sample_delay),
    .sample_drift   (sample_drift),
    .window_take    (window_take),
    .window_m0      (window_m0),
    .reference_done (reference_done),
    .solve_busy     (solve_busy),
    .solve_done     (solve_done),
    .flag_singular  (flag_singular),
    .flag_clamped   (flag_clamped),
    .evaluate       (train_evaluate),
    .readout_start  (readout_start),
    .acc_clear      (acc_clear),
    .solve_start    (solve_start),
    .load_frames    (load_frames),
    .correction_frames(correction_frames),
    .correction_load(correction_load),
    .busy           (train_busy),
    .waiting        (train_waiting),
    .solving        (train_solving),
    .done           (train_done),
    .refused        (train_refused),
    .singular       (train_singular),
    .clamped        (train_clamped),
    .corrected      (train_corrected),
    .train_m0       (train_m0)
  );

  // Hand the estimator window to ck_d2 through a ck_adc copy taken at the capture edge, one ck_d4 stage
  // early, so that it changes at the ck_d2 edges at which the lanes' estimator words change. A netlist
  // simulation without delays then shifts both alike at that common edge.
  always_ff @(posedge ck_adc) begin
    if (divider_count == 2'd1) begin
      est_window_adc <= est_window_early;
    end
  end

  sfo_estimator u_estimator (
    .checks_on(checks_on),
    .ck_d2           (ck_d2),
    .ck_d4           (ck_d4),
    .rst_d2_n        (divided_reset_n),
    .rst_d4_n        (divided_reset_n),
    .est_window      (est_window_adc),
    .lane_est_valid  (lane_est_valid),
    .lane_est_eg_sum (lane_est_eg_sum),
    .lane_est_eg_last(lane_est_eg_last),
    .lane_est_q_sum  (lane_est_q_sum),
    .lane_est_q_last (lane_est_q_last),
    .acc_clear       (acc_clear),
    .solve_start     (solve_start),
    .load_frames     (correction_frames),
    .drift_now       (drift_now),
    .solve_busy      (solve_busy),
    .solve_done      (solve_done),
    .est_eps         (est_eps),
    .est_drift       (est_drift),
    .load_value      (load_value),
    .load_drift      (load_drift),
    .flag_singular   (flag_singular),
    .flag_clamped    (flag_clamped)
  );

  pass_through u_pass_through (
    .ck_pt (ck_pt),
    .pt_in (pt_in),
    .pt_out(pt_out)
  );

endmodule
