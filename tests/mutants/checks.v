module fact (input holds);
  always @* assert (holds);
endmodule

module given (input holds);
  always @* assume (holds);
endmodule

// a fact that only helps the induction; the broken variants' runs leave it
// out, so that they can fail on the outputs alone
module helper (input holds);
`ifndef OUTPUTS_ONLY
  always @* assert (holds);
`endif
endmodule
