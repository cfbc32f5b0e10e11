// Metal revision bit

module ec_top_metal_bit #(
  parameter bit VALUE = 1'b0
) (
  output logic value
);

  logic low;
  logic high;

  // Keep both tie cells, so that a metal change can move the reader from one to the other.
  (* keep *) TIELOx1_ASAP7_75t_R u_low (.L(low));
  (* keep *) TIEHIx1_ASAP7_75t_R u_high (.H(high));

  assign value = VALUE ? high : low;

endmodule
