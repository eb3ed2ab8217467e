// Status counters

module status_counters (
  input  logic             ck_adc,
  input  logic             checks_on,
  input  logic             reset_n,
  input  logic             capture_phase,
  input  logic             crossing_load,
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
      logic [15:0] count_next;
      logic [15:0] count_copy;

      // count up to 65535 and stop
      always_comb begin
        if (clear_now) begin
          count_next = '0;
        end else if (events[k] && count != 16'hFFFF) begin
          count_next = count + 16'd1;
        end else begin
          count_next = count;
        end
      end

      always_ff @(posedge ck_adc) begin
        if (!reset_n) begin
          count <= '0;
        end else begin
          count <= count_next;
        end
      end

      // The bus reads, on ck_d4, a copy that changes only at the edge that
      // ends count 0 and so equals the count through the next edge. A reset
      // too acts on it only at that edge.
      always_ff @(posedge ck_adc) begin
        if (crossing_load) begin
          count_copy <= reset_n ? count_next : '0;
        end
      end

      copy_equals_count_at_ck_d4_edge: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
        capture_phase |-> count_copy == count);

      assign counters[16*(3*l + k) +: 16] = count_copy;

    end

  end

  copies_change_only_at_crossing_load: assert property (@(posedge ck_adc) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1)
    $changed(counters) |-> $past(crossing_load));

endmodule
