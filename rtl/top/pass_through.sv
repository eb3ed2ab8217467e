// Pass-through

module pass_through (
  input  logic         ck_pt,
  input  logic [255:0] pt_in,
  output logic [255:0] pt_out
);

  logic [255:0] stage_south;

  // register twice without a reset, since the bus carries data only
  always_ff @(posedge ck_pt) begin
    stage_south <= pt_in;
    pt_out <= stage_south;
  end

endmodule
