`timescale 1ns/1ps

module reset_spread_tb;

  localparam real CORE_PERIOD = 7.142;
  localparam int LINK_CREDITS = 16;
  localparam int OUT_CREDIT_LIMIT = 63;
  localparam int WAIT_LIMIT = 5000;
  localparam int POLL_LIMIT = 200;
  localparam int RELEASE_LIMIT = 20;
  localparam int SEED_ROWS = 8;
  localparam logic [31:0] SEED = 32'h5CA1_3E71;
  localparam logic [7:0] SEED_TEMPERATURE = 8'd255;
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

  // late release into the cluster copy
  // the cluster copy follows rst_n low at once, and high only once the bench
  // sets cluster_release, which each core reset clears
  int late_edges;
  logic cluster_release;

  initial begin
    cluster_release = 1'b0;
    force dut.u_reset_cluster.rst_in_n = rst_n & cluster_release;
  end

  // clocks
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
  logic [15:0] send_queue [$];
  logic [15:0] receive_queue [$];
  int input_credits;
  int output_outstanding;
  bit credit_seen;
  bit link_enabled;

  always @(negedge host_in_clk) begin
    host_in_valid = 1'b0;
    host_in_credit = 1'b0;
    if (link_enabled) begin
      if (host_out_valid === 1'b1) begin
        receive_queue.push_back(host_out_data);
        output_outstanding--;
      end
      if (host_out_credit === 1'b1) begin
        input_credits++;
        credit_seen = 1'b1;
      end
      if (send_queue.size() > 0 && input_credits > 0) begin
        host_in_data = send_queue.pop_front();
        host_in_valid = 1'b1;
        input_credits--;
      end
      if (credit_seen && output_outstanding < OUT_CREDIT_LIMIT) begin
        host_in_credit = 1'b1;
        output_outstanding++;
      end
    end
  end

  task automatic host_cycles(input int count);
    repeat (count) @(negedge host_in_clk);
    #1;
  endtask

  task automatic stop_bench(input string text);
    $display("RESET_SPREAD ERROR: %s", text);
    $fatal(1, "%s", text);
  endtask

  task automatic wait_credits();
    for (int i = 0; i < WAIT_LIMIT && input_credits < LINK_CREDITS; i++)
      host_cycles(1);
    if (input_credits != LINK_CREDITS)
      stop_bench($sformatf("the link returned %0d credits, not %0d", input_credits, LINK_CREDITS));
  endtask

  task automatic wait_sent();
    for (int i = 0; i < WAIT_LIMIT && send_queue.size() > 0; i++)
      host_cycles(1);
    if (send_queue.size() > 0)
      stop_bench($sformatf("%0d words never left the host", send_queue.size()));
  endtask

  task automatic wait_received(input int count);
    for (int i = 0; i < WAIT_LIMIT && receive_queue.size() < count; i++)
      host_cycles(1);
    if (receive_queue.size() < count)
      stop_bench($sformatf("%0d of %0d response words arrived", receive_queue.size(), count));
  endtask

  // packets
  task automatic register_write(input logic [7:0] address, input logic [15:0] value);
    send_queue.push_back({8'h10, address});
    send_queue.push_back(value);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [15:0] value);
    receive_queue.delete();
    send_queue.push_back({8'h20, address});
    wait_received(2);
    if (receive_queue[0] !== 16'h2001)
      stop_bench($sformatf("register %02h read answered with %04h", address, receive_queue[0]));
    value = receive_queue[1];
  endtask

  task automatic list_row_write(input logic [1:0] tile, input logic [7:0] row, input logic [15:0] lanes [16]);
    for (int b = 0; b < 4; b++) begin
      send_queue.push_back({8'h30, 3'b000, tile, 3'(b)});
      send_queue.push_back({8'h00, row});
      for (int j = 0; j < 4; j++)
        send_queue.push_back(lanes[4 * b + j]);
    end
  endtask

  task automatic state_write(input logic [511:0] state);
    send_queue.push_back(16'h4000);
    for (int w = 0; w < 32; w++)
      send_queue.push_back(state[16 * w +: 16]);
  endtask

  task automatic state_read(output logic [511:0] state);
    receive_queue.delete();
    send_queue.push_back(16'h7000);
    wait_received(33);
    if (receive_queue[0] !== 16'h7020)
      stop_bench($sformatf("state read answered with %04h", receive_queue[0]));
    for (int w = 0; w < 32; w++)
      state[16 * w +: 16] = receive_queue[1 + w];
  endtask

  task automatic run_once(output logic [15:0] status, output logic [15:0] sweeps);
    send_queue.push_back(16'h5000);
    status = 16'h0000;
    for (int i = 0; i < POLL_LIMIT && !(status[4] === 1'b1 && status[0] === 1'b0); i++)
      register_read(8'h00, status);
    if (!(status[4] === 1'b1 && status[0] === 1'b0))
      stop_bench($sformatf("the run never ended, status %04h", status));
    register_read(8'h10, sweeps);
  endtask

  // core reset with the cluster copy released late_edges edges after
  // u_core_reset's first stage took the release
  task automatic core_reset(input bit power_up);
    int edges;
    link_enabled = 1'b0;
    send_queue.delete();
    receive_queue.delete();
    input_credits = 0;
    output_outstanding = 0;
    credit_seen = 1'b0;
    cluster_release = 1'b0;
    rst_n = 1'b0;
    if (power_up) begin
      host_rst_n = 1'b0;
      #250;
      host_rst_n = 1'b1;
    end else begin
      #150;
    end

    // released at a falling edge, clear of the edge that takes it
    @(negedge clk);
    rst_n = 1'b1;
    $asserton(0, dut);

    // a force that reached u_core_reset too would hold its first stage here
    edges = 0;
    while (dut.u_clock_root.u_core_reset.stage1 !== 1'b1 && edges < RELEASE_LIMIT) begin
      @(posedge clk);
      #0.1;
      edges++;
    end
    if (dut.u_clock_root.u_core_reset.stage1 !== 1'b1)
      stop_bench($sformatf("u_core_reset did not take the release in %0d edges", RELEASE_LIMIT));

    // released a quarter period after edge late_edges - 1, so that the
    // cluster copy's first stage takes it at edge late_edges
    repeat (late_edges - 1) @(posedge clk);
    #(CORE_PERIOD / 4.0);
    cluster_release = 1'b1;
    link_enabled = 1'b1;
    wait_credits();
  endtask

  // generator of the noise, as the tiles step it
  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  function automatic logic [511:0] seed_state(input logic [31:0] seed, input logic [511:0] start);
    logic [31:0] keys [4];
    logic [511:0] state;
    logic [31:0] x;
    logic signed [15:0] noise;
    keys = '{32'h0000_0000, 32'h9E37_79B9, 32'h3C6E_F372, 32'hDAA6_6D2B};
    state = start;
    for (int t = 0; t < 4; t++) begin
      x = seed ^ keys[t];
      for (int k = 0; k < SEED_ROWS; k++) begin
        x = xorshift(x);
        noise = (16'(signed'(x[7:0])) * signed'({8'h00, SEED_TEMPERATURE})) >>> 4;
        if (noise > 0)
          state[128 * t + k] = 1'b1;
        else if (noise < 0)
          state[128 * t + k] = 1'b0;
      end
    end
    return state;
  endfunction

  int failures;
  string failed_parts;

  task automatic compare(input string part, input logic [511:0] read_back, input logic [511:0] expected);
    int wrong;
    wrong = 0;
    for (int i = 0; i < 512; i++)
      if (read_back[i] !== expected[i])
        wrong++;
    $display("reset spread: %s, spin 0 reads %b, expected %b, %0d of 512 spins differ", part, read_back[0],
             expected[0], wrong);
    if (wrong > 0) begin
      failures++;
      failed_parts = {failed_parts, $sformatf(" %s, spin 0 reads %b, not %b, %0d spins differ;", part,
                                              read_back[0], expected[0], wrong)};
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop_bench($sformatf("no end after %0.0f ns", WATCHDOG_NS));
  end

  initial begin
    logic [511:0] written;
    logic [511:0] read_back;
    logic [15:0] lanes [16];
    logic [15:0] status;
    logic [15:0] sweeps;

    host_in_data = 16'h0000;
    host_in_valid = 1'b0;
    host_in_credit = 1'b0;
    failed_parts = "";
    if (!$value$plusargs("late_edges=%d", late_edges) || late_edges < 1)
      stop_bench("give the cluster copy's delay as +late_edges=N, N at least 1");

    // state write straight after power-up
    $assertoff(0, dut);
    core_reset(1'b1);
    for (int i = 0; i < 512; i++)
      written[i] = ((i * 5) % 7) < 3;
    written[0] = 1'b1;
    state_write(written);
    state_read(read_back);
    compare("state write after power-up", read_back, written);

    // lists for the seed run, one header of bias 0 in rows 0 to 7 of every tile
    for (int j = 0; j < 16; j++)
      lanes[j] = 16'h0000;
    for (int t = 0; t < 4; t++)
      for (int r = 0; r < SEED_ROWS; r++)
        list_row_write(2'(t), 8'(r), lanes);

    // a read answered after the list writes shows their last words were taken
    register_read(8'h1F, status);
    if (status !== 16'h5CA1)
      stop_bench($sformatf("chip_id reads %04h", status));

    // registers and a start straight after rst_n, which keeps the lists
    $assertoff(0, dut);
    core_reset(1'b0);
    register_write(8'h07, SEED[15:0]);
    register_write(8'h08, SEED[31:16]);
    register_write(8'h03, 16'(SEED_TEMPERATURE));
    for (int t = 0; t < 4; t++)
      register_write(8'(8'h09 + t), 16'(SEED_ROWS));
    run_once(status, sweeps);
    state_read(read_back);
    compare($sformatf("run with seed %08h after rst_n", SEED), read_back, seed_state(SEED, '0));
    if (status[3:1] !== 3'b000 || sweeps !== 16'd1) begin
      failures++;
      failed_parts = {failed_parts, $sformatf(" seed run status %04h, %0d sweeps;", status, sweeps)};
    end

    $display("reset spread: cluster copy %0d edges behind u_core_reset, %0d failures, %0d ns", late_edges, failures,
             longint'($realtime));
    if (failures == 0) begin
      $display("RESET_SPREAD PASS");
    end else begin
      $display("RESET_SPREAD FAIL:%s", failed_parts);
      $error("reset spread: %0d failures", failures);
    end
    $finish;
  end

endmodule
