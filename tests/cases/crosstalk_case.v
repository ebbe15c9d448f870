module crosstalk_case (clk, rst_n, din, noise_in, dout, noise_out);
  input clk;
  input rst_n;
  input din;
  input noise_in;
  output dout;
  output noise_out;

  wire launch_clk;
  wire capture_clk;
  wire data;
  wire data_late;
  wire noise;

  sg13g2_buf_2 launch_buf (.A(clk), .X(launch_clk));
  sg13g2_buf_2 capture_buf (.A(clk), .X(capture_clk));
  sg13g2_dfrbp_1 launch (.CLK(launch_clk), .D(din), .RESET_B(rst_n), .Q(data), .Q_N());
  sg13g2_buf_1 data_buf (.A(data), .X(data_late));
  sg13g2_dfrbp_1 capture (.CLK(capture_clk), .D(data_late), .RESET_B(rst_n), .Q(dout), .Q_N());
  sg13g2_buf_1 noise_buf (.A(noise_in), .X(noise));
  sg13g2_buf_1 noise_load (.A(noise), .X(noise_out));
endmodule
