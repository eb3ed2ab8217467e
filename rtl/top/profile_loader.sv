// Profile loader

module profile_loader (
  input  logic         ck_d4,
  input  logic         reset_n,
  input  logic         start,
  input  logic         abort,
  input  logic [3:0]   profile_number,
  output logic         profile_read,
  output logic [5:0]   profile_address,
  input  logic [255:0] profile_read_data,
  output logic [63:0]  coef_data,
  output logic [3:0]   coef_addr,
  output logic         coef_wr,
  output logic         coef_apply,
  output logic         busy,
  output logic         done,
  output logic         abs_request,
  output logic [35:0]  abs_value,
  output logic [23:0]  abs_drift
);

  // Step k reads issue k-1, slices leave at steps 3 to 18, and word 4 is on
  // the read data in step 18 together with the apply.
  localparam logic [4:0] LAST_READ = 5'd17;
  localparam logic [4:0] FIRST_SLICE = 5'd2;
  localparam logic [4:0] LAST_SLICE = 5'd17;
  localparam logic [4:0] APPLY_STEP = 5'd18;
  localparam logic [4:0] DONE_STEP = 5'd20;

  logic [4:0] step;
  logic [5:0] base;
  logic [4:0] issue;
  logic [2:0] issue_word;
  logic [3:0] slice;

  // count the steps of a load
  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      step <= '0;
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        step <= 5'd1;
        busy <= 1'b1;
      end else if (step == DONE_STEP) begin
        step <= '0;
        busy <= 1'b0;
        done <= 1'b1;
      end else if (step != 5'd0) begin
        step <= step + 5'd1;
      end
    end
  end

  always_ff @(posedge ck_d4) begin
    if (start) begin
      base <= {profile_number, 2'b00} + {2'b00, profile_number};
    end
  end

  // read each of words 0 to 3 four times and word 4 once
  assign issue = step - 5'd1;
  assign profile_read = step != 5'd0 && step <= LAST_READ;
  assign issue_word = issue[4:2];
  assign profile_address = base + {3'd0, issue_word};

  // send one slice per ck_d4 period, then the apply
  assign slice = 4'(step - FIRST_SLICE);

  always_ff @(posedge ck_d4) begin
    if (step >= FIRST_SLICE && step <= LAST_SLICE) begin
      coef_data <= profile_read_data[64*slice[1:0] +: 64];
      coef_addr <= slice;
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      coef_wr <= 1'b0;
      coef_apply <= 1'b0;
    end else begin
      coef_wr <= step >= FIRST_SLICE && step <= LAST_SLICE;
      coef_apply <= step == APPLY_STEP;
    end
  end

  // load the delay of word 4 with the apply
  assign abs_request = step == APPLY_STEP && profile_read_data[255];
  assign abs_value = {2'b00, profile_read_data[33:0]};
  assign abs_drift = profile_read_data[87:64];

endmodule
