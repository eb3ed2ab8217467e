// Delay accumulator

module lane_delay_accumulator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         lane_index,
  input  logic               load_soon,
  input  logic               load_absolute,
  input  logic signed [35:0] load_value,
  input  logic signed [23:0] load_drift,
  output logic signed [3:0]  integer_part,
  output logic [15:0]        fraction,
  output logic               skip_now,
  output logic               hold_now
);

  localparam logic signed [35:0] FOUR = 36'sd4 <<< 32;

  logic signed [23:0] drift;
  logic signed [35:0] frame_delay;
  logic signed [35:0] lane_delay;
  logic               load_now;

  logic signed [35:0] drift_source;
  logic signed [35:0] value_source;
  logic signed [35:0] lane_source;
  logic signed [35:0] step_normal_next;
  logic signed [35:0] step_skip_next;

  logic signed [35:0] step_normal;
  logic signed [35:0] step_skip;
  logic signed [35:0] step_normal_lane;
  logic signed [35:0] step_skip_lane;
  logic signed [35:0] step_value;
  logic signed [35:0] value_lane;

  logic signed [35:0] add_normal;
  logic signed [35:0] add_skip;
  logic signed [35:0] add_normal_lane;
  logic signed [35:0] add_skip_lane;
  logic signed [35:0] sum_normal;
  logic signed [35:0] sum_skip;
  logic signed [35:0] lane_normal;
  logic signed [35:0] lane_skip;
  logic               crosses_four;
  logic               crosses_zero;

  // select the drift of the next cycle and the correction of a load
  assign drift_source = (load_soon || load_now) ? 36'(load_drift) : 36'(drift);
  assign value_source = (load_soon && !load_absolute) ? load_value : '0;
  assign lane_source = (lane_index[0] ? drift_source : '0) + (lane_index[1] ? drift_source <<< 1 : '0);

  // precompute the steps for the next cycle
  assign step_normal_next = (drift_source <<< 2) + value_source;
  assign step_skip_next = (drift_source <<< 3) + value_source - FOUR;

  always_ff @(posedge clk) begin
    step_normal <= step_normal_next;
    step_skip <= step_skip_next;
    step_normal_lane <= step_normal_next + lane_source;
    step_skip_lane <= step_skip_next + lane_source;
    step_value <= value_source;
    value_lane <= load_value + lane_source;
  end

  // A correction that meets a pending held frame adds no drift step.
  assign add_normal = hold_now ? step_value : step_normal;
  assign add_skip = hold_now ? step_normal - FOUR : step_skip;
  assign add_normal_lane = hold_now ? value_lane : step_normal_lane;
  assign add_skip_lane = hold_now ? step_normal_lane - FOUR : step_skip_lane;

  // add all candidates in parallel
  assign sum_normal = frame_delay + add_normal;
  assign sum_skip = frame_delay + add_skip;
  assign lane_normal = frame_delay + add_normal_lane;
  assign lane_skip = frame_delay + add_skip_lane;
  assign crosses_four = !sum_normal[35] && sum_normal[34];
  assign crosses_zero = sum_normal[35];

  // wrap and choose in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_delay <= '0;
      lane_delay <= '0;
      skip_now <= 1'b0;
      hold_now <= 1'b0;
    end else if (load_now && load_absolute) begin
      frame_delay <= load_value;
      lane_delay <= value_lane;
      skip_now <= 1'b0;
      hold_now <= 1'b0;
    end else if (hold_now && !load_now) begin
      skip_now <= 1'b0;
      hold_now <= 1'b0;
    end else if (crosses_four) begin
      frame_delay <= sum_skip;
      lane_delay <= lane_skip;
      skip_now <= 1'b1;
      hold_now <= 1'b0;
    end else if (crosses_zero) begin
      frame_delay <= sum_normal + FOUR;
      lane_delay <= lane_normal + FOUR;
      skip_now <= 1'b0;
      hold_now <= 1'b1;
    end else begin
      frame_delay <= sum_normal;
      lane_delay <= lane_normal;
      skip_now <= 1'b0;
      hold_now <= 1'b0;
    end
  end

  // take the new drift with the load
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drift <= '0;
      load_now <= 1'b0;
    end else begin
      load_now <= load_soon;
      if (load_now) begin
        drift <= load_drift;
      end
    end
  end

  assign integer_part = lane_delay[35:32];
  assign fraction = lane_delay[31:16];

endmodule
