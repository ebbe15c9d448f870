module clock_root (
  input  logic clk,
  input  logic host_in_clk,
  input  logic rst_n,
  input  logic host_rst_n,
  input  logic test_mode,
  input  logic scan_en,
  input  logic run_active,
  input  logic trunk_request,
  output logic clk_run,
  output logic host_clk,
  output logic rst_core_n,
  output logic rst_host_n,
  output logic link_open,
  output logic host_link_open
);

  // edges that the trunk runs past the release in u_core_reset (Specification, Resets)
  localparam int RESET_TAIL = 8;

  logic                  host_reset_in_n;
  logic                  link_release;
  logic                  link_synced;
  logic [1:0]            run_tail;
  logic [RESET_TAIL-1:0] reset_tail;
  logic                  reset_tail_n;
  logic                  run_enable;

  // host clock, replaced by clk for scan shift
  clock_mux u_host_clock_mux (
    .clk0(host_in_clk),
    .clk1(clk),
    .select(test_mode),
    .clk_out(host_clk)
  );

  // reset synchronizers
  reset_sync u_core_reset (
    .clk(clk),
    .rst_in_n(rst_n),
    .test_mode(test_mode),
    .rst_out_n(rst_core_n)
  );

  assign host_reset_in_n = host_rst_n && rst_n;

  reset_sync u_host_reset (
    .clk(host_clk),
    .rst_in_n(host_reset_in_n),
    .test_mode(test_mode),
    .rst_out_n(rst_host_n)
  );

  // link reset, core side
  // host_rst_n never clears a core flop directly. Its assertion is held in
  // this flop and reaches the core side as a synchronous clear, between writes.
  always_ff @(posedge clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      link_release <= 1'b0;
    end else begin
      link_release <= 1'b1;
    end
  end

  sync_2ff u_link_sync (
    .clk(clk),
    .rst_n(rst_core_n),
    .async_in(link_release),
    .sync_out(link_synced)
  );

  // After a core reset the link opens only once the trunk's reset tail has
  // ended, by which time every reset_sync copy has released, so no unit acts
  // on another that is still in reset.
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      link_open <= 1'b0;
    end else begin
      link_open <= link_synced && reset_tail_n;
    end
  end

  // link reset, host side
  sync_2ff u_host_link_sync (
    .clk(host_clk),
    .rst_n(rst_host_n),
    .async_in(link_open),
    .sync_out(host_link_open)
  );

  // root gate of the trunk, held two edges past a run so the banks drain
  always_ff @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      run_tail <= '0;
    end else begin
      run_tail <= {run_tail[0], run_active};
    end
  end

  // The trunk also runs through a core reset, so that every flop behind it
  // takes its reset value in a simulation that starts from zeros or random
  // values. It runs RESET_TAIL edges past the release here, so that each
  // reset_sync copy on the trunk gets the edges it needs for its own release
  // for any arrival of rst_n that the constraints admit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_tail <= '0;
    end else begin
      reset_tail <= {reset_tail[RESET_TAIL-2:0], rst_core_n};
    end
  end

  assign reset_tail_n = reset_tail[RESET_TAIL-1];

  assign run_enable = run_active || (run_tail != '0) || trunk_request || !reset_tail_n;

  clock_gate u_gate_run (
    .clk(clk),
    .enable(run_enable),
    .test_enable(scan_en),
    .gated_clk(clk_run)
  );

endmodule
