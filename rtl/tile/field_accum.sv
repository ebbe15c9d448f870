module field_accum (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        sum_valid,
  input  logic        sum_header,
  input  logic [15:0] sum_value,
  output logic [15:0] accum_value
);

  logic accum_clk;

  clock_gate u_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(accum_clk)
  );

  // load or add
  always_ff @(posedge accum_clk) begin
    if (sum_header) begin
      accum_value <= sum_value;
    end else begin
      accum_value <= accum_value + sum_value;
    end
  end

endmodule
