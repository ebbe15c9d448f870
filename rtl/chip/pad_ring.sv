module pad_ring (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         host_rst_n,
  input  wire         test_mode,
  input  wire         scan_en,
  input  wire  [3:0]  scan_in,
  output wire  [3:0]  scan_out,
  input  wire         host_in_clk,
  input  wire  [15:0] host_in_data,
  input  wire         host_in_valid,
  input  wire         host_in_credit,
  output wire         host_out_clk,
  output wire  [15:0] host_out_data,
  output wire         host_out_valid,
  output wire         host_out_credit,

  output logic        core_clk,
  output logic        core_rst_n,
  output logic        core_host_rst_n,
  output logic        core_test_mode,
  output logic        core_scan_en,
  output logic [3:0]  core_scan_in,
  input  logic [3:0]  core_scan_out,
  output logic        core_host_in_clk,
  output logic [15:0] core_host_in_data,
  output logic        core_host_in_valid,
  output logic        core_host_in_credit,
  input  logic        core_host_out_clk,
  input  logic [15:0] core_host_out_data,
  input  logic        core_host_out_valid,
  input  logic        core_host_out_credit
);

  // south: clock, resets and test
  pad_input u_clk (
    .pad(clk),
    .core(core_clk)
  );

  pad_input u_rst_n (
    .pad(rst_n),
    .core(core_rst_n)
  );

  pad_input u_host_rst_n (
    .pad(host_rst_n),
    .core(core_host_rst_n)
  );

  pad_input u_test_mode (
    .pad(test_mode),
    .core(core_test_mode)
  );

  pad_input u_scan_en (
    .pad(scan_en),
    .core(core_scan_en)
  );

  for (genvar i = 0; i < 4; i++) begin : g_scan
    pad_input u_scan_in (
      .pad(scan_in[i]),
      .core(core_scan_in[i])
    );

    pad_output #(
      .DRIVE_MA(16)
    ) u_scan_out (
      .core(core_scan_out[i]),
      .pad(scan_out[i])
    );
  end

  // west: host input
  pad_input u_host_in_clk (
    .pad(host_in_clk),
    .core(core_host_in_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_host_in_data
    pad_input u_pad (
      .pad(host_in_data[i]),
      .core(core_host_in_data[i])
    );
  end

  pad_input u_host_in_valid (
    .pad(host_in_valid),
    .core(core_host_in_valid)
  );

  pad_input u_host_in_credit (
    .pad(host_in_credit),
    .core(core_host_in_credit)
  );

  // east: host output, 10 pF board loads
  pad_output #(
    .DRIVE_MA(30)
  ) u_host_out_clk (
    .core(core_host_out_clk),
    .pad(host_out_clk)
  );

  for (genvar i = 0; i < 16; i++) begin : g_host_out_data
    pad_output #(
      .DRIVE_MA(30)
    ) u_pad (
      .core(core_host_out_data[i]),
      .pad(host_out_data[i])
    );
  end

  pad_output #(
    .DRIVE_MA(30)
  ) u_host_out_valid (
    .core(core_host_out_valid),
    .pad(host_out_valid)
  );

  pad_output #(
    .DRIVE_MA(30)
  ) u_host_out_credit (
    .core(core_host_out_credit),
    .pad(host_out_credit)
  );

  // supplies on every side, two I/O pairs on the east for the output drivers
  for (genvar i = 0; i < 2; i++) begin : g_core_supply
    (* keep *) pad_core_supply #(.GROUND(1'b0)) u_vdd_north ();
    (* keep *) pad_core_supply #(.GROUND(1'b1)) u_vss_north ();
    (* keep *) pad_core_supply #(.GROUND(1'b0)) u_vdd_south ();
    (* keep *) pad_core_supply #(.GROUND(1'b1)) u_vss_south ();
    (* keep *) pad_core_supply #(.GROUND(1'b0)) u_vdd_west ();
    (* keep *) pad_core_supply #(.GROUND(1'b1)) u_vss_west ();
    (* keep *) pad_core_supply #(.GROUND(1'b0)) u_vdd_east ();
    (* keep *) pad_core_supply #(.GROUND(1'b1)) u_vss_east ();
    (* keep *) pad_io_supply #(.GROUND(1'b0)) u_iovdd_east ();
    (* keep *) pad_io_supply #(.GROUND(1'b1)) u_iovss_east ();
  end

  (* keep *) pad_io_supply #(.GROUND(1'b0)) u_iovdd_north ();
  (* keep *) pad_io_supply #(.GROUND(1'b1)) u_iovss_north ();
  (* keep *) pad_io_supply #(.GROUND(1'b0)) u_iovdd_south ();
  (* keep *) pad_io_supply #(.GROUND(1'b1)) u_iovss_south ();
  (* keep *) pad_io_supply #(.GROUND(1'b0)) u_iovdd_west ();
  (* keep *) pad_io_supply #(.GROUND(1'b1)) u_iovss_west ();

endmodule
