// tile_ctrl and spin_decide as the chip drives them, the reset through
// reset_sync in func mode; everything else that reaches them is free
module tile_context (
  input  logic         clk,
  input  logic         rst_pin_n,
  input  logic         list_valid,
  input  logic         list_first,
  input  logic [255:0] list_data,
  input  logic         sched_active,
  input  logic [7:0]   sched_temperature,
  input  logic [11:0]  sched_penalty,
  input  logic [31:0]  sched_seed,
  input  logic         sched_seed_load,
  input  logic [1:0]   tile_id,
  input  logic [511:0] current,
  input  logic [15:0]  accum_value,
  input  logic [11:0]  noise,
  output logic [400:0] outputs
);
  logic rst_n;
  logic [255:0] row_data;
  logic row_first, gather_enable, gather_valid, gather_header, gather_last, term_valid;
  logic sum_valid, sum_header, accum_valid, accum_last, seed_load;
  logic [6:0] gather_spin, sum_spin, accum_spin, bcast_out_index;
  logic [7:0] temperature;
  logic [11:0] penalty;
  logic [31:0] seed;
  logic [1:0] tile_number;
  logic bcast_out_valid, bcast_out_state;

  reset_sync u_reset (.clk(clk), .rst_in_n(rst_pin_n), .test_mode(1'b0), .rst_out_n(rst_n));

  tile_ctrl u_ctrl (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .list_valid(list_valid),
    .list_first(list_first), .list_data(list_data), .sched_active(sched_active),
    .sched_temperature(sched_temperature), .sched_penalty(sched_penalty), .sched_seed(sched_seed),
    .sched_seed_load(sched_seed_load), .tile_id(tile_id), .row_data(row_data), .row_first(row_first),
    .gather_enable(gather_enable), .gather_valid(gather_valid), .gather_header(gather_header),
    .gather_last(gather_last), .gather_spin(gather_spin), .term_valid(term_valid), .sum_valid(sum_valid),
    .sum_header(sum_header), .sum_spin(sum_spin), .accum_valid(accum_valid), .accum_last(accum_last),
    .accum_spin(accum_spin), .temperature(temperature), .penalty(penalty), .seed(seed),
    .seed_load(seed_load), .tile_number(tile_number));

  spin_decide u_decide (.clk(clk), .rst_n(rst_n), .scan_en(1'b0), .current(current),
    .tile_id(tile_number), .sum_valid(sum_valid), .sum_spin(sum_spin), .accum_valid(accum_valid),
    .accum_last(accum_last), .accum_spin(accum_spin), .accum_value(accum_value), .penalty(penalty),
    .noise(noise), .bcast_out_valid(bcast_out_valid), .bcast_out_index(bcast_out_index),
    .bcast_out_state(bcast_out_state));

  // all that the rest of the tile reads; accum_valid goes to spin_decide alone
  assign outputs = {row_data, row_first, gather_enable, gather_valid, gather_header, gather_last,
                    gather_spin, term_valid, sum_valid, sum_header, sum_spin, temperature, seed,
                    seed_load, tile_number, bcast_out_valid, bcast_out_index, bcast_out_state};
endmodule

module miter (
  input logic         clk,
  input logic         rst_pin_n,
  input logic         list_valid,
  input logic         list_first,
  input logic [255:0] list_data,
  input logic         sched_active,
  input logic [7:0]   sched_temperature,
  input logic [11:0]  sched_penalty,
  input logic [31:0]  sched_seed,
  input logic         sched_seed_load,
  input logic [1:0]   tile_id,
  input logic [511:0] current,
  input logic [15:0]  accum_value,
  input logic [11:0]  noise
);
  logic [400:0] outputs_a, outputs_b;

  tile_context a (.clk, .rst_pin_n, .list_valid, .list_first, .list_data, .sched_active,
    .sched_temperature, .sched_penalty, .sched_seed, .sched_seed_load, .tile_id, .current,
    .accum_value, .noise, .outputs(outputs_a));
  tile_context b (.clk, .rst_pin_n, .list_valid, .list_first, .list_data, .sched_active,
    .sched_temperature, .sched_penalty, .sched_seed, .sched_seed_load, .tile_id, .current,
    .accum_value, .noise, .outputs(outputs_b));

  (* gclk *) logic global_clock;
  logic started = 1'b0;
  always_ff @(posedge global_clock) started <= 1'b1;

  // both power up alike and in reset; accum_valid and field_valid, which the
  // two mutants leave without reset, may power up apart
  given in_reset (started || !rst_pin_n);
  given same_start (started || (
    a.u_reset.stage1 == b.u_reset.stage1 && a.u_reset.stage2 == b.u_reset.stage2 &&
    a.u_ctrl.list_valid_q == b.u_ctrl.list_valid_q && a.u_ctrl.list_first_q == b.u_ctrl.list_first_q &&
    a.u_ctrl.active_q == b.u_ctrl.active_q && a.u_ctrl.seed_load == b.u_ctrl.seed_load &&
    a.u_ctrl.tile_number == b.u_ctrl.tile_number && a.u_ctrl.temperature == b.u_ctrl.temperature &&
    a.u_ctrl.penalty == b.u_ctrl.penalty && a.u_ctrl.seed == b.u_ctrl.seed &&
    a.u_ctrl.row_data == b.u_ctrl.row_data && a.u_ctrl.continuation_due == b.u_ctrl.continuation_due &&
    a.u_ctrl.gather_valid == b.u_ctrl.gather_valid && a.u_ctrl.term_valid == b.u_ctrl.term_valid &&
    a.u_ctrl.sum_valid == b.u_ctrl.sum_valid && a.u_ctrl.header_count == b.u_ctrl.header_count &&
    a.u_ctrl.gather_header == b.u_ctrl.gather_header && a.u_ctrl.gather_spin == b.u_ctrl.gather_spin &&
    a.u_ctrl.term_header == b.u_ctrl.term_header && a.u_ctrl.term_last == b.u_ctrl.term_last &&
    a.u_ctrl.term_spin == b.u_ctrl.term_spin && a.u_ctrl.sum_header == b.u_ctrl.sum_header &&
    a.u_ctrl.sum_last == b.u_ctrl.sum_last && a.u_ctrl.sum_spin == b.u_ctrl.sum_spin &&
    a.u_ctrl.accum_last == b.u_ctrl.accum_last && a.u_ctrl.accum_spin == b.u_ctrl.accum_spin &&
    a.u_decide.own_state == b.u_decide.own_state && a.u_decide.field_partial == b.u_decide.field_partial &&
    a.u_decide.field_noise == b.u_decide.field_noise && a.u_decide.field_spin == b.u_decide.field_spin &&
    a.u_decide.field_old == b.u_decide.field_old && a.u_decide.bcast_out_valid == b.u_decide.bcast_out_valid &&
    a.u_decide.bcast_out_index == b.u_decide.bcast_out_index &&
    a.u_decide.bcast_out_state == b.u_decide.bcast_out_state &&
    a.u_ctrl.u_list_gate.u_cell.open == b.u_ctrl.u_list_gate.u_cell.open &&
    a.u_ctrl.u_frame_gate.u_cell.open == b.u_ctrl.u_frame_gate.u_cell.open &&
    a.u_ctrl.u_term_gate.u_cell.open == b.u_ctrl.u_term_gate.u_cell.open &&
    a.u_ctrl.u_sum_gate.u_cell.open == b.u_ctrl.u_sum_gate.u_cell.open &&
    a.u_ctrl.u_accum_gate.u_cell.open == b.u_ctrl.u_accum_gate.u_cell.open &&
    a.u_decide.u_field_gate.u_cell.open == b.u_decide.u_field_gate.u_cell.open &&
    a.u_decide.u_decide_gate.u_cell.open == b.u_decide.u_decide_gate.u_cell.open));

  fact outputs (!started || outputs_a == outputs_b);

  // the state agrees, but for the two unreset registers, which agree once the
  // reset is released, and the field registers, which count only while
  // field_valid is set
  helper reset_state (!started || (a.u_reset.stage1 == b.u_reset.stage1 && a.u_reset.stage2 == b.u_reset.stage2));
  helper reset_order (!started || !a.u_reset.stage2 || a.u_reset.stage1);
  helper ctrl_state (!started || (
    a.u_ctrl.list_valid_q == b.u_ctrl.list_valid_q && a.u_ctrl.list_first_q == b.u_ctrl.list_first_q &&
    a.u_ctrl.active_q == b.u_ctrl.active_q && a.u_ctrl.seed_load == b.u_ctrl.seed_load &&
    a.u_ctrl.tile_number == b.u_ctrl.tile_number && a.u_ctrl.temperature == b.u_ctrl.temperature &&
    a.u_ctrl.penalty == b.u_ctrl.penalty && a.u_ctrl.seed == b.u_ctrl.seed &&
    a.u_ctrl.row_data == b.u_ctrl.row_data && a.u_ctrl.continuation_due == b.u_ctrl.continuation_due &&
    a.u_ctrl.gather_valid == b.u_ctrl.gather_valid && a.u_ctrl.term_valid == b.u_ctrl.term_valid &&
    a.u_ctrl.sum_valid == b.u_ctrl.sum_valid && a.u_ctrl.header_count == b.u_ctrl.header_count &&
    a.u_ctrl.gather_header == b.u_ctrl.gather_header && a.u_ctrl.gather_spin == b.u_ctrl.gather_spin &&
    a.u_ctrl.term_header == b.u_ctrl.term_header && a.u_ctrl.term_last == b.u_ctrl.term_last &&
    a.u_ctrl.term_spin == b.u_ctrl.term_spin && a.u_ctrl.sum_header == b.u_ctrl.sum_header &&
    a.u_ctrl.sum_last == b.u_ctrl.sum_last && a.u_ctrl.sum_spin == b.u_ctrl.sum_spin &&
    a.u_ctrl.accum_last == b.u_ctrl.accum_last && a.u_ctrl.accum_spin == b.u_ctrl.accum_spin));
  helper ctrl_gates (!started || (
    a.u_ctrl.u_list_gate.u_cell.open == b.u_ctrl.u_list_gate.u_cell.open &&
    a.u_ctrl.u_frame_gate.u_cell.open == b.u_ctrl.u_frame_gate.u_cell.open &&
    a.u_ctrl.u_term_gate.u_cell.open == b.u_ctrl.u_term_gate.u_cell.open &&
    a.u_ctrl.u_sum_gate.u_cell.open == b.u_ctrl.u_sum_gate.u_cell.open &&
    a.u_ctrl.u_accum_gate.u_cell.open == b.u_ctrl.u_accum_gate.u_cell.open));
  helper decide_state (!started || (
    a.u_decide.own_state == b.u_decide.own_state && a.u_decide.bcast_out_valid == b.u_decide.bcast_out_valid &&
    a.u_decide.bcast_out_index == b.u_decide.bcast_out_index &&
    a.u_decide.bcast_out_state == b.u_decide.bcast_out_state &&
    a.u_decide.u_decide_gate.u_cell.open == b.u_decide.u_decide_gate.u_cell.open));
  helper unreset_after_reset (!started || !a.rst_n || (a.u_ctrl.accum_valid == b.u_ctrl.accum_valid &&
    a.u_decide.field_valid == b.u_decide.field_valid &&
    a.u_decide.u_field_gate.u_cell.open == b.u_decide.u_field_gate.u_cell.open));
  helper unreset_flushed (!started || a.rst_n || !a.u_reset.stage1 ||
    (!b.u_ctrl.accum_valid && !b.u_decide.field_valid && !a.u_ctrl.accum_valid && !a.u_decide.field_valid));
  helper field_state (!started || !a.u_decide.field_valid || (
    a.u_decide.field_partial == b.u_decide.field_partial && a.u_decide.field_noise == b.u_decide.field_noise &&
    a.u_decide.field_spin == b.u_decide.field_spin && a.u_decide.field_old == b.u_decide.field_old));
endmodule

config proof;
  design work.miter;
  default liblist work;
  instance miter.a liblist original work;
  instance miter.b liblist mutant work;
endconfig
