// Capture control

module capture_control (
  input  logic               ck_adc,
  input  logic               checks_on,
  input  logic               ck_d4,
  input  logic               reset_n,
  input  logic               test_enable,
  input  logic               start,
  input  logic               abort,
  input  logic               too_fast,
  input  logic               window_take,
  input  logic               crossing_load,
  input  logic [15:0]        window_m0,
  input  logic [47:0]        frame_data,
  input  logic [63:0]        out_data,
  output logic               capture_write,
  output logic [7:0]         capture_address,
  output logic [4*128-1:0]   capture_write_data,
  output logic               busy,
  output logic               waiting,
  output logic               done,
  output logic               refused,
  output logic [15:0]        capture_m0
);

  // The window's first frame is in the output register 11 edges after the
  // lanes take the first reference word, so the writes are registered at
  // steps 8 to 263 after the window is taken.
  localparam logic [8:0] FIRST_WRITE = 9'd7;
  localparam logic [8:0] LAST_WRITE = 9'd262;
  localparam logic [8:0] DONE_STEP = 9'd264;

  logic [8:0]  step;
  logic        slot_clock;
  logic        word_clock;

  // wait for a window, then write 256 words
  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      busy <= 1'b0;
      waiting <= 1'b0;
      step <= '0;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      done <= 1'b0;
      refused <= 1'b0;
      if (start && too_fast) begin
        done <= 1'b1;
        refused <= 1'b1;
      end else if (start) begin
        busy <= 1'b1;
        waiting <= 1'b1;
      end else if (waiting && window_take) begin
        waiting <= 1'b0;
        step <= 9'd1;
      end else if (step == DONE_STEP) begin
        busy <= 1'b0;
        done <= 1'b1;
        step <= '0;
      end else if (step != 9'd0) begin
        step <= step + 9'd1;
      end
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      capture_m0 <= '0;
    end else if (waiting && window_take) begin
      capture_m0 <= window_m0;
    end
  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      capture_write <= 1'b0;
    end else begin
      capture_write <= step >= FIRST_WRITE && step <= LAST_WRITE;
    end
  end

  always_ff @(posedge ck_d4) begin
    if (start) begin
      capture_address <= '0;
    end else if (capture_write) begin
      capture_address <= capture_address + 8'd1;
    end
  end

  // Shift three cycles of port data per lane, oldest in entry 1. At the edge
  // that ends count 0 the four newest cycles go into a word register, which no
  // divided edge meets changing; the memory takes it at the next edge, on ck_d4.
  clock_gate u_slot_gate (
    .clk        (ck_adc),
    .enable     (busy),
    .test_enable(test_enable),
    .gated_clk  (slot_clock)
  );

  clock_gate u_word_gate (
    .clk        (ck_adc),
    .enable     (busy && crossing_load),
    .test_enable(test_enable),
    .gated_clk  (word_clock)
  );

  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [27:0] slot [1:3];
    logic [27:0] word [4];
    logic [27:0] port_data;

    assign port_data = {out_data[16*l +: 16], frame_data[12*l +: 12]};

    always_ff @(posedge slot_clock) begin
      slot[1] <= slot[2];
      slot[2] <= slot[3];
      slot[3] <= port_data;
    end

    always_ff @(posedge word_clock) begin
      word[0] <= slot[1];
      word[1] <= slot[2];
      word[2] <= slot[3];
      word[3] <= port_data;
    end

    // the words are written only on word_clock
    words_change_only_at_crossing_load: assert property (@(posedge word_clock) disable iff (checks_on !== 1'b1 || reset_n !== 1'b1 || test_enable)
      crossing_load);

    for (genvar j = 0; j < 4; j++) begin : g_entry
      assign capture_write_data[128*l + 32*j +: 32] = {word[j][27:12], {4{word[j][11]}}, word[j][11:0]};
    end

  end

endmodule
