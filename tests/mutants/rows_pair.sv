// tile 0's row input as the chip drives it: clock_root, sweep_ctrl and list
// bank 0, with what the packet engine sends held to what it can send; the
// rows go to tile_ctrl and to its mutated copy
module miter (
  input logic        clk,
  input logic        rst_pin_n,
  input logic        run_start_next,
  input logic        run_stop_next,
  input logic        done_clear_next,
  input logic        trunk_request_next,
  input logic [15:0] sweep_count_next,
  input logic [15:0] sweeps_per_step_next,
  input logic [35:0] list_rows_next,
  input logic        list_write_next,
  input logic        list_load_row_next,
  input logic        list_load_entry_next,
  input logic [15:0] list_load_word_next,
  input logic [2:0]  list_write_bank_next,
  input logic [7:0]  temperature,
  input logic [7:0]  temperature_scale,
  input logic [11:0] penalty,
  input logic [7:0]  penalty_scale,
  input logic [31:0] seed,
  input logic [7:0]  sched_temperature,
  input logic [11:0] sched_penalty,
  input logic [31:0] sched_seed,
  input logic        sched_seed_load,
  input logic [1:0]  tile_id
);

  // the packet engine's output registers
  logic        run_start, run_stop, done_clear, trunk_request;
  logic [15:0] sweep_count, sweeps_per_step, list_load_word;
  logic [35:0] list_rows;
  logic        list_write, list_load_row, list_load_entry;
  logic [2:0]  list_write_bank;

  always_ff @(posedge clk) begin
    run_start <= run_start_next;
    run_stop <= run_stop_next;
    done_clear <= done_clear_next;
    trunk_request <= trunk_request_next;
    sweep_count <= sweep_count_next;
    sweeps_per_step <= sweeps_per_step_next;
    list_rows <= list_rows_next;
    list_write <= list_write_next;
    list_load_row <= list_load_row_next;
    list_load_entry <= list_load_entry_next;
    list_load_word <= list_load_word_next;
    list_write_bank <= list_write_bank_next;
  end

  logic clk_run, rst_core_n, rst_bank_n, rst_cluster_n;
  logic run_active, running, done;
  logic [3:0] sched_active, list_start, list_enable;
  logic [3:0][7:0] list_last_row;
  logic list_valid, list_first;
  logic [255:0] list_data;
  logic [400:0] outputs_a, outputs_b;

  clock_root u_clock_root (.clk(clk), .host_in_clk(1'b0), .rst_n(rst_pin_n), .host_rst_n(1'b1),
    .test_mode(1'b0), .scan_en(1'b0), .run_active(run_active), .trunk_request(trunk_request),
    .clk_run(clk_run), .host_clk(), .rst_core_n(rst_core_n), .rst_host_n(), .link_open(),
    .host_link_open());

  reset_sync u_reset_bank0 (.clk(clk_run), .rst_in_n(rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_bank_n));
  reset_sync u_reset_cluster (.clk(clk_run), .rst_in_n(rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_cluster_n));

  sweep_ctrl u_sweep_ctrl (.clk(clk), .rst_n(rst_core_n), .scan_en(1'b0), .run_start(run_start),
    .run_stop(run_stop), .done_clear(done_clear), .sweep_count(sweep_count),
    .sweeps_per_step(sweeps_per_step), .temperature(temperature), .temperature_scale(temperature_scale),
    .penalty(penalty), .penalty_scale(penalty_scale), .seed(seed), .list_rows(list_rows),
    .run_active(run_active), .running(running), .done(done), .sweeps_done(), .run_cycles(),
    .temperature_now(), .penalty_now(), .sched_active(sched_active), .sched_swap(), .sched_seed(),
    .sched_seed_load(), .list_start(list_start), .list_enable(list_enable), .list_last_row(list_last_row));

  list_bank u_bank0 (.clk(clk_run), .rst_n(rst_bank_n), .scan_en(1'b0), .list_start(list_start[0]),
    .list_enable(list_enable[0]), .last_row(list_last_row[0]), .load_row(list_load_row),
    .load_entry(list_load_entry), .load_word(list_load_word), .write_request(list_write),
    .write_bank(list_write_bank), .list_valid(list_valid), .list_first(list_first), .list_data(list_data));

  tile_ctrl u_ctrl_a (.clk(clk_run), .rst_n(rst_cluster_n), .scan_en(1'b0), .list_valid(list_valid),
    .list_first(list_first), .list_data(list_data), .sched_active(sched_active[0]),
    .sched_temperature(sched_temperature), .sched_penalty(sched_penalty), .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load), .tile_id(tile_id), .row_data(outputs_a[255:0]),
    .row_first(outputs_a[256]), .gather_enable(outputs_a[257]), .gather_valid(outputs_a[258]),
    .gather_header(outputs_a[259]), .gather_last(outputs_a[260]), .gather_spin(outputs_a[267:261]),
    .term_valid(outputs_a[268]), .sum_valid(outputs_a[269]), .sum_header(outputs_a[270]),
    .sum_spin(outputs_a[277:271]), .accum_valid(outputs_a[278]), .accum_last(outputs_a[279]),
    .accum_spin(outputs_a[286:280]), .temperature(outputs_a[294:287]), .penalty(outputs_a[306:295]),
    .seed(outputs_a[338:307]), .seed_load(outputs_a[339]), .tile_number(outputs_a[341:340]));

  tile_ctrl u_ctrl_b (.clk(clk_run), .rst_n(rst_cluster_n), .scan_en(1'b0), .list_valid(list_valid),
    .list_first(list_first), .list_data(list_data), .sched_active(sched_active[0]),
    .sched_temperature(sched_temperature), .sched_penalty(sched_penalty), .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load), .tile_id(tile_id), .row_data(outputs_b[255:0]),
    .row_first(outputs_b[256]), .gather_enable(outputs_b[257]), .gather_valid(outputs_b[258]),
    .gather_header(outputs_b[259]), .gather_last(outputs_b[260]), .gather_spin(outputs_b[267:261]),
    .term_valid(outputs_b[268]), .sum_valid(outputs_b[269]), .sum_header(outputs_b[270]),
    .sum_spin(outputs_b[277:271]), .accum_valid(outputs_b[278]), .accum_last(outputs_b[279]),
    .accum_spin(outputs_b[286:280]), .temperature(outputs_b[294:287]), .penalty(outputs_b[306:295]),
    .seed(outputs_b[338:307]), .seed_load(outputs_b[339]), .tile_number(outputs_b[341:340]));

  assign outputs_a[400:342] = '0;
  assign outputs_b[400:342] = '0;

  // a start only outside a run and with rows and sweeps; list writes take
  // their last word before a start's header
  given start_outside_run (!run_start_next ||
    (!run_active && !run_start && list_rows != '0 && sweep_count != '0));
  given writes_outside_run (!(list_write_next || list_load_row_next || list_load_entry_next) ||
    (!run_active && !run_start && !run_start_next));

  (* gclk *) logic global_clock;
  logic started = 1'b0;
  always_ff @(posedge global_clock) started <= 1'b1;

  // both copies power up alike, and in reset
  given in_reset (started || !rst_pin_n);
  given same_start (started || (
    u_ctrl_a.list_valid_q == u_ctrl_b.list_valid_q && u_ctrl_a.list_first_q == u_ctrl_b.list_first_q &&
    u_ctrl_a.active_q == u_ctrl_b.active_q && u_ctrl_a.seed_load == u_ctrl_b.seed_load &&
    u_ctrl_a.tile_number == u_ctrl_b.tile_number && u_ctrl_a.temperature == u_ctrl_b.temperature &&
    u_ctrl_a.penalty == u_ctrl_b.penalty && u_ctrl_a.seed == u_ctrl_b.seed &&
    u_ctrl_a.row_data == u_ctrl_b.row_data && u_ctrl_a.continuation_due == u_ctrl_b.continuation_due &&
    u_ctrl_a.gather_valid == u_ctrl_b.gather_valid && u_ctrl_a.term_valid == u_ctrl_b.term_valid &&
    u_ctrl_a.sum_valid == u_ctrl_b.sum_valid && u_ctrl_a.accum_valid == u_ctrl_b.accum_valid &&
    u_ctrl_a.header_count == u_ctrl_b.header_count && u_ctrl_a.gather_header == u_ctrl_b.gather_header &&
    u_ctrl_a.gather_spin == u_ctrl_b.gather_spin && u_ctrl_a.term_header == u_ctrl_b.term_header &&
    u_ctrl_a.term_last == u_ctrl_b.term_last && u_ctrl_a.term_spin == u_ctrl_b.term_spin &&
    u_ctrl_a.sum_header == u_ctrl_b.sum_header && u_ctrl_a.sum_last == u_ctrl_b.sum_last &&
    u_ctrl_a.sum_spin == u_ctrl_b.sum_spin && u_ctrl_a.accum_last == u_ctrl_b.accum_last &&
    u_ctrl_a.accum_spin == u_ctrl_b.accum_spin &&
    u_ctrl_a.u_list_gate.u_cell.open == u_ctrl_b.u_list_gate.u_cell.open &&
    u_ctrl_a.u_frame_gate.u_cell.open == u_ctrl_b.u_frame_gate.u_cell.open &&
    u_ctrl_a.u_term_gate.u_cell.open == u_ctrl_b.u_term_gate.u_cell.open &&
    u_ctrl_a.u_sum_gate.u_cell.open == u_ctrl_b.u_sum_gate.u_cell.open &&
    u_ctrl_a.u_accum_gate.u_cell.open == u_ctrl_b.u_accum_gate.u_cell.open));

  fact outputs (!started || outputs_a == outputs_b);

  // the copies agree, and the mutated term is never 1 in the original: no
  // first row comes right after a header that flags a continuation
  helper ctrl_state (!started || (
    u_ctrl_a.list_valid_q == u_ctrl_b.list_valid_q && u_ctrl_a.list_first_q == u_ctrl_b.list_first_q &&
    u_ctrl_a.active_q == u_ctrl_b.active_q && u_ctrl_a.seed_load == u_ctrl_b.seed_load &&
    u_ctrl_a.tile_number == u_ctrl_b.tile_number && u_ctrl_a.temperature == u_ctrl_b.temperature &&
    u_ctrl_a.penalty == u_ctrl_b.penalty && u_ctrl_a.seed == u_ctrl_b.seed &&
    u_ctrl_a.row_data == u_ctrl_b.row_data && u_ctrl_a.continuation_due == u_ctrl_b.continuation_due &&
    u_ctrl_a.gather_valid == u_ctrl_b.gather_valid && u_ctrl_a.term_valid == u_ctrl_b.term_valid &&
    u_ctrl_a.sum_valid == u_ctrl_b.sum_valid && u_ctrl_a.accum_valid == u_ctrl_b.accum_valid &&
    u_ctrl_a.header_count == u_ctrl_b.header_count && u_ctrl_a.gather_header == u_ctrl_b.gather_header &&
    u_ctrl_a.gather_spin == u_ctrl_b.gather_spin && u_ctrl_a.term_header == u_ctrl_b.term_header &&
    u_ctrl_a.term_last == u_ctrl_b.term_last && u_ctrl_a.term_spin == u_ctrl_b.term_spin &&
    u_ctrl_a.sum_header == u_ctrl_b.sum_header && u_ctrl_a.sum_last == u_ctrl_b.sum_last &&
    u_ctrl_a.sum_spin == u_ctrl_b.sum_spin && u_ctrl_a.accum_last == u_ctrl_b.accum_last &&
    u_ctrl_a.accum_spin == u_ctrl_b.accum_spin));
  helper ctrl_gates (!started || (
    u_ctrl_a.u_list_gate.u_cell.open == u_ctrl_b.u_list_gate.u_cell.open &&
    u_ctrl_a.u_frame_gate.u_cell.open == u_ctrl_b.u_frame_gate.u_cell.open &&
    u_ctrl_a.u_term_gate.u_cell.open == u_ctrl_b.u_term_gate.u_cell.open &&
    u_ctrl_a.u_sum_gate.u_cell.open == u_ctrl_b.u_sum_gate.u_cell.open &&
    u_ctrl_a.u_accum_gate.u_cell.open == u_ctrl_b.u_accum_gate.u_cell.open));
  helper no_first_continuation (!started ||
    !(u_ctrl_a.row_taken && u_ctrl_a.list_first_q && u_ctrl_a.continuation_due));

  // the bank's reads count against the sweep's countdown
  logic [8:0] max_rows, countdown, row_address, row_limit;
  assign max_rows = u_sweep_ctrl.max_rows;
  assign countdown = u_sweep_ctrl.countdown;
  assign row_address = {1'b0, u_bank0.row_address};
  assign row_limit = {1'b0, u_bank0.row_limit};

  helper rows_in_range (!started || max_rows <= 9'd256);
  helper core_reset_order (!started || ((u_clock_root.reset_tail == '0 || u_clock_root.u_core_reset.stage2) &&
    (!u_clock_root.u_core_reset.stage2 || u_clock_root.u_core_reset.stage1)));
  helper resets_alike (!started || (
    u_reset_bank0.stage1 == u_clock_root.u_core_reset.stage1 &&
    u_reset_bank0.stage2 == u_clock_root.u_core_reset.stage2 &&
    u_reset_cluster.stage1 == u_clock_root.u_core_reset.stage1 &&
    u_reset_cluster.stage2 == u_clock_root.u_core_reset.stage2));
  helper start_outside (!started || !run_start || !run_active);
  helper decide_in_run (!started || !u_sweep_ctrl.decide || run_active);
  helper active_in_run (!started || !sched_active[0] || run_active);
  helper decide_at_zero (!started || !u_sweep_ctrl.decide || countdown == 9'd0);
  helper start_at_one (!started || !list_start[0] || countdown == 9'd1);
  helper last_row_in_range (!started || !sched_active[0] || {1'b0, list_last_row[0]} < max_rows);
  helper start_active (!started || !list_start[0] || sched_active[0]);
  helper read_in_range (!started || !u_bank0.read_pending ||
    (sched_active[0] && row_limit == {1'b0, list_last_row[0]} && row_address <= row_limit));
  helper read_behind_countdown (!started || !(u_bank0.read_pending && list_enable[0] && !u_sweep_ctrl.decide) ||
    row_address + countdown == max_rows + 9'd8);
  helper start_not_ending (!started || !list_start[0] || !u_sweep_ctrl.ending);
  helper enable_in_run (!started || list_enable[0] == (run_active && !u_sweep_ctrl.ending));
  helper read_at_decide (!started || !(u_bank0.read_pending && u_sweep_ctrl.decide) || row_address == 9'd0);
  helper first_is_read (!started || !u_bank0.first_pending || u_bank0.read_pending);
  helper start_idle_bank (!started || !list_start[0] || !u_bank0.read_pending);
  helper first_not_sampled (!started || !u_bank0.first_pending || !u_bank0.read_sampled);
  helper first_sampled_alone (!started || !u_bank0.first_sampled || !u_bank0.list_valid);
  helper first_after_idle (!started || !u_bank0.list_first || !u_ctrl_a.list_valid_q);
  helper due_not_first (!started || !u_ctrl_a.continuation_due || !u_ctrl_a.list_first_q);
endmodule

config proof;
  design work.miter;
  default liblist original work;
  instance miter.u_ctrl_b liblist mutant work;
endconfig
