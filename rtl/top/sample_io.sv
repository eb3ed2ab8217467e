// Sample input and output registers

module sample_io (
  input  logic        ck_adc,
  input  logic        reset_n,
  input  logic [47:0] adc_data,
  input  logic        adc_valid,
  output logic [47:0] frame_data,
  output logic        frame_valid,
  input  logic [63:0] corrected_data,
  input  logic        corrected_valid,
  output logic [63:0] out_data,
  output logic        out_valid
);

  // register the west input, cycle 0
  always_ff @(posedge ck_adc) begin
    frame_data <= adc_data;
  end

  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      frame_valid <= 1'b0;
    end else begin
      frame_valid <= adc_valid;
    end
  end

  // register the east output, cycle 20
  always_ff @(posedge ck_adc) begin
    if (!reset_n) begin
      out_data <= '0;
      out_valid <= 1'b0;
    end else begin
      out_data <= corrected_data;
      out_valid <= corrected_valid;
    end
  end

endmodule
