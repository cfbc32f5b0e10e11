// Hand-off check case

module handoff_case (clk, in_data, out_data);
  input clk;
  input [1:0] in_data;
  output out_data;
  wire first_n;
  wire second_n;
  wire sum;

  DFFHQNx1_ASAP7_75t_R first_reg (.CLK(clk), .D(in_data[0]), .QN(first_n));
  DFFHQNx1_ASAP7_75t_R second_reg (.CLK(clk), .D(in_data[1]), .QN(second_n));
  XOR2xp5_ASAP7_75t_R sum_gate (.A(first_n), .B(second_n), .Y(sum));
  DFFHQNx1_ASAP7_75t_R out_reg (.CLK(clk), .D(sum), .QN(out_data));
endmodule
