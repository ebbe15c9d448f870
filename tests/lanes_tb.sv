`timescale 1ns/1ps

module lanes_tb;

  localparam int LANES = 20;
  localparam int BANKS = LANES / 4;
  localparam real CORE_PERIOD = 7.142;
  localparam int LINK_CREDITS = 16;
  localparam int OUT_CREDIT_LIMIT = 63;
  localparam int WAIT_LIMIT = 5000;
  localparam int POLL_LIMIT = 200;
  localparam real WATCHDOG_NS = 400000.0;

  localparam logic [8:0] NEIGHBOUR = 9'd200;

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

  // the chip's lanes come from sca_config, which the check sets to 20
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
    $display("LANES ERROR: %s", text);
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

  task automatic list_row_write(input logic [1:0] tile, input logic [7:0] row, input logic [15:0] lanes [LANES]);
    for (int b = 0; b < BANKS; b++) begin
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
    register_write(8'h00, 16'h001E);
    send_queue.push_back(16'h5000);
    status = 16'h0000;
    for (int i = 0; i < POLL_LIMIT && !(status[4] === 1'b1 && status[0] === 1'b0); i++)
      register_read(8'h00, status);
    if (!(status[4] === 1'b1 && status[0] === 1'b0))
      stop_bench($sformatf("the run never ended, status %04h", status));
    register_read(8'h10, sweeps);
  endtask

  function automatic logic [15:0] entry(input logic [8:0] neighbour, input int weight);
    logic [6:0] bits;
    bits = 7'(weight);
    return {neighbour, bits};
  endfunction

  // other spins hold a fixed pattern that the run must leave alone
  function automatic logic [511:0] background();
    logic [511:0] state;
    for (int i = 0; i < 512; i++)
      state[i] = ((i * 7) % 5) < 2;
    return state;
  endfunction

  int failures;
  int cases;
  string failed_cases;

  // one spin, one entry: spin 0 of tile 0 against neighbour 200 in tile 1
  task automatic lane_case(input string name, input bit continuation, input int lane, input int weight,
                           input bit spin_start);
    logic [15:0] first [LANES];
    logic [15:0] second [LANES];
    logic [511:0] written;
    logic [511:0] expected;
    logic [511:0] read_back;
    logic [15:0] status;
    logic [15:0] sweeps;
    bit expected_spin;
    string result;

    for (int j = 0; j < LANES; j++) begin
      first[j] = 16'h0000;
      second[j] = 16'h0000;
    end
    first[0] = continuation ? 16'h1000 : 16'h0000;
    if (continuation)
      second[lane] = entry(NEIGHBOUR, weight);
    else
      first[lane] = entry(NEIGHBOUR, weight);

    list_row_write(2'd0, 8'd0, first);
    if (continuation)
      list_row_write(2'd0, 8'd1, second);
    register_write(8'h09, continuation ? 16'd2 : 16'd1);
    for (int t = 1; t < 4; t++)
      register_write(8'(8'h09 + t), 16'd0);
    register_write(8'h01, 16'd1);
    register_write(8'h03, 16'd0);
    register_write(8'h05, 16'd0);

    written = background();
    written[NEIGHBOUR] = 1'b1;
    written[0] = spin_start;
    state_write(written);
    run_once(status, sweeps);
    state_read(read_back);

    expected_spin = weight > 0;
    expected = written;
    expected[0] = expected_spin;
    cases++;
    result = $sformatf("lanes: case %s, %s row, lane %0d, weight %0d, spin 0 from %b: spin 0 reads %b, expected %b",
                       name, continuation ? "continuation" : "first", lane, weight, spin_start, read_back[0],
                       expected_spin);
    $display("%s", result);
    if (read_back[0] !== expected_spin) begin
      failures++;
      failed_cases = {failed_cases, $sformatf(" case %s spin 0 reads %b, not %b;", name, read_back[0],
                                              expected_spin)};
    end
    if (read_back[511:1] !== expected[511:1]) begin
      failures++;
      failed_cases = {failed_cases, $sformatf(" case %s %0d other spins changed;", name,
                                              $countones(read_back[511:1] ^ expected[511:1]))};
    end
    if (status[3:1] !== 3'b000 || sweeps !== 16'd1) begin
      failures++;
      failed_cases = {failed_cases, $sformatf(" case %s status %04h, %0d sweeps;", name, status, sweeps)};
    end
  endtask

  initial begin
    #(WATCHDOG_NS);
    stop_bench($sformatf("no end after %0.0f ns", WATCHDOG_NS));
  end

  initial begin
    host_in_data = 16'h0000;
    host_in_valid = 1'b0;
    host_in_credit = 1'b0;
    failed_cases = "";

    $assertoff(0, dut);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #250;
    host_rst_n = 1'b1;
    #13;
    rst_n = 1'b1;
    $asserton(0, dut);
    link_enabled = 1'b1;
    wait_credits();

    lane_case("a", 1'b0, 16, 5, 1'b0);
    lane_case("b", 1'b1, 18, 5, 1'b0);
    lane_case("c", 1'b1, 19, -5, 1'b1);
    lane_case("d", 1'b0, 17, -5, 1'b1);

    // bank 1, which a tile of any width reads
    lane_case("e", 1'b0, 5, 5, 1'b0);

    $display("lanes: %0d cases at LANES = %0d, %0d failures, %0d ns", cases, LANES, failures, longint'($realtime));
    if (failures == 0) begin
      $display("LANES PASS");
    end else begin
      $display("LANES FAIL:%s", failed_cases);
      $error("lanes: %0d failures", failures);
    end
    $finish;
  end

endmodule
