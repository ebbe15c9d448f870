module sca_chip
  import sca_config::LANES;
(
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
  output wire         host_out_credit
);

  localparam int BANKS = LANES / 4;

  logic                      core_clk;
  logic                      core_rst_n;
  logic                      core_host_rst_n;
  logic                      core_test_mode;
  logic                      core_scan_en;
  logic [3:0]                core_scan_in;
  logic                      core_host_in_clk;
  logic [15:0]               core_host_in_data;
  logic                      core_host_in_valid;
  logic                      core_host_in_credit;
  logic [15:0]               core_host_out_data;
  logic                      core_host_out_valid;
  logic                      core_host_out_credit;

  logic                      clk_run;
  logic                      host_clk;
  logic                      rst_core_n;
  logic                      rst_east_n;
  logic [3:0]                rst_bank_n;
  logic                      rst_cluster_n;
  logic                      rst_host_n;
  logic                      link_open;
  logic                      host_link_open;

  logic                      credit_received;
  logic                      credit_return;
  logic                      rx_valid;
  logic [15:0]               rx_data;
  logic                      rx_take;
  logic [4:0]                tx_space;
  logic                      tx_push;
  logic [15:0]               tx_data;

  logic                      run_start;
  logic                      run_stop;
  logic                      done_clear;
  logic                      run_active;
  logic                      running;
  logic                      done;
  logic [15:0]               sweeps_done;
  logic [31:0]               run_cycles;
  logic [7:0]                temperature_now;
  logic [11:0]               penalty_now;
  logic [15:0]               sweep_count;
  logic [15:0]               sweeps_per_step;
  logic [7:0]                temperature;
  logic [7:0]                temperature_scale;
  logic [11:0]               penalty;
  logic [7:0]                penalty_scale;
  logic [31:0]               seed;
  logic [3:0][8:0]           list_rows;
  logic                      trunk_request;

  logic [3:0]                list_write;
  logic [2:0]                list_write_bank;
  logic [3:0]                list_load_row;
  logic [3:0]                list_load_entry;
  logic [15:0]               list_load_word;
  logic [3:0]                list_start;
  logic [3:0]                list_enable;
  logic [3:0][7:0]           list_last_row;
  logic [3:0]                list_valid;
  logic [3:0]                list_first;
  logic [3:0][16*LANES-1:0]  list_data;

  logic                      state_write_valid;
  logic [1:0]                state_write_tile;
  logic [6:0]                state_write_index;
  logic                      state_write_bit;
  logic [2:0]                state_read_index;
  logic [3:0][15:0]          state_read_data;

  logic [3:0]                sched_active;
  logic                      sched_swap;
  logic [31:0]               sched_seed;
  logic                      sched_seed_load;

  logic [3:0]                tile_valid;
  logic [27:0]               tile_index;
  logic [3:0]                tile_state;
  logic [3:0]                bcast_valid;
  logic [27:0]               bcast_index;
  logic [3:0]                bcast_state;

  pad_ring u_pad_ring (
    .clk(clk),
    .rst_n(rst_n),
    .host_rst_n(host_rst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .host_in_clk(host_in_clk),
    .host_in_data(host_in_data),
    .host_in_valid(host_in_valid),
    .host_in_credit(host_in_credit),
    .host_out_clk(host_out_clk),
    .host_out_data(host_out_data),
    .host_out_valid(host_out_valid),
    .host_out_credit(host_out_credit),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .core_host_rst_n(core_host_rst_n),
    .core_test_mode(core_test_mode),
    .core_scan_en(core_scan_en),
    .core_scan_in(core_scan_in),
    .core_scan_out(4'b0000),
    .core_host_in_clk(core_host_in_clk),
    .core_host_in_data(core_host_in_data),
    .core_host_in_valid(core_host_in_valid),
    .core_host_in_credit(core_host_in_credit),
    .core_host_out_clk(host_clk),
    .core_host_out_data(core_host_out_data),
    .core_host_out_valid(core_host_out_valid),
    .core_host_out_credit(core_host_out_credit)
  );

  clock_root u_clock_root (
    .clk(core_clk),
    .host_in_clk(core_host_in_clk),
    .rst_n(core_rst_n),
    .host_rst_n(core_host_rst_n),
    .test_mode(core_test_mode),
    .scan_en(core_scan_en),
    .run_active(run_active),
    .trunk_request(trunk_request),
    .clk_run(clk_run),
    .host_clk(host_clk),
    .rst_core_n(rst_core_n),
    .rst_host_n(rst_host_n),
    .link_open(link_open),
    .host_link_open(host_link_open)
  );

  // core reset, released again where its loads stand
  // Each far group of core flops has a synchronizer of its own beside it,
  // taking rst_n from its pin, so that no released reset has to cross the
  // die within a cycle. A group may leave reset one edge after another, and
  // the link opens only several edges later.
  reset_sync u_reset_east (
    .clk(core_clk),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_east_n)
  );

  reset_sync u_reset_bank0 (
    .clk(clk_run),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_bank_n[0])
  );

  reset_sync u_reset_bank1 (
    .clk(clk_run),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_bank_n[1])
  );

  reset_sync u_reset_bank2 (
    .clk(clk_run),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_bank_n[2])
  );

  reset_sync u_reset_bank3 (
    .clk(clk_run),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_bank_n[3])
  );

  reset_sync u_reset_cluster (
    .clk(clk_run),
    .rst_in_n(core_rst_n),
    .test_mode(core_test_mode),
    .rst_out_n(rst_cluster_n)
  );

  host_rx u_host_rx (
    .scan_en(core_scan_en),
    .host_clk(host_clk),
    .host_rst_n(rst_host_n),
    .host_link_open(host_link_open),
    .host_in_data(core_host_in_data),
    .host_in_valid(core_host_in_valid),
    .host_in_credit(core_host_in_credit),
    .credit_return(credit_return),
    .credit_received(credit_received),
    .clk(core_clk),
    .rst_n(rst_core_n),
    .link_open(link_open),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_take(rx_take)
  );

  host_tx u_host_tx (
    .scan_en(core_scan_en),
    .clk(core_clk),
    .rst_n(rst_east_n),
    .link_open(link_open),
    .tx_push(tx_push),
    .tx_data(tx_data),
    .tx_space(tx_space),
    .host_clk(host_clk),
    .host_rst_n(rst_host_n),
    .host_link_open(host_link_open),
    .credit_received(credit_received),
    .credit_return(credit_return),
    .host_out_data(core_host_out_data),
    .host_out_valid(core_host_out_valid),
    .host_out_credit(core_host_out_credit)
  );

  packet_engine #(
    .BANKS(BANKS)
  ) u_packet_engine (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(core_scan_en),
    .link_open(link_open),
    .rx_valid(rx_valid),
    .rx_data(rx_data),
    .rx_take(rx_take),
    .tx_space(tx_space),
    .tx_push(tx_push),
    .tx_data(tx_data),
    .run_start(run_start),
    .run_stop(run_stop),
    .done_clear(done_clear),
    .run_active(run_active),
    .running(running),
    .done(done),
    .sweeps_done(sweeps_done),
    .run_cycles(run_cycles),
    .temperature_now(temperature_now),
    .penalty_now(penalty_now),
    .sweep_count(sweep_count),
    .sweeps_per_step(sweeps_per_step),
    .temperature(temperature),
    .temperature_scale(temperature_scale),
    .penalty(penalty),
    .penalty_scale(penalty_scale),
    .seed(seed),
    .list_rows(list_rows),
    .list_write(list_write),
    .list_write_bank(list_write_bank),
    .list_load_row(list_load_row),
    .list_load_entry(list_load_entry),
    .list_load_word(list_load_word),
    .state_write_valid(state_write_valid),
    .state_write_tile(state_write_tile),
    .state_write_index(state_write_index),
    .state_write_bit(state_write_bit),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data),
    .trunk_request(trunk_request)
  );

  sweep_ctrl u_sweep_ctrl (
    .clk(core_clk),
    .rst_n(rst_core_n),
    .scan_en(core_scan_en),
    .run_start(run_start),
    .run_stop(run_stop),
    .done_clear(done_clear),
    .sweep_count(sweep_count),
    .sweeps_per_step(sweeps_per_step),
    .temperature(temperature),
    .temperature_scale(temperature_scale),
    .penalty(penalty),
    .penalty_scale(penalty_scale),
    .seed(seed),
    .list_rows(list_rows),
    .run_active(run_active),
    .running(running),
    .done(done),
    .sweeps_done(sweeps_done),
    .run_cycles(run_cycles),
    .temperature_now(temperature_now),
    .penalty_now(penalty_now),
    .sched_active(sched_active),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .list_start(list_start),
    .list_enable(list_enable),
    .list_last_row(list_last_row)
  );

  bcast_net u_bcast_net (
    .clk(clk_run),
    .rst_n(rst_cluster_n),
    .state_write_valid(state_write_valid),
    .state_write_tile(state_write_tile),
    .state_write_index(state_write_index),
    .state_write_bit(state_write_bit),
    .tile_valid(tile_valid),
    .tile_index(tile_index),
    .tile_state(tile_state),
    .bcast_valid(bcast_valid),
    .bcast_index(bcast_index),
    .bcast_state(bcast_state)
  );

  list_bank #(
    .BANKS(BANKS)
  ) u_bank0 (
    .clk(clk_run),
    .rst_n(rst_bank_n[0]),
    .scan_en(core_scan_en),
    .list_start(list_start[0]),
    .list_enable(list_enable[0]),
    .last_row(list_last_row[0]),
    .load_row(list_load_row[0]),
    .load_entry(list_load_entry[0]),
    .load_word(list_load_word),
    .write_request(list_write[0]),
    .write_bank(list_write_bank),
    .list_valid(list_valid[0]),
    .list_first(list_first[0]),
    .list_data(list_data[0])
  );

  list_bank #(
    .BANKS(BANKS)
  ) u_bank1 (
    .clk(clk_run),
    .rst_n(rst_bank_n[1]),
    .scan_en(core_scan_en),
    .list_start(list_start[1]),
    .list_enable(list_enable[1]),
    .last_row(list_last_row[1]),
    .load_row(list_load_row[1]),
    .load_entry(list_load_entry[1]),
    .load_word(list_load_word),
    .write_request(list_write[1]),
    .write_bank(list_write_bank),
    .list_valid(list_valid[1]),
    .list_first(list_first[1]),
    .list_data(list_data[1])
  );

  list_bank #(
    .BANKS(BANKS)
  ) u_bank2 (
    .clk(clk_run),
    .rst_n(rst_bank_n[2]),
    .scan_en(core_scan_en),
    .list_start(list_start[2]),
    .list_enable(list_enable[2]),
    .last_row(list_last_row[2]),
    .load_row(list_load_row[2]),
    .load_entry(list_load_entry[2]),
    .load_word(list_load_word),
    .write_request(list_write[2]),
    .write_bank(list_write_bank),
    .list_valid(list_valid[2]),
    .list_first(list_first[2]),
    .list_data(list_data[2])
  );

  list_bank #(
    .BANKS(BANKS)
  ) u_bank3 (
    .clk(clk_run),
    .rst_n(rst_bank_n[3]),
    .scan_en(core_scan_en),
    .list_start(list_start[3]),
    .list_enable(list_enable[3]),
    .last_row(list_last_row[3]),
    .load_row(list_load_row[3]),
    .load_entry(list_load_entry[3]),
    .load_word(list_load_word),
    .write_request(list_write[3]),
    .write_bank(list_write_bank),
    .list_valid(list_valid[3]),
    .list_first(list_first[3]),
    .list_data(list_data[3])
  );

  sca_tile u_tile0 (
    .clk(clk_run),
    .rst_n(rst_cluster_n),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in[0]),
    .scan_out(),
    .list_valid(list_valid[0]),
    .list_first(list_first[0]),
    .list_data(list_data[0]),
    .bcast_out_valid(tile_valid[0]),
    .bcast_out_index(tile_index[6:0]),
    .bcast_out_state(tile_state[0]),
    .bcast_in_valid(bcast_valid),
    .bcast_in_index(bcast_index),
    .bcast_in_state(bcast_state),
    .sched_active(sched_active[0]),
    .sched_temperature(temperature_now),
    .sched_penalty(penalty_now),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(2'd0),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data[0])
  );

  sca_tile u_tile1 (
    .clk(clk_run),
    .rst_n(rst_cluster_n),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in[1]),
    .scan_out(),
    .list_valid(list_valid[1]),
    .list_first(list_first[1]),
    .list_data(list_data[1]),
    .bcast_out_valid(tile_valid[1]),
    .bcast_out_index(tile_index[13:7]),
    .bcast_out_state(tile_state[1]),
    .bcast_in_valid(bcast_valid),
    .bcast_in_index(bcast_index),
    .bcast_in_state(bcast_state),
    .sched_active(sched_active[1]),
    .sched_temperature(temperature_now),
    .sched_penalty(penalty_now),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(2'd1),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data[1])
  );

  sca_tile u_tile2 (
    .clk(clk_run),
    .rst_n(rst_cluster_n),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in[2]),
    .scan_out(),
    .list_valid(list_valid[2]),
    .list_first(list_first[2]),
    .list_data(list_data[2]),
    .bcast_out_valid(tile_valid[2]),
    .bcast_out_index(tile_index[20:14]),
    .bcast_out_state(tile_state[2]),
    .bcast_in_valid(bcast_valid),
    .bcast_in_index(bcast_index),
    .bcast_in_state(bcast_state),
    .sched_active(sched_active[2]),
    .sched_temperature(temperature_now),
    .sched_penalty(penalty_now),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(2'd2),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data[2])
  );

  sca_tile u_tile3 (
    .clk(clk_run),
    .rst_n(rst_cluster_n),
    .scan_en(core_scan_en),
    .scan_in(core_scan_in[3]),
    .scan_out(),
    .list_valid(list_valid[3]),
    .list_first(list_first[3]),
    .list_data(list_data[3]),
    .bcast_out_valid(tile_valid[3]),
    .bcast_out_index(tile_index[27:21]),
    .bcast_out_state(tile_state[3]),
    .bcast_in_valid(bcast_valid),
    .bcast_in_index(bcast_index),
    .bcast_in_state(bcast_state),
    .sched_active(sched_active[3]),
    .sched_temperature(temperature_now),
    .sched_penalty(penalty_now),
    .sched_swap(sched_swap),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(2'd3),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data[3])
  );

endmodule
