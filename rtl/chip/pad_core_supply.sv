module pad_core_supply #(
  parameter bit GROUND = 1'b0
) ();

  if (GROUND) begin : g_vss
    (* keep *)
    sg13g2_IOPadVss u_cell ();
  end else begin : g_vdd
    (* keep *)
    sg13g2_IOPadVdd u_cell ();
  end

endmodule
