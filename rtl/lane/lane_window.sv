// Interpolator window select

module lane_window #(
  parameter int FARROW_TAPS = 4
) (
  input  logic                        clk,
  input  logic [1:0]                  lane_index,
  input  logic [15:0]                 own_sample,
  input  logic [47:0]                 other_samples,
  input  logic signed [3:0]           integer_part,
  input  logic [15:0]                 fraction,
  output logic [FARROW_TAPS*16-1:0]   taps,
  output logic [15:0]                 mu
);

  // Tap t reads the stream at offset CENTER - t - integer_part from the lane's own sample.
  localparam int CENTER = (FARROW_TAPS - 1) / 2;
  localparam int POSITIONS = 6;
  localparam int STREAM = 12;
  localparam int OLDEST = 8;

  logic [15:0] exchange [4];
  logic [15:0] exchange_before [4];
  logic [15:0] aligned [4];
  logic [15:0] history [3][4];
  logic [15:0] stream [STREAM];
  logic [POSITIONS-1:0] position;

  // register the exchanged samples, own sample first
  always_ff @(posedge clk) begin
    exchange[0] <= own_sample;
    for (int r = 1; r < 4; r++) begin
      exchange[r] <= other_samples[16*(r-1) +: 16];
    end
  end

  // keep one more frame for the lookahead
  always_ff @(posedge clk) begin
    exchange_before <= exchange;
  end

  // A lane past the frame boundary takes its sample from the next frame.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      if (32'(lane_index) + r < 4) begin
        aligned[r] = exchange_before[r];
      end else begin
        aligned[r] = exchange[r];
      end
    end
  end

  // shift the aligned frames into the history
  always_ff @(posedge clk) begin
    history[0] <= aligned;
    history[1] <= history[0];
    history[2] <= history[1];
  end

  // flatten the history, oldest sample first
  always_comb begin
    for (int i = 0; i < STREAM; i++) begin
      stream[i] = history[2 - i / 4][i % 4];
    end
  end

  // decode the integer part from -1 to 4
  always_comb begin
    for (int p = 0; p < POSITIONS; p++) begin
      position[p] = integer_part == 4'(p - 1);
    end
  end

  // select the window and register it with the fraction
  always_ff @(posedge clk) begin
    for (int t = 0; t < FARROW_TAPS; t++) begin
      taps[16*t +: 16] <= '0;
      for (int p = 0; p < POSITIONS; p++) begin
        if (position[p]) begin
          taps[16*t +: 16] <= stream[OLDEST + CENTER - t + 1 - p];
        end
      end
    end
    mu <= fraction;
  end

endmodule
