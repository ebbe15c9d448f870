module tile_state (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   bcast_in_valid,
  input  logic [27:0]  bcast_in_index,
  input  logic [3:0]   bcast_in_state,
  input  logic         sched_swap,
  input  logic [1:0]   tile_id,
  input  logic [2:0]   state_read_index,
  output logic [15:0]  state_read_data,
  output logic [511:0] current,
  output logic [511:0] next
);

  logic [3:0]  write_valid;
  logic [27:0] write_index;
  logic [3:0]  write_state;
  logic        swap;
  logic [2:0]  read_index;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= 4'd0;
      swap <= 1'b0;
      read_index <= 3'd0;
    end else begin
      write_valid <= bcast_in_valid;
      swap <= sched_swap;
      read_index <= state_read_index;
    end
  end

  always_ff @(posedge clk) begin
    write_index <= bcast_in_index;
    write_state <= bcast_in_state;
  end

  // next buffer in groups of 16 spins
  for (genvar port = 0; port < 4; port++) begin : g_port
    logic [6:0] index;

    assign index = write_index[7*port +: 7];

    for (genvar word = 0; word < 8; word++) begin : g_word
      logic        word_enable;
      logic        word_clk;
      logic [15:0] bits;

      assign word_enable = write_valid[port] & (index[6:4] == 3'(word));

      // gates open while reset is asserted, so that the reset also lands on
      // clock edges from any power-up state of the synchronizer
      clock_gate u_gate (
        .clk(clk),
        .enable(word_enable | !rst_n),
        .test_enable(scan_en),
        .gated_clk(word_clk)
      );

      // only the group's gate checks the port's valid
      always_ff @(posedge word_clk or negedge rst_n) begin
        if (!rst_n) begin
          bits <= 16'd0;
        end else begin
          bits[index[3:0]] <= write_state[port];
        end
      end

      assign next[128*port + 16*word +: 16] = bits;
    end
  end

  // current buffer
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic         slice_clk;
    logic [127:0] bits;

    clock_gate u_gate (
      .clk(clk),
      .enable(swap | !rst_n),
      .test_enable(scan_en),
      .gated_clk(slice_clk)
    );

    always_ff @(posedge slice_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= 128'd0;
      end else begin
        bits <= next[128*slice +: 128];
      end
    end

    assign current[128*slice +: 128] = bits;
  end

  // own slice read from next
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_read_data <= 16'd0;
    end else begin
      state_read_data <= next[{tile_id, read_index, 4'd0} +: 16];
    end
  end

  // buffer checks
  swap_apart_from_writes: assert property (
    @(posedge clk) disable iff (!rst_n)
    !(swap && |write_valid)
  );

  swap_copies_next: assert property (
    @(posedge clk) disable iff (!rst_n)
    swap |=> current == $past(next)
  );

  for (genvar port = 0; port < 4; port++) begin : g_write_check
    write_lands: assert property (
      @(posedge clk) disable iff (!rst_n)
      write_valid[port] |=> next[{2'(port), $past(write_index[7*port +: 7])}] == $past(write_state[port])
    );
  end

endmodule
