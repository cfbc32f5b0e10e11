// Scan chains with planted faults

module ec_lane (clk_core, rst_n, scan_en, scan_in, scan_out);
  input clk_core;
  input rst_n;
  input scan_en;
  input [3:0] scan_in;
  output [3:0] scan_out;
  wire a0, a1, a2, b0, b1, b1n, b2, c0, c1, c2, d0, d1, d2, d3, m0_clk, m1_clk;

  // chain 0 is sound
  SDFHx1_ASAP7_75t_R a_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(a0));
  SDFHx1_ASAP7_75t_R a_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(a0), .QN(a1));
  SDFHx1_ASAP7_75t_R a_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(a1), .QN(a2));
  BUFx2_ASAP7_75t_R a_out (.A(a2), .Y(scan_out[0]));

  // chain 1 has an inverter between two flops
  SDFHx1_ASAP7_75t_R b_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(b0));
  SDFHx1_ASAP7_75t_R b_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(b0), .QN(b1));
  INVx1_ASAP7_75t_R b_inv (.A(b1), .Y(b1n));
  SDFHx1_ASAP7_75t_R b_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(b1n), .QN(b2));
  BUFx2_ASAP7_75t_R b_out (.A(b2), .Y(scan_out[1]));

  // chain 2 skips its middle flop
  SDFHx1_ASAP7_75t_R c_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[2]), .QN(c0));
  SDFHx1_ASAP7_75t_R c_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(c0), .QN(c1));
  SDFHx1_ASAP7_75t_R c_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(c0), .QN(c2));
  BUFx2_ASAP7_75t_R c_out (.A(c2), .Y(scan_out[2]));

  // chain 3 is sound
  SDFHx1_ASAP7_75t_R d_0 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(scan_in[3]), .QN(d0));
  SDFHx1_ASAP7_75t_R d_1 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(d0), .QN(d1));
  SDFHx1_ASAP7_75t_R d_2 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(d1), .QN(d2));
  SDFHx1_ASAP7_75t_R d_3 (.CLK(clk_core), .D(1'b0), .SE(scan_en), .SI(d2), .QN(d3));
  BUFx2_ASAP7_75t_R d_out (.A(d3), .Y(scan_out[3]));

  // macro 0's clock gate passes every edge in shift
  ICGx4_ASAP7_75t_R m_0_gate (.CLK(clk_core), .ENA(1'b0), .SE(scan_en), .GCLK(m0_clk));
  fakeram_32x46 m_0 (.rd_out(), .addr_in(5'b0), .we_in(1'b0), .wd_in(46'b0), .clk(m0_clk), .ce_in(1'b0));

  // macro 1's clock gate has lost its test enable
  ICGx4_ASAP7_75t_R m_1_gate (.CLK(clk_core), .ENA(1'b0), .SE(1'b0), .GCLK(m1_clk));
  fakeram_32x46 m_1 (.rd_out(), .addr_in(5'b0), .we_in(1'b0), .wd_in(46'b0), .clk(m1_clk), .ce_in(1'b0));
endmodule
