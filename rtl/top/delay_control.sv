// Delay load control

module delay_control (
  input  logic               ck_d4,
  input  logic               checks_on,
  input  logic               reset_n,
  input  logic               command_load,
  input  logic [33:0]        delay_setting,
  input  logic [23:0]        drift_setting,
  input  logic               profile_load,
  input  logic [35:0]        profile_value,
  input  logic [23:0]        profile_drift,
  input  logic               correction_load,
  input  logic [35:0]        correction_value,
  input  logic [23:0]        correction_drift,
  output logic signed [35:0] dly_value,
  output logic signed [23:0] dly_drift,
  output logic               dly_abs,
  output logic               dly_load,
  output logic               busy,
  output logic               done
);

  logic [1:0] command_step;

  // hold each load for one ck_d4 period
  always_ff @(posedge ck_d4) begin
    if (correction_load) begin
      dly_value <= correction_value;
      dly_drift <= correction_drift;
      dly_abs <= 1'b0;
    end else if (profile_load) begin
      dly_value <= profile_value;
      dly_drift <= profile_drift;
      dly_abs <= 1'b1;
    end else if (command_load) begin
      dly_value <= {2'b00, delay_setting};
      dly_drift <= drift_setting;
      dly_abs <= 1'b1;
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      dly_load <= 1'b0;
    end else begin
      dly_load <= correction_load || profile_load || command_load;
    end
  end

  // finish a DELAY_LOAD command one period after the lanes take it
  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      command_step <= '0;
      done <= 1'b0;
    end else begin
      done <= command_step == 2'd2;
      if (command_load) begin
        command_step <= 2'd1;
      end else if (command_step == 2'd2) begin
        command_step <= '0;
      end else if (command_step != 2'd0) begin
        command_step <= command_step + 2'd1;
      end
    end
  end

  assign busy = command_step != 2'd0;

  one_load_at_a_time: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    !(correction_load && profile_load) && !(correction_load && command_load) && !(profile_load && command_load));

endmodule
