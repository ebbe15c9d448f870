module gating_bad (clk, rst_n, enable, scan_en, d, q);
  input clk;
  input rst_n;
  input enable;
  input scan_en;
  input [5:0] d;
  output [5:0] q;
  wire gated;
  wire gated_buffered;
  wire clk_buffered;

  sg13g2_slgcp_1 u_gate (
    .CLK(clk),
    .GATE(enable),
    .SCE(scan_en),
    .GCLK(gated)
  );
  sg13g2_buf_4 u_gated_buffer (
    .A(gated),
    .X(gated_buffered)
  );
  sg13g2_buf_8 u_clock_buffer (
    .A(clk),
    .X(clk_buffered)
  );

  sg13g2_dfrbpq_1 q0 (.CLK(gated), .D(d[0]), .RESET_B(rst_n), .Q(q[0]));
  sg13g2_dfrbpq_1 q1 (.CLK(gated_buffered), .D(d[1]), .RESET_B(rst_n), .Q(q[1]));
  sg13g2_dfrbpq_1 q2 (.CLK(clk_buffered), .D(d[2]), .RESET_B(rst_n), .Q(q[2]));
  sg13g2_dfrbpq_1 q3 (.CLK(clk_buffered), .D(d[3]), .RESET_B(rst_n), .Q(q[3]));
  sg13g2_dfrbpq_1 q4 (.CLK(clk), .D(d[4]), .RESET_B(rst_n), .Q(q[4]));
  sg13g2_dfrbpq_1 q5 (.CLK(clk), .D(d[5]), .RESET_B(rst_n), .Q(q[5]));
endmodule
