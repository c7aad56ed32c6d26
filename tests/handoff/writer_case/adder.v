// Full adder into a register
module adder (clk, a, b, c, sum, carry);
  input clk, a, b, c;
  output sum, carry;
  wire a_in, b_in, c_in, carry_n, sum_n, sum_d, carry_d;

  BUFx2_ASAP7_75t_R u_buf_a (.A(a), .Y(a_in));
  BUFx2_ASAP7_75t_R u_buf_b (.A(b), .Y(b_in));
  BUFx2_ASAP7_75t_R u_buf_c (.A(c), .Y(c_in));
  FAx1_ASAP7_75t_R u_adder (.A(a_in), .B(b_in), .CI(c_in), .CON(carry_n), .SN(sum_n));
  INVx1_ASAP7_75t_R u_inv_sum (.A(sum_n), .Y(sum_d));
  INVx1_ASAP7_75t_R u_inv_carry (.A(carry_n), .Y(carry_d));
  DFFHQNx1_ASAP7_75t_R u_sum (.CLK(clk), .D(sum_d), .QN(sum));
  DFFHQNx1_ASAP7_75t_R u_carry (.CLK(clk), .D(carry_d), .QN(carry));
endmodule
