module tile_ctrl #(
  parameter int LANES = 16
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  input  logic                list_valid,
  input  logic                list_first,
  input  logic [16*LANES-1:0] list_data,
  input  logic                sched_active,
  input  logic [7:0]          sched_temperature,
  input  logic [11:0]         sched_penalty,
  input  logic [31:0]         sched_seed,
  input  logic                sched_seed_load,
  input  logic [1:0]          tile_id,

  output logic [16*LANES-1:0] row_data,
  output logic                row_first,
  output logic                gather_enable,
  output logic                gather_valid,
  output logic                gather_header,
  output logic                gather_last,
  output logic [6:0]          gather_spin,
  output logic                term_valid,
  output logic                sum_valid,
  output logic                sum_header,
  output logic [6:0]          sum_spin,
  output logic                accum_valid,
  output logic                accum_last,
  output logic [6:0]          accum_spin,

  output logic [7:0]          temperature,
  output logic [11:0]         penalty,
  output logic [31:0]         seed,
  output logic                seed_load,
  output logic [1:0]          tile_number
);

  logic       list_valid_q;
  logic       list_first_q;
  logic       active_q;
  logic       continuation_due;
  logic [7:0] header_count;
  logic [7:0] header_number;
  logic       row_taken;
  logic       row_continues;
  logic       row_header;
  logic       row_counted;
  logic       term_header;
  logic       term_last;
  logic [6:0] term_spin;
  logic       sum_last;
  logic       list_clk;
  logic       frame_clk;
  logic       term_clk;
  logic       sum_clk;
  logic       accum_clk;

  // port registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_valid_q <= 1'b0;
      list_first_q <= 1'b0;
      active_q <= 1'b0;
      seed_load <= 1'b0;
      tile_number <= 2'd0;
    end else begin
      list_valid_q <= list_valid;
      list_first_q <= list_first;
      active_q <= sched_active;
      seed_load <= sched_seed_load;
      tile_number <= tile_id;
    end
  end

  always_ff @(posedge clk) begin
    temperature <= sched_temperature;
    penalty <= sched_penalty;
    seed <= sched_seed;
  end

  // a row counts only while the registered sched_active is high, because
  // that register opens the list register's gate
  clock_gate u_list_gate (
    .clk(clk),
    .enable(active_q),
    .test_enable(scan_en),
    .gated_clk(list_clk)
  );

  always_ff @(posedge list_clk) begin
    row_data <= list_data;
  end

  // row framing
  assign row_taken = list_valid_q & active_q;
  assign row_continues = row_taken & ~list_first_q & continuation_due;
  assign row_header = row_taken & ~row_continues;
  assign row_first = row_taken & list_first_q;
  assign header_number = list_first_q ? 8'd0 : header_count;

  // a continuation row is counted with its header, which sits in the gather stage
  assign row_counted = row_continues ? gather_valid : ~header_number[7];
  assign gather_enable = row_taken & row_counted;
  assign gather_last = ~row_continues;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      continuation_due <= 1'b0;
      gather_valid <= 1'b0;
      term_valid <= 1'b0;
      sum_valid <= 1'b0;
      accum_valid <= 1'b0;
    end else begin
      continuation_due <= row_header & row_data[12];
      gather_valid <= gather_enable;
      term_valid <= gather_valid;
      sum_valid <= term_valid;
      accum_valid <= sum_valid;
    end
  end

  // the header count stops at 128 because an uncounted header leaves this
  // gate closed
  clock_gate u_frame_gate (
    .clk(clk),
    .enable(gather_enable | !rst_n),
    .test_enable(scan_en),
    .gated_clk(frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      header_count <= 8'd0;
    end else if (row_header) begin
      header_count <= header_number + 8'd1;
    end
  end

  always_ff @(posedge frame_clk) begin
    gather_header <= row_header;
    if (row_header) begin
      gather_spin <= header_number[6:0];
    end
  end

  // spin tags down the pipeline
  clock_gate u_term_gate (
    .clk(clk),
    .enable(gather_valid),
    .test_enable(scan_en),
    .gated_clk(term_clk)
  );

  always_ff @(posedge term_clk) begin
    term_header <= gather_header;
    term_last <= gather_last;
    term_spin <= gather_spin;
  end

  clock_gate u_sum_gate (
    .clk(clk),
    .enable(term_valid),
    .test_enable(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_header <= term_header;
    sum_last <= term_last;
    sum_spin <= term_spin;
  end

  clock_gate u_accum_gate (
    .clk(clk),
    .enable(sum_valid),
    .test_enable(scan_en),
    .gated_clk(accum_clk)
  );

  always_ff @(posedge accum_clk) begin
    accum_last <= sum_last;
    accum_spin <= sum_spin;
  end

  // framing checks
  rows_only_when_active: assert property (
    @(posedge clk) disable iff (!rst_n)
    list_valid_q |-> active_q
  );

  count_in_range: assert property (
    @(posedge clk) disable iff (!rst_n)
    header_count <= 8'd128
  );

  continuation_behind_header: assert property (
    @(posedge clk) disable iff (!rst_n)
    sum_valid && !sum_header |-> accum_valid && !accum_last && accum_spin == sum_spin
  );

endmodule
