module bcast_net (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        state_write_valid,
  input  logic [1:0]  state_write_tile,
  input  logic [6:0]  state_write_index,
  input  logic        state_write_bit,

  input  logic [3:0]  tile_valid,
  input  logic [27:0] tile_index,
  input  logic [3:0]  tile_state,

  output logic [3:0]  bcast_valid,
  output logic [27:0] bcast_index,
  output logic [3:0]  bcast_state
);

  logic [3:0] host_port;
  logic [6:0] host_index;
  logic       host_state;

  // host state writes, one spin a cycle on its owner's port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_port <= '0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        host_port[k] <= state_write_valid && (state_write_tile == 2'(k));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (state_write_valid) begin
      host_index <= state_write_index;
      host_state <= state_write_bit;
    end
  end

  // port k carries tile k's new states, or the host's writes to tile k, to every tile
  for (genvar k = 0; k < 4; k++) begin : g_port
    assign bcast_valid[k] = tile_valid[k] || host_port[k];
    assign bcast_index[7*k +: 7] = host_port[k] ? host_index : tile_index[7*k +: 7];
    assign bcast_state[k] = host_port[k] ? host_state : tile_state[k];
  end

endmodule
