// Training control

module training_control (
  input  logic               ck_d4,
  input  logic               checks_on,
  input  logic               reset_n,
  input  logic               start,
  input  logic               abort,
  input  logic               too_fast,
  input  logic [15:0]        sample_index,
  input  logic               sample_valid,
  input  logic signed [35:0] sample_delay,
  input  logic signed [23:0] sample_drift,
  input  logic               window_take,
  input  logic [15:0]        window_m0,
  input  logic               reference_done,
  input  logic               solve_busy,
  input  logic               solve_done,
  input  logic               flag_singular,
  input  logic               flag_clamped,
  output logic               evaluate,
  output logic               readout_start,
  output logic               acc_clear,
  output logic               solve_start,
  output logic [15:0]        load_frames,
  output logic [15:0]        correction_frames,
  output logic               correction_load,
  output logic               busy,
  output logic               waiting,
  output logic               solving,
  output logic               done,
  output logic               refused,
  output logic               singular,
  output logic               clamped,
  output logic               corrected,
  output logic [15:0]        train_m0
);

  typedef enum logic [3:0] {
    IDLE,
    WAIT_WINDOW,
    WINDOW,
    SETTLE,
    SOLVE,
    LOAD_CHECK,
    LOAD_WAIT,
    LOAD_SEND,
    LOAD_TAKEN,
    LOAD_FINISH
  } state_t;

  // Start the step 16 ck_d4 periods after the lanes take the last reference
  // word, by when their last error terms have reached the estimator.
  localparam logic [3:0] SETTLE_PERIODS = 4'd13;

  // The load frame is produced 17 edges after the sampled state, and the
  // check covers 24 frames of the current drift.
  localparam logic [15:0] LOAD_AHEAD = 16'd17;

  state_t             state;
  logic [3:0]         settle;
  logic signed [35:0] drift_wide;
  logic signed [35:0] load_reach;
  logic               load_clear;

  // check that no skip or hold comes before the load frame
  assign drift_wide = 36'(sample_drift);
  assign load_reach = sample_delay + (drift_wide <<< 6) + (drift_wide <<< 5);
  assign load_clear = sample_valid && sample_delay[35:34] == 2'b00 && load_reach[35:34] == 2'b00;

  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      state <= IDLE;
      settle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start && !too_fast) begin
            state <= WAIT_WINDOW;
          end
        end

        WAIT_WINDOW: begin
          if (window_take) begin
            state <= WINDOW;
          end
        end

        WINDOW: begin
          if (reference_done) begin
            settle <= SETTLE_PERIODS;
            state <= SETTLE;
          end
        end

        SETTLE: begin
          if (settle == 4'd0) begin
            state <= SOLVE;
          end else begin
            settle <= settle - 4'd1;
          end
        end

        SOLVE: begin
          if (solve_done && flag_singular) begin
            state <= IDLE;
          end else if (solve_done) begin
            state <= LOAD_CHECK;
          end
        end

        LOAD_CHECK: begin
          if (load_clear) begin
            state <= LOAD_WAIT;
          end
        end

        LOAD_WAIT: begin
          state <= LOAD_SEND;
        end

        LOAD_SEND: begin
          state <= LOAD_TAKEN;
        end

        LOAD_TAKEN: begin
          state <= LOAD_FINISH;
        end

        LOAD_FINISH: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // wait for the estimator to finish an earlier step before a new window
  assign evaluate = state == WAIT_WINDOW && !solve_busy;
  assign readout_start = state == WAIT_WINDOW && window_take;
  assign correction_load = state == LOAD_SEND;
  assign busy = state != IDLE;
  assign waiting = state == WAIT_WINDOW && !solve_busy;
  assign solving = state == SOLVE;

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      acc_clear <= 1'b0;
      solve_start <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
      singular <= 1'b0;
      clamped <= 1'b0;
      corrected <= 1'b0;
    end else begin
      acc_clear <= readout_start;
      solve_start <= state == SETTLE && settle == 4'd0 && !abort;
      refused <= state == IDLE && start && too_fast;
      singular <= state == SOLVE && solve_done && flag_singular && !abort;
      // An ABORT in LOAD_SEND does not stop the correction, so it does not stop CLAMPED either.
      clamped <= state == LOAD_SEND && flag_clamped;
      corrected <= state == LOAD_FINISH && !abort;
      done <= ((state == IDLE && start && too_fast)
           || (state == SOLVE && solve_done && flag_singular)
           || state == LOAD_FINISH) && !abort;
    end
  end

  // record the window and the load frame
  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      train_m0 <= '0;
    end else if (readout_start) begin
      train_m0 <= window_m0;
    end
  end

  // The lanes add 4*drift_new and the correction in the step that produces
  // the load frame m_L, so the correction carries d_drift over the frames up
  // to m_L - 1 only. Counting to m_L would add one more 4*d_drift.
  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      correction_frames <= '0;
    end else if (state == LOAD_CHECK && load_clear) begin
      correction_frames <= sample_index + LOAD_AHEAD - 16'd1 - train_m0;
    end
  end

  // Update LOAD_FRAMES only when the correction is sent, because an ABORT
  // between the choice of the load frame and LOAD_SEND loads nothing.
  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      load_frames <= '0;
    end else if (correction_load) begin
      load_frames <= correction_frames + 16'd1;
    end
  end

  // The estimator forms the load value and flag_clamped from the N of the
  // period before, so both belong to correction_frames only if it held still.
  correction_frames_held: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    correction_load |-> $stable(correction_frames));
  clamped_only_with_correction: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    clamped |-> $past(correction_load));
  load_frames_only_with_correction: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    $changed(load_frames) |-> $past(correction_load));

endmodule
