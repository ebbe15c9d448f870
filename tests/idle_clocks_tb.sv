`timescale 1ns/1ps

module idle_clocks_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam int LINK_CREDITS = 16;
  localparam int OUT_CREDIT_LIMIT = 63;
  localparam int IDLE_HOST_CYCLES = 200;
  localparam int WAIT_LIMIT = 5000;
  localparam int REPORT_LIMIT = 10;
  // the trunk runs eight edges past the core reset release (Specification, Resets)
  localparam int RELEASE_EDGES = 8;
  localparam real WATCHDOG_NS = 200000.0;

  logic        clk;
  logic        rst_n;
  logic        host_rst_n;
  logic        host_in_clk;
  logic [15:0] host_in_data;
  logic        host_in_valid;
  logic        host_in_credit;
  wire  [3:0]  scan_out;
  wire         host_out_clk;
  wire  [15:0] host_out_data;
  wire         host_out_valid;
  wire         host_out_credit;

  sca_chip dut (
    .clk(clk),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(4'h0),
    .scan_out(scan_out),
    .host_in_clk(host_in_clk),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_credit(host_in_credit),
    .host_out_clk(host_out_clk),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_credit(host_out_credit)
  );

  // probes of the root gate, the bank resets and the SRAM clocks
  wire trunk_clk = dut.u_clock_root.clk_run;
  wire trunk_release_n = dut.u_clock_root.rst_core_n;
  wire [3:0] bank_reset_n = {dut.u_bank3.rst_n, dut.u_bank2.rst_n, dut.u_bank1.rst_n, dut.u_bank0.rst_n};
  wire [15:0] sram_clk;
  wire [15:0] sram_enable;

  for (genvar b = 0; b < 4; b++) begin : g_probe
    assign sram_clk[b] = dut.u_bank0.g_bank[b].u_sram.clk;
    assign sram_clk[4 + b] = dut.u_bank1.g_bank[b].u_sram.clk;
    assign sram_clk[8 + b] = dut.u_bank2.g_bank[b].u_sram.clk;
    assign sram_clk[12 + b] = dut.u_bank3.g_bank[b].u_sram.clk;
    assign sram_enable[b] = dut.u_bank0.g_bank[b].u_sram.enable;
    assign sram_enable[4 + b] = dut.u_bank1.g_bank[b].u_sram.enable;
    assign sram_enable[8 + b] = dut.u_bank2.g_bank[b].u_sram.enable;
    assign sram_enable[12 + b] = dut.u_bank3.g_bank[b].u_sram.enable;
  end

  // windows, set by the sequence below
  bit idle;
  bit released;
  bit running;
  int release_count;

  int violations;
  int trunk_release_edges [2];
  int trunk_idle_edges;
  int trunk_run_edges;
  int sram_reset_edges [16];
  int sram_idle_edges [16];
  int sram_run_edges [16];

  function automatic string sram_name(input int i);
    return $sformatf("u_bank%0d.g_bank[%0d]", i / 4, i % 4);
  endfunction

  task automatic violation(input string text);
    violations++;
    if (violations <= REPORT_LIMIT)
      $display("IDLE_CLOCKS VIOLATION at %0.1f ns: %s", $realtime, text);
  endtask

  // edge counts
  always @(posedge trunk_clk) begin
    if (released) begin
      trunk_release_edges[release_count - 1]++;
      if (trunk_release_edges[release_count - 1] > RELEASE_EDGES)
        violation($sformatf("root gate run, edge %0d after the core reset release with no access",
                            trunk_release_edges[release_count - 1]));
    end
    if (idle) begin
      trunk_idle_edges++;
      violation($sformatf("root gate run, edge in idle (clk_run %b)", trunk_clk));
    end
    if (running)
      trunk_run_edges++;
  end

  for (genvar i = 0; i < 16; i++) begin : g_count
    always @(posedge sram_clk[i]) begin
      if (bank_reset_n[i / 4] !== 1'b1) begin
        sram_reset_edges[i]++;
        violation($sformatf("%s SRAM clock %b in reset, A_MEN %b", sram_name(i), sram_clk[i], sram_enable[i]));
      end
      if (idle) begin
        sram_idle_edges[i]++;
        violation($sformatf("%s SRAM clock %b in idle, A_MEN %b", sram_name(i), sram_clk[i], sram_enable[i]));
      end
      if (running)
        sram_run_edges[i]++;
    end
  end

  always @(posedge trunk_release_n) begin
    release_count++;
    released = 1'b1;
  end

  // clocks, the host's off phase as in the chip bench
  initial begin
    clk = 1'b0;
    forever #(CORE_PERIOD / 2.0) clk = ~clk;
  end

  initial begin
    host_in_clk = 1'b0;
    #1.3;
    forever #5.0 host_in_clk = ~host_in_clk;
  end

  // host side of the link
  logic [15:0] tx_queue [$];
  logic [15:0] rx_queue [$];
  int in_credits;
  int out_outstanding;
  bit seen_credit;
  bit link_up;

  always @(negedge host_in_clk) begin
    host_in_valid = 1'b0;
    host_in_credit = 1'b0;
    if (link_up && rst_n && host_rst_n) begin
      if (host_out_valid === 1'b1) begin
        rx_queue.push_back(host_out_data);
        out_outstanding--;
      end
      if (host_out_credit === 1'b1) begin
        in_credits++;
        seen_credit = 1'b1;
      end
      if (tx_queue.size() > 0 && in_credits > 0) begin
        host_in_data = tx_queue.pop_front();
        host_in_valid = 1'b1;
        in_credits--;
      end
      if (seen_credit && out_outstanding < OUT_CREDIT_LIMIT) begin
        host_in_credit = 1'b1;
        out_outstanding++;
      end
    end
  end

  task automatic host_cycles(input int count);
    repeat (count) @(negedge host_in_clk);
    #1;
  endtask

  task automatic fail_now(input string text);
    $display("IDLE_CLOCKS ERROR: %s", text);
    $fatal(1, "%s", text);
  endtask

  task automatic wait_credits();
    for (int i = 0; i < WAIT_LIMIT && in_credits < LINK_CREDITS; i++)
      host_cycles(1);
    if (in_credits != LINK_CREDITS)
      fail_now($sformatf("the link returned %0d credits, not %0d", in_credits, LINK_CREDITS));
  endtask

  task automatic wait_sent();
    for (int i = 0; i < WAIT_LIMIT && tx_queue.size() > 0; i++)
      host_cycles(1);
    if (tx_queue.size() > 0)
      fail_now($sformatf("%0d words never left the host", tx_queue.size()));
  endtask

  task automatic register_write(input logic [7:0] address, input logic [15:0] value);
    tx_queue.push_back({8'h10, address});
    tx_queue.push_back(value);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] value);
    rx_queue.delete();
    tx_queue.push_back({8'h20, address});
    for (int i = 0; i < WAIT_LIMIT && rx_queue.size() < 2; i++)
      host_cycles(1);
    if (rx_queue.size() < 2)
      fail_now($sformatf("no answer to the read of register %02h", address));
    if (rx_queue[0] !== 16'h2001)
      fail_now($sformatf("register read answered with %04h", rx_queue[0]));
    value = rx_queue[1];
  endtask

  // a list of zero weights, a header of bias 0 in row 0 of every tile
  task automatic write_lists();
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 4; b++) begin
        tx_queue.push_back({8'h30, 3'b000, 2'(t), 3'(b)});
        repeat (5) tx_queue.push_back(16'h0000);
      end
    end
    wait_sent();
  endtask

  task automatic wait_done();
    logic [15:0] status;
    status = 16'h0001;
    for (int i = 0; i < 100 && !(status[4] && !status[0]); i++)
      register_read(8'h00, status);
    if (!(status[4] && !status[0]))
      fail_now($sformatf("the run never ended, status %04h", status));
  endtask

  task automatic idle_window();
    logic [15:0] value;
    idle = 1'b1;
    register_write(8'h03, 16'h0000);
    register_read(8'h00, value);
    register_read(8'h01, value);
    host_cycles(IDLE_HOST_CYCLES);
    idle = 1'b0;
  endtask

  task automatic reset_release();
    #150;
    rst_n = 1'b1;
    $asserton(0, dut);
    link_up = 1'b1;
    wait_credits();
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail_now($sformatf("no end after %0.0f ns", WATCHDOG_NS));
  end

  // power-up with both pins low and the design's assertions off
  initial begin
    logic [15:0] value;
    host_in_data = 16'h0000;
    host_in_valid = 1'b0;
    host_in_credit = 1'b0;

    $assertoff(0, dut);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #250;
    host_rst_n = 1'b1;
    #13;
    rst_n = 1'b1;
    $asserton(0, dut);
    link_up = 1'b1;
    wait_credits();

    // idle after power-up, register traffic only
    register_write(8'h01, 16'd2);
    for (int t = 0; t < 4; t++)
      register_write(8'(8'h09 + t), 16'd1);
    idle_window();
    released = 1'b0;

    // list writes, then a short run and back to idle
    write_lists();
    host_cycles(20);
    running = 1'b1;
    tx_queue.push_back(16'h5000);
    wait_done();
    running = 1'b0;
    idle_window();

    // rst_n alone, asserted in a run just after a list read, while the
    // capture edge of that read is still due
    register_write(8'h01, 16'd100);
    running = 1'b1;
    tx_queue.push_back(16'h5000);
    wait_sent();
    for (int reads = 0; reads < 3;) begin
      @(posedge sram_clk[0]);
      if (sram_enable[0] === 1'b1)
        reads++;
    end
    #1;
    running = 1'b0;
    rst_n = 1'b0;
    link_up = 1'b0;
    tx_queue.delete();
    rx_queue.delete();
    in_credits = 0;
    out_outstanding = 0;
    seen_credit = 1'b0;
    reset_release();
    register_read(8'h00, value);
    if (value[0] !== 1'b0)
      fail_now($sformatf("status %04h after rst_n, the run was not stopped", value));
    idle_window();
    released = 1'b0;

    if (release_count != 2)
      fail_now($sformatf("the core reset was released %0d times in clock_root, not twice", release_count));
    summary();
    $finish;
  end

  task automatic summary();
    int reset_total;
    int idle_total;
    int run_clocked;
    string broken;
    reset_total = 0;
    idle_total = 0;
    run_clocked = 0;
    broken = "";
    for (int i = 0; i < 16; i++) begin
      reset_total += sram_reset_edges[i];
      idle_total += sram_idle_edges[i];
      if (sram_run_edges[i] > 0)
        run_clocked++;
      if (sram_reset_edges[i] + sram_idle_edges[i] > 0)
        broken = {broken, " ", sram_name(i), $sformatf(" (%0d in reset, %0d in idle)",
                                                    sram_reset_edges[i], sram_idle_edges[i])};
    end
    if (trunk_idle_edges > 0 || trunk_release_edges[0] > RELEASE_EDGES || trunk_release_edges[1] > RELEASE_EDGES)
      broken = {broken, $sformatf(" root gate run (%0d in idle, %0d and %0d after the releases)", trunk_idle_edges,
                                  trunk_release_edges[0], trunk_release_edges[1])};

    // the run must show both kinds of clock, or the probes see nothing
    if (trunk_run_edges == 0 || run_clocked != 16)
      broken = {broken, $sformatf(" probes: %0d trunk edges and %0d of 16 SRAMs clocked in the run",
                                  trunk_run_edges, run_clocked)};

    $display("idle clocks: trunk %0d and %0d edges after the releases (limit %0d), %0d in idle, %0d in runs; SRAMs %0d edges in reset, %0d in idle, %0d of 16 clocked in runs; %0d ns",
             trunk_release_edges[0], trunk_release_edges[1], RELEASE_EDGES, trunk_idle_edges, trunk_run_edges,
             reset_total, idle_total, run_clocked, longint'($realtime));
    if (broken != "") begin
      $display("IDLE_CLOCKS FAIL:%s", broken);
      $error("idle clocks: %0d violations", violations);
    end else begin
      $display("IDLE_CLOCKS PASS");
    end
  endtask

endmodule
