// Top copy of the delay accumulator

module delay_tracker (
  input  logic               ck_adc,
  input  logic               checks_on,
  input  logic               reset_n,
  input  logic [1:0]         divider_count,
  input  logic               capture_phase,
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
  assign drift_source = new_drift ? 36'(dly_drift) : 36'(drift);
  assign value_source = (load_soon && !dly_abs) ? dly_value : '0;

  always_ff @(posedge ck_adc) begin
    step_normal <= (drift_source <<< 2) + value_source;
    step_skip <= (drift_source <<< 3) + value_source - FOUR;
    step_value <= value_source;
  end

  // add no drift step to a correction that meets a held frame
  assign add_normal = frame_pending ? step_value : step_normal;
  assign add_skip = frame_pending ? step_normal - FOUR : step_skip;
  assign sum_normal = frame_delay + add_normal;
  assign sum_skip = frame_delay + add_skip;
  assign crosses_four = !sum_normal[35] && sum_normal[34];
  assign crosses_zero = sum_normal[35];

  // step, skip or hold the frame index
  always_comb begin
    if (frame_pending && !(load_now && !dly_abs)) begin
      index_next = frame_index;
    end else if (load_now && dly_abs) begin
      index_next = frame_index + 16'd1;
    end else if (crosses_four) begin
      index_next = frame_pending ? frame_index + 16'd1 : frame_index + 16'd2;
    end else begin
      index_next = frame_pending ? frame_index : frame_index + 16'd1;
    end
  end

  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      frame_index <= INDEX_AT_RESET;
      frame_delay <= '0;
      frame_pending <= 1'b0;
    end else begin
      frame_index <= index_next;
      if (load_now && dly_abs) begin
        frame_delay <= dly_value;
        frame_pending <= 1'b0;
      end else if (frame_pending && !load_now) begin
        frame_pending <= 1'b0;
      end else if (crosses_four) begin
        frame_delay <= sum_skip;
        frame_pending <= 1'b0;
      end else if (crosses_zero) begin
        frame_delay <= sum_normal + FOUR;
        frame_pending <= 1'b1;
      end else begin
        frame_delay <= sum_normal;
        frame_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      drift <= '0;
    end else if (load_now) begin
      drift <= dly_drift;
    end
  end

  // record the frames of the last load and apply
  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      load_m <= '0;
      apply_m <= '0;
    end else begin
      if (load_now) begin
        load_m <= index_next;
      end
      if (capture_phase && coef_apply) begin
        apply_m <= index_next;
      end
    end
  end

  load_at_capture_edge: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    !load_now || capture_phase);

endmodule
