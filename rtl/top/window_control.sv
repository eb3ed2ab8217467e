// Window start prediction

module window_control (
  input  logic               ck_d4,
  input  logic               reset_n,
  input  logic               evaluate,
  input  logic [15:0]        frame_index,
  input  logic               frame_pending,
  input  logic signed [35:0] frame_delay,
  input  logic signed [23:0] drift,
  output logic [15:0]        sample_index,
  output logic               sample_valid,
  output logic signed [35:0] sample_delay,
  output logic signed [23:0] sample_drift,
  output logic               window_take,
  output logic [15:0]        window_m0
);

  localparam logic signed [35:0] FOUR = 36'sd4 <<< 32;

  // A window taken at a ck_d4 edge S starts with the frame that the
  // accumulator produces at S + 28, 29 edges after the sampled state.
  localparam logic [15:0] FRAMES_AHEAD = 16'd29;

  logic               evaluate_sample;
  logic signed [35:0] drift_wide;
  logic signed [35:0] four_drift;
  logic signed [35:0] lead_delay;
  logic signed [35:0] lead_back;
  logic               skip_ahead;
  logic               hold_ahead;
  logic               hold_last;
  logic [15:0]        m0_next;
  logic signed [35:0] f0_next;

  logic [15:0]        m0;
  logic signed [35:0] f0;
  logic signed [23:0] d0;
  logic               candidate;
  logic signed [35:0] d0_wide;
  logic signed [35:0] window_end;
  logic               fits;

  // sample the top's accumulator every ck_d4 cycle
  always_ff @(posedge ck_d4) begin
    sample_index <= frame_index;
    sample_delay <= frame_delay;
    sample_drift <= drift;
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      sample_valid <= 1'b0;
      evaluate_sample <= 1'b0;
    end else begin
      sample_valid <= !frame_pending;
      evaluate_sample <= evaluate;
    end
  end

  // predict the first frame, allowing one skip or hold on the way
  assign drift_wide = 36'(sample_drift);
  assign four_drift = drift_wide <<< 2;
  assign lead_delay = sample_delay + (drift_wide <<< 6) + (drift_wide <<< 5) + (drift_wide <<< 4) + four_drift;
  assign lead_back = lead_delay - four_drift;
  assign skip_ahead = !sample_drift[23] && !lead_delay[35] && lead_delay[34];
  assign hold_ahead = sample_drift[23] && lead_delay[35];
  assign hold_last = hold_ahead && !lead_back[35];

  always_comb begin
    if (skip_ahead) begin
      m0_next = sample_index + FRAMES_AHEAD + 16'd1;
      f0_next = lead_delay + four_drift - FOUR;
    end else if (hold_ahead) begin
      m0_next = sample_index + FRAMES_AHEAD - 16'd1;
      f0_next = lead_back + FOUR;
    end else begin
      m0_next = sample_index + FRAMES_AHEAD;
      f0_next = lead_delay;
    end
  end

  always_ff @(posedge ck_d4) begin
    m0 <= m0_next;
    f0 <= f0_next;
    d0 <= sample_drift;
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      candidate <= 1'b0;
    end else begin
      candidate <= evaluate_sample && sample_valid && !hold_last;
    end
  end

  // check that the window holds no skip or hold
  assign d0_wide = 36'(d0);
  assign window_end = f0 + (d0_wide <<< 12) - (d0_wide <<< 2);
  assign fits = f0[35:34] == 2'b00 && window_end[35:34] == 2'b00;

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      window_take <= 1'b0;
    end else begin
      window_take <= candidate && fits && evaluate;
    end
  end

  always_ff @(posedge ck_d4) begin
    window_m0 <= m0;
  end

endmodule
