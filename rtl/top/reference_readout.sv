// Training reference readout

module reference_readout (
  input  logic             ck_d4,
  input  logic             reset_n,
  input  logic             test_enable,
  input  logic             start,
  input  logic [9:0]       window_start,
  input  logic [9:0]       ref_phase,
  input  logic             abort,
  output logic             reference_read,
  output logic [7:0]       reference_address,
  input  logic [4*64-1:0]  reference_read_data,
  output logic [4*64-1:0]  ref_data,
  output logic             ref_valid,
  output logic             est_window_early,
  output logic             reference_done
);

  // Step 1 sets the first address, reads run from step 1 to 257, and the
  // lanes get words at steps 4 to 259.
  localparam logic [8:0] LAST_READ = 9'd257;
  localparam logic [8:0] FIRST_WORD = 9'd3;
  localparam logic [8:0] LAST_WORD = 9'd258;
  localparam logic [8:0] FINAL_STEP = 9'd260;

  // A lane sends the terms of a word's first pair on est_valid five ck_d4
  // periods after the period in which the word is on ref_data. Four of them
  // are delayed here.
  localparam int TERM_PERIODS = 4;

  logic [8:0]  step;
  logic [9:0]  first_index;
  logic [1:0]  rotation;
  logic        word_enable;
  logic        word_clock;
  logic [4*64-1:0] previous_word;
  logic [TERM_PERIODS-1:0] window_pipe;

  assign first_index = window_start + ref_phase;

  // count the steps of a window
  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      step <= '0;
    end else if (start) begin
      step <= 9'd1;
    end else if (step != 9'd0 && step != FINAL_STEP) begin
      step <= step + 9'd1;
    end else begin
      step <= '0;
    end
  end

  // walk the reference words from the window's first index
  always_ff @(posedge ck_d4) begin
    if (start) begin
      reference_address <= first_index[9:2];
      rotation <= first_index[1:0];
    end else if (reference_read) begin
      reference_address <= reference_address + 8'd1;
    end
  end

  assign reference_read = step != 9'd0 && step <= LAST_READ;

  // clock the word registers only during a window
  assign word_enable = step >= 9'd2 && step <= LAST_WORD;

  clock_gate u_word_gate (
    .clk        (ck_d4),
    .enable     (word_enable),
    .test_enable(test_enable),
    .gated_clk  (word_clock)
  );

  // rotate two words into the next four frames
  for (genvar l = 0; l < 4; l++) begin : g_lane

    logic [127:0] pair;

    assign pair = {reference_read_data[64*l +: 64], previous_word[64*l +: 64]};

    always_ff @(posedge word_clock) begin
      previous_word[64*l +: 64] <= reference_read_data[64*l +: 64];
      ref_data[64*l +: 64] <= pair[16*rotation +: 64];
    end

  end

  always_ff @(posedge ck_d4) begin
    if (!reset_n || abort) begin
      ref_valid <= 1'b0;
      reference_done <= 1'b0;
    end else begin
      ref_valid <= step >= FIRST_WORD && step <= LAST_WORD;
      reference_done <= step == FINAL_STEP;
    end
  end

  // Delay the window to one ck_d4 period ahead of the lanes' est_valid, which
  // the top's ck_adc copy makes up. ABORT does not clear the delay, because
  // the terms already in the lanes still arrive with est_valid.
  always_ff @(posedge ck_d4) begin
    if (!reset_n) begin
      window_pipe <= '0;
    end else begin
      window_pipe <= {window_pipe[TERM_PERIODS-2:0], ref_valid};
    end
  end

  assign est_window_early = window_pipe[TERM_PERIODS-1];

endmodule
