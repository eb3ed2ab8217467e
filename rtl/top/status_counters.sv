// Status counters

module status_counters (
  input  logic             ck_adc,
  input  logic             reset_n,
  input  logic             capture_phase,
  input  logic             counter_clear,
  input  logic [3:0]       stat_skip,
  input  logic [3:0]       stat_hold,
  input  logic [3:0]       stat_sat,
  output logic [12*16-1:0] counters
);

  logic clear_now;

  // take the ck_d4 clear at the capture edge only
  assign clear_now = counter_clear && capture_phase;

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [2:0] events;

    assign events = {stat_sat[l], stat_hold[l], stat_skip[l]};

    for (genvar k = 0; k < 3; k++) begin : g_counter

      logic [15:0] count;

      // count up to 65535 and stop
      always_ff @(posedge ck_adc) begin
        if (!reset_n || clear_now) begin
          count <= '0;
        end else if (events[k] && count != 16'hFFFF) begin
          count <= count + 16'd1;
        end
      end

      assign counters[16*(3*l + k) +: 16] = count;

    end

  end

endmodule
