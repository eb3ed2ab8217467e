// Clock divider

module clock_divider (
  input  logic clk_in,
  input  logic scan_mode,
  input  logic next_level,
  output logic clk_out
);

  logic level;
  logic divided;

  // The divider register has no reset, because next_level is already known
  // while the domain it clocks is held in reset. It is written with a blocking
  // assignment so that in simulation the divided edge comes in the same time
  // step as the clk_in edge, before any register on clk_in has changed. With a
  // nonblocking assignment registers on the divided clock would see the new
  // values of clk_in registers, one cycle away from the hardware.
  always_ff @(posedge clk_in) begin
    level = next_level;
  end

  // The generated clock is defined on this buffer's output and not on the
  // register, whose own output crashes the tree builder as a clock source.
  BUFx4f_ASAP7_75t_R u_buffer (
    .A(level),
    .Y(divided)
  );

  // bypass the divider in scan shift
  clock_mux u_mux (
    .clk_0  (divided),
    .clk_1  (clk_in),
    .select (scan_mode),
    .clk_out(clk_out)
  );

endmodule
