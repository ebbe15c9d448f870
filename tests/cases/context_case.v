module context_case (clk, rst_n, din, sel_a, sel_b, en_a, en_b, dout);
  input clk;
  input rst_n;
  input din;
  input sel_a;
  input sel_b;
  input en_a;
  input en_b;
  output dout;

  wire launch_q;
  wire path_a;
  wire path_b;
  wire joined;

  sg13g2_dfrbp_1 launch (.CLK(clk), .D(din), .RESET_B(rst_n), .Q(launch_q), .Q_N());
  sg13g2_nor2_1 gate_a (.A(launch_q), .B(sel_a), .Y(path_a));
  sg13g2_nor2_1 gate_b (.A(launch_q), .B(sel_b), .Y(path_b));
  sg13g2_a22oi_1 join (.A1(path_a), .A2(en_a), .B1(en_b), .B2(path_b), .Y(joined));
  sg13g2_dfrbp_1 capture (.CLK(clk), .D(joined), .RESET_B(rst_n), .Q(dout), .Q_N());
endmodule
