// Revision bit

module revision_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  (* keep *) logic high;
  (* keep *) logic low;

  // Keep both tie cells through synthesis and layout, the unused one too.
  // A metal change moves the bit to the other cell's output, so that a
  // revision can change this bit without a new cell.
  (* keep, dont_touch = "true" *)
  TIEHIx1_ASAP7_75t_R u_tie_high (
    .H(high)
  );

  (* keep, dont_touch = "true" *)
  TIELOx1_ASAP7_75t_R u_tie_low (
    .L(low)
  );

  // take the bit from its cell
  if (VALUE) begin : from_high
    assign value = high;
  end else begin : from_low
    assign value = low;
  end

endmodule
