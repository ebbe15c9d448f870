module spares_gating_bad (clk, rst_n, enable, scan_en, d, q);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input [1:0] d;
  output [1:0] q;
  wire gated;
  wire low;
  wire spare_low;

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated)
  );
  sg13g2_tielo u_tie (.L_LO(low));
  sg13g2_tielo spare_g0_tie1 (.L_LO(spare_low));

  sg13g2_dfrbpq_1 q0 (.CLK(gated), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 q1 (.CLK(low), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_sdfrbpq_1 spare_g0_flop_1 (.CLK(spare_low), .D(spare_low), .SCD(spare_low), .SCE(spare_low),
    .RESET_B(spare_low), .Q());
endmodule
