module gather_xbar #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                gather_enable,
  input  logic [16*LANES-1:0] row_data,
  input  logic [511:0]        current,
  output logic [LANES-1:0]    gather_state,
  output logic [7*LANES-1:0]  gather_weight,
  output logic [4:0]          gather_bias_high
);

  logic gather_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(gather_enable),
    .test_enable(scan_en),
    .gated_clk(gather_clk)
  );

  // one 512:1 selection per lane
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic [8:0] neighbor;

    assign neighbor = row_data[16*lane+7 +: 9];

    always_ff @(posedge gather_clk) begin
      gather_state[lane] <= current[neighbor];
      gather_weight[7*lane +: 7] <= row_data[16*lane +: 7];
    end
  end

  // upper bias bits of a header in lane 0
  always_ff @(posedge gather_clk) begin
    gather_bias_high <= row_data[11:7];
  end

endmodule
