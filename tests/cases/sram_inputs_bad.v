module sram_inputs_bad_sram (clk, enable, write, address, write_data, mask, read_data);
  input clk;
  input enable;
  input write;
  input [7:0] address;
  input [63:0] write_data;
  input [63:0] mask;
  output [63:0] read_data;

  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(enable),
    .A_WEN(write),
    .A_REN(1'b1),
    .A_ADDR(address),
    .A_DIN(write_data),
    .A_DLY(1'b1),
    .A_DOUT(read_data),
    .A_BM(mask),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN(64'd0),
    .A_BIST_BM(64'd0)
  );

endmodule

module sram_inputs_bad (clk, rst_n, scan_en, row, data, read_data);
  input clk;
  input rst_n;
  input scan_en;
  input [7:0] row;
  input [4:0] data;
  output [63:0] read_data;

  wire        high;
  wire        low;
  wire        high_inverted;
  wire        enable;
  wire        write;
  wire        select;
  wire [7:0]  address;
  wire        address_3;
  wire        address_3_buffered;
  wire [1:0]  word;
  wire        word_cleared;
  wire        word_spare;
  wire        mask_0;
  wire [63:0] write_data;
  wire [63:0] mask;

  sg13g2_tiehi u_high (.L_HI(high));
  sg13g2_tielo u_low (.L_LO(low));
  sg13g2_inv_1 u_high_inverted (.A(low), .Y(high_inverted));

  // enables may take the reset
  sg13g2_dfrbpq_1 u_enable_reg (.CLK(clk), .D(data[0]), .RESET_B(rst_n), .Q(enable));
  sg13g2_dfrbpq_1 u_write_reg (.CLK(clk), .D(data[1]), .RESET_B(rst_n), .Q(write));

  // address, bit 3 cleared by rst_n behind a buffer
  sg13g2_dfrbpq_1 u_address_0_reg (.CLK(clk), .D(row[0]), .RESET_B(high), .Q(address[0]));
  sg13g2_dfrbpq_1 u_address_1_reg (.CLK(clk), .D(row[1]), .RESET_B(high), .Q(address[1]));
  sg13g2_dfrbpq_1 u_address_2_reg (.CLK(clk), .D(row[2]), .RESET_B(1'b1), .Q(address[2]));
  sg13g2_dfrbpq_1 u_address_3_reg (.CLK(clk), .D(row[3]), .RESET_B(rst_n), .Q(address_3));
  sg13g2_buf_1 u_address_3_buffer (.A(address_3), .X(address_3_buffered));
  assign address[3] = address_3_buffered;
  sg13g2_dfrbpq_1 u_address_4_reg (.CLK(clk), .D(row[4]), .RESET_B(high), .Q(address[4]));
  sg13g2_dfrbpq_1 u_address_5_reg (.CLK(clk), .D(row[5]), .RESET_B(high), .Q(address[5]));
  sg13g2_dfrbpq_1 u_address_6_reg (.CLK(clk), .D(row[6]), .RESET_B(high), .Q(address[6]));
  sg13g2_dfrbpq_1 u_address_7_reg (.CLK(clk), .D(row[7]), .RESET_B(high), .Q(address[7]));

  // write data: bit 0 takes a cleared flop through a mux, bit 4 the port
  sg13g2_dfrbpq_1 u_select_reg (.CLK(clk), .D(data[2]), .RESET_B(high), .Q(select));
  sg13g2_dfrbpq_1 u_word_0_reg (.CLK(clk), .D(data[0]), .RESET_B(high), .Q(word[0]));
  sg13g2_dfrbpq_1 u_word_cleared_reg (.CLK(clk), .D(data[1]), .RESET_B(rst_n), .Q(word_cleared));
  sg13g2_mux2_1 u_word_0_mux (.A0(word[0]), .A1(word_cleared), .S(select), .X(write_data[0]));
  // Bits 1 and 3 stay clean: the cleared flop behind bit 1 sits on the mux
  // input that a tied select never picks, and bit 3's reset is a tie-low inverted.
  sg13g2_dfrbpq_1 u_word_1_reg (.CLK(clk), .D(data[1]), .RESET_B(high), .Q(word[1]));
  sg13g2_dfrbpq_1 u_word_spare_reg (.CLK(clk), .D(data[3]), .RESET_B(rst_n), .Q(word_spare));
  sg13g2_mux2_1 u_word_1_mux (.A0(word[1]), .A1(word_spare), .S(low), .X(write_data[1]));
  sg13g2_dfrbpq_1 u_word_2_reg (.CLK(clk), .D(data[2]), .RESET_B(high), .Q(write_data[2]));
  sg13g2_sdfrbp_1 u_word_3_reg (.CLK(clk), .D(data[3]), .SCD(word[0]), .SCE(scan_en),
    .RESET_B(high_inverted), .Q(write_data[3]), .Q_N());
  assign write_data[4] = data[4];
  assign write_data[63:5] = 59'd0;

  // bit mask, bit 0 set by rst_n
  sg13g2_sdfbbp_1 u_mask_0_reg (.CLK(clk), .D(data[4]), .SCD(word[1]), .SCE(scan_en),
    .RESET_B(high), .SET_B(rst_n), .Q(mask_0), .Q_N());
  assign mask = {63'h7fff_ffff_ffff_ffff, mask_0};

  sram_inputs_bad_sram u_sram (
    .clk(clk),
    .enable(enable),
    .write(write),
    .address(address),
    .write_data(write_data),
    .mask(mask),
    .read_data(read_data)
  );

endmodule
