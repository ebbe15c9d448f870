module spin_decide (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [511:0] current,
  input  logic [1:0]   tile_id,
  input  logic         sum_valid,
  input  logic [6:0]   sum_spin,
  input  logic         accum_valid,
  input  logic         accum_last,
  input  logic [6:0]   accum_spin,
  input  logic [15:0]  accum_value,
  input  logic [11:0]  penalty,
  input  logic [11:0]  noise,
  output logic         bcast_out_valid,
  output logic [6:0]   bcast_out_index,
  output logic         bcast_out_state
);

  logic        own_state;
  logic        field_enable;
  logic        field_valid;
  logic [15:0] field_partial;
  logic [11:0] field_noise;
  logic [6:0]  field_spin;
  logic        field_old;
  logic [15:0] penalty_operand;
  logic [15:0] field_total;
  logic        decision;
  logic        field_clk;
  logic        decide_clk;

  // old state of the spin
  always_ff @(posedge clk) begin
    if (sum_valid) begin
      own_state <= current[{tile_id, sum_spin}];
    end
  end

  // -P is formed as ~P with a carry in, to keep a separate negate out of
  // the add
  assign penalty_operand = own_state ? {4'd0, penalty} : ~{4'd0, penalty};
  assign field_enable = accum_valid & accum_last;

  clock_gate u_field_gate (
    .clk(clk),
    .enable(field_enable),
    .test_enable(scan_en),
    .gated_clk(field_clk)
  );

  always_ff @(posedge field_clk) begin
    field_partial <= accum_value + penalty_operand + {15'd0, ~own_state};
    field_noise <= noise;
    field_spin <= accum_spin;
    field_old <= own_state;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      field_valid <= 1'b0;
      bcast_out_valid <= 1'b0;
    end else begin
      field_valid <= field_enable;
      bcast_out_valid <= field_valid;
    end
  end

  // the noise is added in the decision stage because its product takes
  // most of a cycle
  assign field_total = field_partial + {{4{field_noise[11]}}, field_noise};

  // sign decision
  assign decision = (field_total == 16'd0) ? field_old : ~field_total[15];

  clock_gate u_decide_gate (
    .clk(clk),
    .enable(field_valid | !rst_n),
    .test_enable(scan_en),
    .gated_clk(decide_clk)
  );

  always_ff @(posedge decide_clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_out_index <= 7'd0;
      bcast_out_state <= 1'b0;
    end else begin
      bcast_out_index <= field_spin;
      bcast_out_state <= decision;
    end
  end

endmodule
