// Metal revision ties with planted faults

module griffin_ec (scratch, select, status, read_bit, spare_out);
  input scratch;
  input [1:0] select;
  input status;
  output read_bit;
  output spare_out;
  wire metal_low;
  wire metal_high;
  wire status_term;

  // the TIELO of bit 0 is read by no pin
  TIELOx1_ASAP7_75t_R \u_regs.g_metal[0].u_bit.u_low  (.L(metal_low));
  AO331x1_ASAP7_75t_R read_gate (.A1(select[0]),
    .A2(scratch),
    .A3(scratch),
    .B1(select[1]),
    .B2(scratch),
    .B3(scratch),
    .C(status_term),
    .Y(read_bit));
  AND2x2_ASAP7_75t_R status_gate (.A(status), .B(select[1]), .Y(status_term));

  // the TIEHI beside it already has a load
  TIEHIx1_ASAP7_75t_R \u_regs.g_metal[0].u_bit.u_high  (.H(metal_high));
  INVx2_ASAP7_75t_R spare_inverter (.A(metal_high), .Y(spare_out));
endmodule
