module pad_io_supply #(
  parameter bit GROUND = 1'b0
) ();

  if (GROUND) begin : g_iovss
    (* keep *)
    sg13g2_IOPadIOVss u_cell ();
  end else begin : g_iovdd
    (* keep *)
    sg13g2_IOPadIOVdd u_cell ();
  end

endmodule
