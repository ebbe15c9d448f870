module sca_tile
  import sca_config::LANES;
(
  input  logic                clk,
  // verilator lint_off SYNCASYNCNET
  // the checks below use rst_n only to switch themselves off
  input  logic                rst_n,
  // verilator lint_on SYNCASYNCNET
  input  logic                scan_en,
  // verilator lint_off UNUSEDSIGNAL
  // the chain is stitched into the netlist after synthesis
  input  logic                scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic                scan_out,

  input  logic                list_valid,
  input  logic                list_first,
  input  logic [16*LANES-1:0] list_data,

  output logic                bcast_out_valid,
  output logic [6:0]          bcast_out_index,
  output logic                bcast_out_state,
  input  logic [3:0]          bcast_in_valid,
  input  logic [27:0]         bcast_in_index,
  input  logic [3:0]          bcast_in_state,

  input  logic                sched_active,
  input  logic [7:0]          sched_temperature,
  input  logic [11:0]         sched_penalty,
  input  logic                sched_swap,
  input  logic [31:0]         sched_seed,
  input  logic                sched_seed_load,
  input  logic [1:0]          tile_id,

  input  logic [2:0]          state_read_index,
  output logic [15:0]         state_read_data
);

  logic [16*LANES-1:0] row_data;
  logic                row_first;
  logic                gather_enable;
  logic                gather_valid;
  logic                gather_header;
  logic                gather_last;
  logic [6:0]          gather_spin;
  logic [LANES-1:0]    gather_state;
  logic [7*LANES-1:0]  gather_weight;
  logic [4:0]          gather_bias_high;
  logic                term_valid;
  logic                sum_valid;
  logic                sum_header;
  logic [6:0]          sum_spin;
  logic [15:0]         sum_value;
  logic                accum_valid;
  logic                accum_last;
  logic [6:0]          accum_spin;
  logic [15:0]         accum_value;
  logic [7:0]          temperature;
  logic [11:0]         penalty;
  logic [31:0]         seed;
  logic                seed_load;
  logic [1:0]          tile_number;
  logic [11:0]         noise;
  logic [511:0]        current;
  logic [511:0]        next;

  assign scan_out = 1'b0;

  tile_ctrl #(
    .LANES(LANES)
  ) u_ctrl (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .list_valid(list_valid),
    .list_first(list_first),
    .list_data(list_data),
    .sched_active(sched_active),
    .sched_temperature(sched_temperature),
    .sched_penalty(sched_penalty),
    .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load),
    .tile_id(tile_id),
    .row_data(row_data),
    .row_first(row_first),
    .gather_enable(gather_enable),
    .gather_valid(gather_valid),
    .gather_header(gather_header),
    .gather_last(gather_last),
    .gather_spin(gather_spin),
    .term_valid(term_valid),
    .sum_valid(sum_valid),
    .sum_header(sum_header),
    .sum_spin(sum_spin),
    .accum_valid(accum_valid),
    .accum_last(accum_last),
    .accum_spin(accum_spin),
    .temperature(temperature),
    .penalty(penalty),
    .seed(seed),
    .seed_load(seed_load),
    .tile_number(tile_number)
  );

  gather_xbar #(
    .LANES(LANES)
  ) u_gather (
    .clk(clk),
    .scan_en(scan_en),
    .gather_enable(gather_enable),
    .row_data(row_data),
    .current(current),
    .gather_state(gather_state),
    .gather_weight(gather_weight),
    .gather_bias_high(gather_bias_high)
  );

  row_sum #(
    .LANES(LANES)
  ) u_sum (
    .clk(clk),
    .scan_en(scan_en),
    .gather_valid(gather_valid),
    .gather_header(gather_header),
    .gather_state(gather_state),
    .gather_weight(gather_weight),
    .gather_bias_high(gather_bias_high),
    .term_valid(term_valid),
    .sum_value(sum_value)
  );

  field_accum u_accum (
    .clk(clk),
    .scan_en(scan_en),
    .sum_valid(sum_valid),
    .sum_header(sum_header),
    .sum_value(sum_value),
    .accum_value(accum_value)
  );

  noise_unit u_noise (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .seed_load(seed_load),
    .seed(seed),
    .tile_id(tile_number),
    .step(sum_valid & sum_header),
    .temperature(temperature),
    .noise(noise)
  );

  spin_decide u_decide (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .current(current),
    .tile_id(tile_number),
    .sum_valid(sum_valid),
    .sum_spin(sum_spin),
    .accum_valid(accum_valid),
    .accum_last(accum_last),
    .accum_spin(accum_spin),
    .accum_value(accum_value),
    .penalty(penalty),
    .noise(noise),
    .bcast_out_valid(bcast_out_valid),
    .bcast_out_index(bcast_out_index),
    .bcast_out_state(bcast_out_state)
  );

  tile_state u_state (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .bcast_in_valid(bcast_in_valid),
    .bcast_in_index(bcast_in_index),
    .bcast_in_state(bcast_in_state),
    .sched_swap(sched_swap),
    .tile_id(tile_number),
    .state_read_index(state_read_index),
    .state_read_data(state_read_data),
    .current(current),
    .next(next)
  );

  // the last row of a spin, gathered one edge after the list port takes
  // it, leaves as a broadcast five edges later and nothing else does
  decision_follows_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    $past(gather_valid && gather_last, 5) |-> bcast_out_valid && bcast_out_index == $past(gather_spin, 5)
  );

  decision_has_row: assert property (
    @(posedge clk) disable iff (!rst_n)
    bcast_out_valid |-> $past(gather_valid && gather_last, 5)
  );

  // a sweep's first gather reads a buffer that already holds every
  // write of the sweep before
  sweep_starts_swapped: assert property (
    @(posedge clk) disable iff (!rst_n)
    row_first |-> current == next
  );

endmodule
