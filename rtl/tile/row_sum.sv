module row_sum #(
  parameter int LANES = 16
) (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               gather_valid,
  input  logic               gather_header,
  input  logic [LANES-1:0]   gather_state,
  input  logic [7*LANES-1:0] gather_weight,
  input  logic [4:0]         gather_bias_high,
  input  logic               term_valid,
  output logic [15:0]        sum_value
);

  localparam int PAIRS = LANES / 2;

  logic [7:0]  term [LANES];
  logic [11:0] bias;
  logic [12:0] lead_term;
  logic [12:0] lead_pair;
  logic [8:0]  pair_sum [PAIRS-1];
  logic [15:0] row_total;
  logic        term_clk;
  logic        sum_clk;

  // signed terms
  for (genvar lane = 0; lane < LANES; lane++) begin : g_term
    logic [7:0] weight;

    assign weight = {gather_weight[7*lane+6], gather_weight[7*lane +: 7]};
    assign term[lane] = gather_state[lane] ? weight : 8'd0 - weight;
  end

  // header bias in lane 0
  assign bias = {gather_bias_high, gather_weight[6:0]};
  assign lead_term = gather_header ? {bias[11], bias} : {{5{term[0][7]}}, term[0]};

  // first adder level
  clock_gate u_term_gate (
    .clk(clk),
    .enable(gather_valid),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    lead_pair <= lead_term + {{5{term[1][7]}}, term[1]};
    for (int pair = 1; pair < PAIRS; pair++) begin
      pair_sum[pair-1] <= {term[2*pair][7], term[2*pair]} + {term[2*pair+1][7], term[2*pair+1]};
    end
  end

  // rest of the tree
  always_comb begin
    row_total = {{3{lead_pair[12]}}, lead_pair};
    for (int pair = 0; pair < PAIRS-1; pair++) begin
      row_total = row_total + {{7{pair_sum[pair][8]}}, pair_sum[pair]};
    end
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(term_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_value <= row_total;
  end

endmodule
