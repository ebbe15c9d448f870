module async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 16,
  localparam int ADDRESS_BITS = $clog2(DEPTH)
) (
  input  logic                  scan_en,

  input  logic                  write_clk,
  input  logic                  write_rst_n,
  input  logic                  write_clear,
  input  logic                  write_enable,
  input  logic [WIDTH-1:0]      write_data,
  output logic [ADDRESS_BITS:0] write_space,

  input  logic                  read_clk,
  input  logic                  read_rst_n,
  input  logic                  read_clear,
  input  logic                  read_enable,
  output logic                  read_empty,
  output logic [WIDTH-1:0]      read_data
);

  logic [ADDRESS_BITS:0]           write_binary;
  logic [ADDRESS_BITS:0]           write_binary_next;
  logic [ADDRESS_BITS:0]           write_gray;
  logic [ADDRESS_BITS:0]           write_gray_synced;
  logic [ADDRESS_BITS:0]           read_binary;
  logic [ADDRESS_BITS:0]           read_binary_next;
  logic [ADDRESS_BITS:0]           read_gray;
  logic [ADDRESS_BITS:0]           read_gray_synced;
  logic [ADDRESS_BITS:0]           read_binary_synced;
  logic [DEPTH-1:0][WIDTH-1:0]     entries;

  // storage, one clock gate per entry
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    clock_gate u_gate (
      .clk(write_clk),
      .enable(write_enable && (write_binary[ADDRESS_BITS-1:0] == ADDRESS_BITS'(i))),
      .test_enable(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entries[i] = word;
  end

  // write pointer
  assign write_binary_next = write_binary + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_clear) begin
      write_binary <= '0;
      write_gray <= '0;
    end else if (write_enable) begin
      write_binary <= write_binary_next;
      write_gray <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_read_pointer_sync (
    .clk(write_clk),
    .rst_n(write_rst_n),
    .async_in(read_gray),
    .sync_out(read_gray_synced)
  );

  always_comb begin
    read_binary_synced[ADDRESS_BITS] = read_gray_synced[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      read_binary_synced[i] = read_binary_synced[i+1] ^ read_gray_synced[i];
    end
  end

  assign write_space = (ADDRESS_BITS + 1)'(DEPTH) - (write_binary - read_binary_synced);

  // read pointer
  assign read_binary_next = read_binary + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_clear) begin
      read_binary <= '0;
      read_gray <= '0;
    end else if (read_enable) begin
      read_binary <= read_binary_next;
      read_gray <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_write_pointer_sync (
    .clk(read_clk),
    .rst_n(read_rst_n),
    .async_in(write_gray),
    .sync_out(write_gray_synced)
  );

  assign read_empty = (read_gray == write_gray_synced);
  assign read_data = entries[read_binary[ADDRESS_BITS-1:0]];

endmodule
