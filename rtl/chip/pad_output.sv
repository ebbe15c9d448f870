module pad_output #(
  parameter int DRIVE_MA = 30
) (
  input  logic core,
  output wire  pad
);

  if (DRIVE_MA == 30) begin : g_strong
    sg13g2_IOPadOut30mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end else begin : g_normal
    sg13g2_IOPadOut16mA u_cell (
      .pad(pad),
      .c2p(core)
    );
  end

endmodule
