// Coefficient banks

module lane_coefficient_bank #(
  parameter int FARROW_TAPS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_enable,
  input  logic [63:0]                   slice_data,
  input  logic [3:0]                    slice_index,
  input  logic                          write_enable,
  input  logic                          bias_apply,
  input  logic                          tap_apply,
  input  logic                          stage_apply,
  input  logic                          farrow_apply,
  output logic [5*16-1:0]               linear_taps,
  output logic [8*16-1:0]               modulus_taps,
  output logic [8*16-1:0]               relu_taps,
  output logic [4*12-1:0]               modulus_bias,
  output logic [4*12-1:0]               relu_bias,
  output logic [4*FARROW_TAPS*16-1:0]   farrow_coef
);

  // Profile fields are numbered 16*word + index over words 0 to 3.
  localparam int FIELDS = 64;
  localparam int FIRST_BIAS = 21;
  localparam int FIRST_FARROW = 32;

  function automatic int field_width(int field);
    int farrow_index;
    if (field < FIRST_BIAS) begin
      return 16;
    end
    if (field < FIRST_BIAS + 8) begin
      return 12;
    end
    if (field < FIRST_FARROW) begin
      return 0;
    end
    farrow_index = field - FIRST_FARROW;
    if (farrow_index < 24 && farrow_index % 6 < FARROW_TAPS) begin
      return 16;
    end
    return 0;
  endfunction

  function automatic bit slice_used(int slice);
    int used;
    used = 0;
    for (int j = 0; j < 4; j++) begin
      used = used + field_width(4 * slice + j);
    end
    return used > 0;
  endfunction

  wire [FIELDS*16-1:0] active_flat;
  logic                bias_clock;
  logic                tap_clock;
  logic                stage_clock;
  logic                farrow_clock;

  // The postdistorter biases, its taps and the Farrow coefficients switch at
  // different edges, so that every stage of one frame sees the same profile.
  // The Farrow coefficients wait in a staging copy, because the shadow bank
  // may be written again before they switch.
  clock_gate u_bias_gate (
    .clk        (clk),
    .enable     (bias_apply || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (bias_clock)
  );

  clock_gate u_tap_gate (
    .clk        (clk),
    .enable     (tap_apply || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (tap_clock)
  );

  clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (stage_apply),
    .test_enable(test_enable),
    .gated_clk  (stage_clock)
  );

  clock_gate u_farrow_gate (
    .clk        (clk),
    .enable     (farrow_apply || !rst_n),
    .test_enable(test_enable),
    .gated_clk  (farrow_clock)
  );

  for (genvar s = 0; s < FIELDS / 4; s++) begin : g_slice
    if (slice_used(s)) begin : g_used
      logic slice_clock;

      // gate each shadow slice on its own write
      clock_gate u_slice_gate (
        .clk        (clk),
        .enable     (write_enable && slice_index == 4'(s)),
        .test_enable(test_enable),
        .gated_clk  (slice_clock)
      );

      for (genvar j = 0; j < 4; j++) begin : g_field
        localparam int FIELD = 4 * s + j;
        localparam int WIDTH = field_width(FIELD);

        if (WIDTH > 0) begin : g_stored
          logic [WIDTH-1:0] shadow;
          logic [WIDTH-1:0] active;

          always_ff @(posedge slice_clock) begin
            shadow <= slice_data[16*j +: WIDTH];
          end

          if (FIELD < FIRST_BIAS) begin : g_tap
            always_ff @(posedge tap_clock) begin
              if (!rst_n) begin
                active <= '0;
              end else begin
                active <= shadow;
              end
            end
          end else if (FIELD < FIRST_FARROW) begin : g_bias
            always_ff @(posedge bias_clock) begin
              if (!rst_n) begin
                active <= '0;
              end else begin
                active <= shadow;
              end
            end
          end else begin : g_farrow
            logic [WIDTH-1:0] staged;

            always_ff @(posedge stage_clock) begin
              staged <= shadow;
            end

            always_ff @(posedge farrow_clock) begin
              if (!rst_n) begin
                active <= '0;
              end else begin
                active <= staged;
              end
            end
          end

          assign active_flat[16*FIELD +: 16] = 16'($signed(active));
        end else begin : g_empty
          assign active_flat[16*FIELD +: 16] = '0;
        end
      end
    end else begin : g_unused
      assign active_flat[64*s +: 64] = '0;
    end
  end

  // map the fields onto the datapath
  assign linear_taps = active_flat[0 +: 5*16];
  assign modulus_taps = active_flat[5*16 +: 8*16];
  assign relu_taps = active_flat[13*16 +: 8*16];

  for (genvar i = 0; i < 4; i++) begin : g_bias
    assign modulus_bias[12*i +: 12] = active_flat[16*(FIRST_BIAS+i) +: 12];
    assign relu_bias[12*i +: 12] = active_flat[16*(FIRST_BIAS+4+i) +: 12];
  end

  for (genvar k = 0; k < 4; k++) begin : g_subfilter
    for (genvar t = 0; t < FARROW_TAPS; t++) begin : g_tap
      assign farrow_coef[16*(FARROW_TAPS*k+t) +: 16] = active_flat[16*(FIRST_FARROW+6*k+t) +: 16];
    end
  end

endmodule
