// Register bank and memory access on ck_d4

module register_bank (
  input  logic               ck_d4,
  input  logic               checks_on,
  input  logic               family_reset_n,
  input  logic               handshake_clear,
  input  logic               handshake_hold,
  input  logic               request,
  input  logic [15:0]        request_address,
  input  logic               request_write,
  input  logic [1:0]         request_size,
  input  logic [31:0]        request_data,
  output logic               acknowledge,
  output logic [31:0]        response_data,
  output logic               response_error,
  output logic [3:0]         bus_capture_select,
  output logic [3:0]         bus_reference_select,
  output logic               bus_profile_select,
  output logic               bus_write,
  output logic [7:0]         bus_address,
  output logic [255:0]       bus_write_word,
  input  logic [4*128-1:0]   capture_read_data,
  input  logic [4*64-1:0]    reference_read_data,
  input  logic [255:0]       profile_read_data,
  input  logic               capture_busy,
  input  logic               train_busy,
  input  logic               profile_busy,
  input  logic               delay_busy,
  input  logic               waiting,
  input  logic               solving,
  input  logic               capture_done,
  input  logic               train_done,
  input  logic               profile_done,
  input  logic               delay_done,
  input  logic               drift_refused,
  input  logic               singular,
  input  logic               clamped,
  input  logic               corrected,
  output logic               start_capture,
  output logic               start_train,
  output logic               start_profile,
  output logic               start_delay,
  output logic               counter_clear,
  output logic               abort,
  output logic [3:0]         profile_number,
  output logic [23:0]        drift_setting,
  output logic [33:0]        delay_setting,
  output logic [9:0]         ref_phase,
  input  logic [15:0]        train_m0,
  input  logic [15:0]        load_frames,
  input  logic [15:0]        capture_m0,
  input  logic [15:0]        load_m,
  input  logic [15:0]        apply_m,
  input  logic [39:0]        est_eps,
  input  logic [23:0]        est_drift,
  input  logic [15:0]        frame_index,
  input  logic [35:0]        frame_delay,
  input  logic [23:0]        drift_now,
  input  logic [12*16-1:0]   counters
);

  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    MEMORY
  } state_t;

  state_t       state;
  logic         request_sync;
  logic         clear_sync;
  logic         handshake_reset;
  logic         armed;

  logic         to_capture;
  logic         to_reference;
  logic         to_profile;
  logic         to_register;
  logic [1:0]   capture_lane;
  logic [1:0]   reference_lane;
  logic [2:0]   slot;
  logic [3:0]   byte_enable;
  logic         owned;
  logic [255:0] read_word;
  logic [31:0]  read_slot;
  logic [5:0]   register_index;
  logic [31:0]  register_value;
  logic [7:0]   status_sticky;
  logic [7:0]   sticky_set;
  logic [7:0]   sticky_clear;
  logic [31:0]  status_value;

  logic [2:0]   command_count;
  logic         any_busy;
  logic         command_error;
  logic         do_register_write;

  sync_2ff u_request_sync (
    .clk(ck_d4),
    .d  (request),
    .q  (request_sync)
  );

  sync_2ff u_clear_sync (
    .clk(ck_d4),
    .d  (handshake_clear),
    .q  (clear_sync)
  );

  assign handshake_reset = !family_reset_n || clear_sync || handshake_hold;

  // decode the held transfer
  assign to_capture = request_address[15:14] == 2'b00;
  assign to_reference = request_address[15:13] == 3'b010;
  assign to_profile = request_address[15:11] == 5'b01100;
  assign to_register = request_address[15:12] == 4'h7;
  assign capture_lane = request_address[13:12];
  assign reference_lane = request_address[12:11];
  assign register_index = request_address[7:2];

  always_comb begin
    if (to_capture) begin
      bus_address = request_address[11:4];
      slot = {1'b0, request_address[3:2]};
    end else if (to_reference) begin
      bus_address = request_address[10:3];
      slot = {2'b00, request_address[2]};
    end else begin
      bus_address = {2'b00, request_address[10:5]};
      slot = request_address[4:2];
    end
  end

  always_comb begin
    case (request_size)
      2'b00: byte_enable = 4'b0001 << request_address[1:0];
      2'b01: byte_enable = request_address[1] ? 4'b1100 : 4'b0011;
      default: byte_enable = 4'b1111;
    endcase
  end

  assign owned = (to_capture && capture_busy)
              || (to_reference && train_busy)
              || (to_profile && profile_busy);

  // select the word read in the previous cycle
  always_comb begin
    if (to_capture) begin
      read_word = {128'd0, capture_read_data[128*capture_lane +: 128]};
    end else if (to_reference) begin
      read_word = {192'd0, reference_read_data[64*reference_lane +: 64]};
    end else begin
      read_word = profile_read_data;
    end
  end

  assign read_slot = read_word[32*slot +: 32];

  // Merge the written bytes into the word at constant positions. Synthesis
  // reads a part-select on the left at a variable offset as a masked shift,
  // whose netlist selects far outside the 8-bit source and reads as zero in
  // the simulator.
  always_comb begin
    bus_write_word = read_word;
    for (int w = 0; w < 8; w++) begin
      for (int b = 0; b < 4; b++) begin
        if (slot == 3'(w) && byte_enable[b]) begin
          bus_write_word[32*w + 8*b +: 8] = request_data[8*b +: 8];
        end
      end
    end
  end

  // drive the memory for one read cycle, then one write cycle
  assign bus_write = state == MEMORY && request_write;

  always_comb begin
    bus_capture_select = '0;
    bus_reference_select = '0;
    bus_profile_select = 1'b0;
    if ((state == EXECUTE && !owned) || (state == MEMORY && request_write)) begin
      if (to_capture) begin
        bus_capture_select[capture_lane] = 1'b1;
      end
      if (to_reference) begin
        bus_reference_select[reference_lane] = 1'b1;
      end
      if (to_profile) begin
        bus_profile_select = 1'b1;
      end
    end
  end

  // check a command write
  assign command_count = 3'(request_data[0]) + 3'(request_data[1]) + 3'(request_data[2])
                       + 3'(request_data[3]) + 3'(request_data[5]);
  assign any_busy = capture_busy || train_busy || profile_busy || delay_busy;
  assign command_error = command_count > 3'd1
                      || (request_data[3:0] != 4'd0 && any_busy)
                      || (request_data[2] && profile_number > 4'd11);

  assign do_register_write = state == EXECUTE && to_register && request_write
                          && !(register_index == 6'h00 && command_error);

  // read the registers
  // A busy bit also reads 1 in the period in which its done pulse is on its
  // way to the sticky bit, so that the read that first shows it clear also
  // shows the done bit.
  assign status_value = {12'd0, status_sticky[7:4], 4'd0, status_sticky[3:0],
                         3'd0, solving, waiting,
                         profile_busy || profile_done,
                         train_busy || train_done,
                         capture_busy || capture_done};

  always_comb begin
    register_value = 32'd0;
    case (register_index)
      6'h01: register_value = status_value;
      6'h02: register_value = {28'd0, profile_number};
      6'h03: register_value = 32'(signed'(drift_setting));
      6'h04: register_value = delay_setting[31:0];
      6'h05: register_value = {30'd0, delay_setting[33:32]};
      6'h06: register_value = {22'd0, ref_phase};
      6'h07: register_value = {16'd0, train_m0};
      6'h08: register_value = {16'd0, load_frames};
      6'h09: register_value = est_eps[31:0];
      6'h0A: register_value = 32'(signed'(est_eps[39:32]));
      6'h0B: register_value = 32'(signed'(est_drift));
      6'h0C: register_value = {16'd0, capture_m0};
      6'h0D: register_value = {16'd0, frame_index};
      6'h0E: register_value = frame_delay[31:0];
      6'h0F: register_value = 32'(signed'(frame_delay[35:32]));
      6'h10: register_value = 32'(signed'(drift_now));
      6'h11: register_value = {16'd0, load_m};
      6'h12: register_value = {16'd0, apply_m};
      default: begin
        if (register_index[5:4] == 2'b10) begin
          register_value = {16'd0, counters[16*(3*register_index[3:2] + 4'(register_index[1:0])) +: 16]};
        end
      end
    endcase
  end

  // serve requests on the acknowledge side
  always_ff @(posedge ck_d4) begin
    if (handshake_reset) begin
      state <= IDLE;
      acknowledge <= 1'b0;
      armed <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (!request_sync) begin
            acknowledge <= 1'b0;
            armed <= 1'b1;
          end else if (armed && !acknowledge) begin
            armed <= 1'b0;
            state <= EXECUTE;
          end
        end

        EXECUTE: begin
          if (to_register || owned) begin
            acknowledge <= 1'b1;
            state <= IDLE;
          end else begin
            state <= MEMORY;
          end
        end

        MEMORY: begin
          acknowledge <= 1'b1;
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge ck_d4) begin
    if (state == EXECUTE) begin
      response_data <= register_value;
      response_error <= owned || (to_register && request_write && register_index == 6'h00 && command_error);
    end else if (state == MEMORY) begin
      response_data <= read_slot;
    end
  end

  // issue commands for one ck_d4 cycle
  always_ff @(posedge ck_d4) begin
    if (!family_reset_n) begin
      start_capture <= 1'b0;
      start_train <= 1'b0;
      start_profile <= 1'b0;
      start_delay <= 1'b0;
      counter_clear <= 1'b0;
      abort <= 1'b0;
    end else begin
      start_capture <= 1'b0;
      start_train <= 1'b0;
      start_profile <= 1'b0;
      start_delay <= 1'b0;
      counter_clear <= 1'b0;
      abort <= 1'b0;
      if (do_register_write && register_index == 6'h00) begin
        start_capture <= request_data[0];
        start_train <= request_data[1];
        start_profile <= request_data[2];
        start_delay <= request_data[3];
        counter_clear <= request_data[4];
        abort <= request_data[5];
      end
    end
  end

  // write the settings
  always_ff @(posedge ck_d4) begin
    if (!family_reset_n) begin
      profile_number <= '0;
      drift_setting <= '0;
      delay_setting <= '0;
      ref_phase <= '0;
    end else if (do_register_write) begin
      case (register_index)
        6'h02: profile_number <= request_data[3:0];
        6'h03: drift_setting <= request_data[23:0];
        6'h04: delay_setting[31:0] <= request_data;
        6'h05: delay_setting[33:32] <= request_data[1:0];
        6'h06: ref_phase <= request_data[9:0];
        default: begin
        end
      endcase
    end
  end

  // collect sticky status, cleared by writing ones
  assign sticky_set = {corrected, clamped, singular, drift_refused,
                       delay_done, profile_done, train_done, capture_done};

  always_comb begin
    sticky_clear = '0;
    if (do_register_write && register_index == 6'h01) begin
      sticky_clear = {request_data[19:16], request_data[11:8]};
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!family_reset_n) begin
      status_sticky <= '0;
    end else begin
      status_sticky <= (status_sticky & ~sticky_clear) | sticky_set;
    end
  end

  request_low_when_opened: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1)
    $fell(handshake_reset) |-> !request_sync);

  never_an_owned_memory: assert property (@(posedge ck_d4) disable iff (checks_on !== 1'b1 || family_reset_n !== 1'b1)
    !(bus_capture_select != 4'd0 && capture_busy)
    && !(bus_reference_select != 4'd0 && train_busy)
    && !(bus_profile_select && profile_busy));

endmodule
