// SFO estimator restoring divider

module sfo_divider (
  input  logic         ck_d4,
  input  logic         div_load,
  input  logic         div_check,
  input  logic         div_shift,
  input  logic [47:0]  dividend,
  input  logic [38:0]  divisor,
  output logic         quotient_bit,
  output logic         overflow
);

  logic [47:0] remainder;
  logic [47:0] trial_base;
  logic [48:0] difference;

  // compare against the divisor aligned seven places up
  assign trial_base   = div_check ? remainder : {remainder[46:0], 1'b0};
  assign difference   = {1'b0, trial_base} - {3'b000, divisor, 7'b0000000};
  assign quotient_bit = !difference[48];

  always_ff @(posedge ck_d4) begin
    if (div_load) begin
      remainder <= dividend;
      overflow  <= 1'b0;
    end else if (div_check) begin
      overflow <= quotient_bit;
    end else if (div_shift) begin
      remainder <= quotient_bit ? difference[47:0] : trial_base;
    end
  end

endmodule
