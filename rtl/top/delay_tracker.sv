// Top copy of the delay accumulator

module delay_tracker (
  input  logic               ck_adc,
  input  logic               checks_on,
  input  logic               reset_n,
  input  logic [1:0]         divider_count,
  input  logic               capture_phase,
  input  logic               crossing_load,
  input  logic signed [35:0] dly_value,
  input  logic signed [23:0] dly_drift,
  input  logic               dly_abs,
  input  logic               dly_load,
  input  logic               coef_apply,
  output logic [15:0]        frame_index,
  output logic               frame_pending,
  output logic signed [35:0] frame_delay,
  output logic signed [23:0] drift,
  output logic [15:0]        load_m,
  output logic [15:0]        apply_m
);

  localparam logic signed [35:0] FOUR = 36'sd4 <<< 32;

  // The frame taken at the release edge reaches the accumulator nine edges
  // later with index 0, so the count starts ten below it.
  localparam logic [15:0] INDEX_AT_RESET = 16'hFFF6;

  logic               load_next;
  logic               load_soon;
  logic               load_now;
  logic               new_drift;

  logic signed [35:0] drift_source;
  logic signed [35:0] value_source;
  logic signed [35:0] step_normal;
  logic signed [35:0] step_skip;
  logic signed [35:0] step_value;
  logic signed [35:0] add_normal;
  logic signed [35:0] add_skip;
  logic signed [35:0] sum_normal;
  logic signed [35:0] sum_skip;
  logic               crosses_four;
  logic               crosses_zero;
  logic [15:0]        index_next;

  // the tracker's own state; the outputs are copies for ck_d4
  logic [15:0]        index_q;
  logic               pending_q;
  logic signed [35:0] delay_q;
  logic signed [23:0] drift_q;
  logic [15:0]        load_m_q;
  logic [15:0]        apply_m_q;
  logic               pending_next;
  logic signed [35:0] delay_next;
  logic signed [23:0] drift_next;
  logic [15:0]        load_m_next;
  logic [15:0]        apply_m_next;

  // Take a load over the two cycles before the capture edge, as the lanes do.
  // The ck_d4 load is stable from two edges before the first of them.
  assign load_next = dly_load && divider_count == 2'd3;

  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      load_soon <= 1'b0;
      load_now <= 1'b0;
      new_drift <= 1'b0;
    end else begin
      load_soon <= load_next;
      load_now <= load_soon;
      new_drift <= load_next || load_soon;
    end
  end

  // precompute the steps one cycle ahead
  assign drift_source = new_drift ? 36'(dly_drift) : 36'(drift_q);
  assign value_source = (load_soon && !dly_abs) ? dly_value : '0;

  always_ff @(posedge ck_adc) begin
    step_normal <= (drift_source <<< 2) + value_source;
    step_skip <= (drift_source <<< 3) + value_source - FOUR;
    step_value <= value_source;
  end

  // add no drift step to a correction that meets a held frame
  assign add_normal = pending_q ? step_value : step_normal;
  assign add_skip = pending_q ? step_normal - FOUR : step_skip;
  assign sum_normal = delay_q + add_normal;
  assign sum_skip = delay_q + add_skip;
  assign crosses_four = !sum_normal[35] && sum_normal[34];
  assign crosses_zero = sum_normal[35];

  // step, skip or hold the frame index
  always_comb begin
    if (pending_q && !(load_now && !dly_abs)) begin
      index_next = index_q;
    end else if (load_now && dly_abs) begin
      index_next = index_q + 16'd1;
    end else if (crosses_four) begin
      index_next = pending_q ? index_q + 16'd1 : index_q + 16'd2;
    end else begin
      index_next = pending_q ? index_q : index_q + 16'd1;
    end
  end

  // next frame delay and pending flag
  always_comb begin
    if (load_now && dly_abs) begin
      delay_next = dly_value;
      pending_next = 1'b0;
    end else if (pending_q && !load_now) begin
      delay_next = delay_q;
      pending_next = 1'b0;
    end else if (crosses_four) begin
      delay_next = sum_skip;
      pending_next = 1'b0;
    end else if (crosses_zero) begin
      delay_next = sum_normal + FOUR;
      pending_next = 1'b1;
    end else begin
      delay_next = sum_normal;
      pending_next = 1'b0;
    end
  end

  // take the drift at a load, and record the frames of the last load and apply
  assign drift_next = load_now ? dly_drift : drift_q;
  assign load_m_next = load_now ? index_next : load_m_q;
  assign apply_m_next = (capture_phase && coef_apply) ? index_next : apply_m_q;

  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      index_q <= INDEX_AT_RESET;
      delay_q <= '0;
      pending_q <= 1'b0;
      drift_q <= '0;
      load_m_q <= '0;
      apply_m_q <= '0;
    end else begin
      index_q <= index_next;
      delay_q <= delay_next;
      pending_q <= pending_next;
      drift_q <= drift_next;
      load_m_q <= load_m_next;
      apply_m_q <= apply_m_next;
    end
  end

  // The ck_d4 side reads copies that change only at the edge that ends count 0,
  // each taking the value that the state takes at that edge, and so equal to
  // the state through the next edge, where ck_d4 rises. A reset too acts on
  // them only at that edge, since the family reset can start at any edge.
  always_ff @(posedge ck_adc) begin
    if (crossing_load) begin
      if (!reset_n) begin
        frame_index <= INDEX_AT_RESET;
        frame_delay <= '0;
        frame_pending <= 1'b0;
        drift <= '0;
        load_m <= '0;
        apply_m <= '0;
      end else begin
        frame_index <= index_next;
        frame_delay <= delay_next;
        frame_pending <= pending_next;
        drift <= drift_next;
        load_m <= load_m_next;
        apply_m <= apply_m_next;
      end
    end
  end

  // The functional constraints give the ck_d4 paths into the steps three ck_adc cycles, so the steps
  // may take ck_d4 data only in the two cycles that end three and four edges after a ck_d4 edge.
  steps_take_ck_d4_data_in_phase: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    (!new_drift || divider_count == 2'd0 || divider_count == 2'd1) && (!load_soon || divider_count == 2'd0));

  load_at_capture_edge: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    !load_now || capture_phase);

  copies_change_only_at_crossing_load: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    ($changed(frame_index) || $changed(frame_delay) || $changed(frame_pending) || $changed(drift)
     || $changed(load_m) || $changed(apply_m)) |-> $past(crossing_load));

  // at each ck_d4 edge the copies equal the state
  copies_equal_state_at_ck_d4_edge: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    capture_phase |-> frame_index == index_q && frame_delay == delay_q && frame_pending == pending_q
                      && drift == drift_q && load_m == load_m_q && apply_m == apply_m_q);

endmodule
