module noise_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        seed_load,
  input  logic [31:0] seed,
  input  logic [1:0]  tile_id,
  input  logic        step,
  input  logic [7:0]  temperature,
  output logic [11:0] noise
);

  logic [31:0]        state;
  logic [31:0]        key;
  logic [31:0]        mixed_left;
  logic [31:0]        mixed_right;
  logic [31:0]        stepped;
  logic               state_clk;
  logic signed [7:0]  sample;
  logic signed [8:0]  scale;
  logic signed [15:0] product;

  // per-tile seed offset
  always_comb begin
    case (tile_id)
      2'd0: key = 32'h0000_0000;
      2'd1: key = 32'h9E37_79B9;
      2'd2: key = 32'h3C6E_F372;
      default: key = 32'hDAA6_6D2B;
    endcase
  end

  // xorshift 13, 17, 5
  assign mixed_left = state ^ (state << 13);
  assign mixed_right = mixed_left ^ (mixed_left >> 17);
  assign stepped = mixed_right ^ (mixed_right << 5);

  clock_gate u_gate (
    .clk(clk),
    .enable(seed_load | step | !rst_n),
    .test_enable(scan_en),
    .gated_clk(state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= 32'd0;
    end else if (seed_load) begin
      state <= seed ^ key;
    end else begin
      state <= stepped;
    end
  end

  // noise product
  assign sample = state[7:0];
  assign scale = {1'b0, temperature};
  assign product = sample * scale;
  assign noise = 12'(product >>> 4);

endmodule
