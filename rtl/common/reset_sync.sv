module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // In test mode the pin drives the reset tree directly, so a 0 shifted
  // through the synchronizer flops cannot clear the scan chains. The
  // multiplexer is a cell of its own, so that synthesis cannot fold it into
  // the logic that reads the reset: folded, the pin reached the reset tree
  // through shared gates that case analysis on test_mode did not cut, and
  // the crossings check found rst_n on the registers' reset pins in func.
  sg13g2_mux2_1 u_bypass (
    .A0(stage2),
    .A1(rst_in_n),
    .S(test_mode),
    .X(rst_out_n)
  );

endmodule
