// sweep_ctrl against its mutated copy, with every input free
module miter (
  input logic        clk,
  input logic        rst_n,
  input logic        scan_en,
  input logic        run_start,
  input logic        run_stop,
  input logic        done_clear,
  input logic [15:0] sweep_count,
  input logic [15:0] sweeps_per_step,
  input logic [7:0]  temperature,
  input logic [7:0]  temperature_scale,
  input logic [11:0] penalty,
  input logic [7:0]  penalty_scale,
  input logic [31:0] seed,
  input logic [35:0] list_rows
);
  logic [148:0] outputs_a, outputs_b;

  sweep_ctrl u_a (.clk, .rst_n, .scan_en, .run_start, .run_stop, .done_clear, .sweep_count,
    .sweeps_per_step, .temperature, .temperature_scale, .penalty, .penalty_scale, .seed, .list_rows,
    .run_active(outputs_a[0]), .running(outputs_a[1]), .done(outputs_a[2]), .sweeps_done(outputs_a[18:3]),
    .run_cycles(outputs_a[50:19]), .temperature_now(outputs_a[58:51]), .penalty_now(outputs_a[70:59]),
    .sched_active(outputs_a[74:71]), .sched_swap(outputs_a[75]), .sched_seed(outputs_a[107:76]),
    .sched_seed_load(outputs_a[108]), .list_start(outputs_a[112:109]), .list_enable(outputs_a[116:113]),
    .list_last_row(outputs_a[148:117]));

  sweep_ctrl u_b (.clk, .rst_n, .scan_en, .run_start, .run_stop, .done_clear, .sweep_count,
    .sweeps_per_step, .temperature, .temperature_scale, .penalty, .penalty_scale, .seed, .list_rows,
    .run_active(outputs_b[0]), .running(outputs_b[1]), .done(outputs_b[2]), .sweeps_done(outputs_b[18:3]),
    .run_cycles(outputs_b[50:19]), .temperature_now(outputs_b[58:51]), .penalty_now(outputs_b[70:59]),
    .sched_active(outputs_b[74:71]), .sched_swap(outputs_b[75]), .sched_seed(outputs_b[107:76]),
    .sched_seed_load(outputs_b[108]), .list_start(outputs_b[112:109]), .list_enable(outputs_b[116:113]),
    .list_last_row(outputs_b[148:117]));

  (* gclk *) logic global_clock;
  logic started = 1'b0;
  always_ff @(posedge global_clock) started <= 1'b1;

  // both start in reset, with their gates' latches alike
  given in_reset (started || !rst_n);
  given same_gate (started || u_a.u_gate.u_cell.open == u_b.u_gate.u_cell.open);

  fact outputs (!started || outputs_a == outputs_b);

  // the state agrees, and penalty_high agrees in the cycle after a step's
  // decision, when it is read; in the decision's cycle the mutant already
  // holds what the original loads then
  helper schedule (!started || (
    u_a.step_interval == u_b.step_interval && u_a.temperature_factor == u_b.temperature_factor &&
    u_a.penalty_factor == u_b.penalty_factor && u_a.max_rows == u_b.max_rows &&
    u_a.sched_seed == u_b.sched_seed && u_a.list_last_row == u_b.list_last_row &&
    u_a.run_active == u_b.run_active && u_a.running == u_b.running && u_a.starting == u_b.starting &&
    u_a.first_swap == u_b.first_swap && u_a.ending == u_b.ending && u_a.stop_pending == u_b.stop_pending &&
    u_a.countdown == u_b.countdown && u_a.decide == u_b.decide && u_a.sweeps_left == u_b.sweeps_left &&
    u_a.sched_active == u_b.sched_active && u_a.sched_swap == u_b.sched_swap &&
    u_a.sched_seed_load == u_b.sched_seed_load && u_a.swap_next == u_b.swap_next &&
    u_a.list_start == u_b.list_start && u_a.list_enable == u_b.list_enable));
  helper counters (!started || (
    u_a.sweeps_done == u_b.sweeps_done && u_a.run_cycles == u_b.run_cycles &&
    u_a.cycles_low_full == u_b.cycles_low_full && u_a.done == u_b.done));
  helper steps (!started || (
    u_a.steps_left == u_b.steps_left && u_a.step_stage == u_b.step_stage &&
    u_a.temperature_low == u_b.temperature_low && u_a.temperature_high == u_b.temperature_high &&
    u_a.penalty_low == u_b.penalty_low && u_a.temperature_stepped == u_b.temperature_stepped &&
    u_a.penalty_increment == u_b.penalty_increment && u_a.penalty_addend == u_b.penalty_addend &&
    u_a.temperature_fixed == u_b.temperature_fixed && u_a.penalty_fixed == u_b.penalty_fixed));
  helper gate (!started || u_a.u_gate.u_cell.open == u_b.u_gate.u_cell.open);
  helper gate_open_in_run (!started || !u_a.run_active || u_a.u_gate.u_cell.open);
  helper rows_in_range (!started || u_a.max_rows <= 9'd256);
  helper decide_at_zero (!started || !u_a.decide || u_a.countdown == 9'd0);
  helper stage_0 (!started || !u_a.step_stage[0] || u_a.countdown == u_a.max_rows + 9'd7);
  helper stage_1 (!started || !u_a.step_stage[1] || u_a.countdown == u_a.max_rows + 9'd6);
  helper stage_2 (!started || !u_a.step_stage[2] || u_a.countdown == u_a.max_rows + 9'd5);
  helper penalty_read (!started || !u_a.step_stage[0] || u_a.penalty_high == u_b.penalty_high);
  helper penalty_held (!started || !u_a.decide ||
    u_b.penalty_high == 24'(u_a.penalty_fixed) * 24'(u_a.penalty_factor[7:4]));
endmodule

config proof;
  design work.miter;
  default liblist work;
  instance miter.u_a liblist original work;
  instance miter.u_b liblist mutant work;
endconfig
