// the clock gate as its latch and gate
module sg13g2_slgcp_1 (output GCLK, input CLK, input GATE, input SCE);
  reg open;
  always @* if (!CLK) open = GATE | SCE;
  assign GCLK = CLK & open;
endmodule

module sg13g2_mux2_1 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

module sg13g2_mux2_2 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule

// the list SRAM with free read data: what it holds is left open
module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input A_CLK, input A_MEN, input A_WEN, input A_REN, input [7:0] A_ADDR, input [63:0] A_DIN,
  input A_DLY, output [63:0] A_DOUT, input [63:0] A_BM, input A_BIST_CLK, input A_BIST_EN,
  input A_BIST_MEN, input A_BIST_WEN, input A_BIST_REN, input [7:0] A_BIST_ADDR,
  input [63:0] A_BIST_DIN, input [63:0] A_BIST_BM
);
  (* anyseq *) wire [63:0] data;
  assign A_DOUT = data;
endmodule
