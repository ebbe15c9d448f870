// tile 0 as the chip wires it: reset through reset_sync in func mode, and its
// broadcast back through bcast_net to port 0 of every tile, its own included;
// the other ports and the host's state writes are free, and the other tiles'
// port 0 is the same logic as this tile's
module sca_tile_loop (
  input  logic          clk,
  input  logic          rst_pin_n,
  input  logic          scan_en,
  input  logic          scan_in,
  output logic          scan_out,
  input  logic          list_valid,
  input  logic          list_first,
  input  logic [255:0]  list_data,
  output logic          bcast_out_valid,
  input  logic [2:0]    other_valid,
  input  logic [20:0]   other_index,
  input  logic [2:0]    other_state,
  input  logic          state_write_valid,
  input  logic [1:0]    state_write_tile,
  input  logic [6:0]    state_write_index,
  input  logic          state_write_bit,
  input  logic          sched_active,
  input  logic [7:0]    sched_temperature,
  input  logic [11:0]   sched_penalty,
  input  logic          sched_swap,
  input  logic [31:0]   sched_seed,
  input  logic          sched_seed_load,
  input  logic [2:0]    state_read_index,
  output logic [15:0]   state_read_data,
  output logic [3:0]    port_valid
);

  logic       rst_n;
  logic [6:0] own_index;
  logic       own_state;
  logic [3:0] bcast_valid;
  logic [27:0] bcast_index;
  logic [3:0] bcast_state;

  reset_sync u_reset (
    .clk(clk),
    .rst_in_n(rst_pin_n),
    .test_mode(1'b0),
    .rst_out_n(rst_n)
  );

  bcast_net u_bcast (
    .clk(clk),
    .rst_n(rst_n),
    .state_write_valid(state_write_valid),
    .state_write_tile(state_write_tile),
    .state_write_index(state_write_index),
    .state_write_bit(state_write_bit),
    .tile_valid({other_valid, bcast_out_valid}),
    .tile_index({other_index, own_index}),
    .tile_state({other_state, own_state}),
    .bcast_valid(bcast_valid),
    .bcast_index(bcast_index),
    .bcast_state(bcast_state)
  );

  sca_tile u_tile (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .list_valid(list_valid),
    .list_first(list_first),
    .list_data(list_data),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_index(own_index),
    .bcast_out_state(own_state),
    .bcast_in_valid(bcast_valid),
    .bcast_in_index(bcast_index),
    .bcast_in_state(bcast_state),
    .sched_active(sched_active),
    .sched_temperature(sched_temperature),
    .sched_penalty(sched_penalty),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(2'd0),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data)
  );

  // the other tiles take index and state only with a valid, as this one does
  assign port_valid = bcast_valid;

endmodule
