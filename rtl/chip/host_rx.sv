module host_rx (
  input  logic        scan_en,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_link_open,
  input  logic [15:0] host_in_data,
  input  logic        host_in_valid,
  input  logic        host_in_credit,
  output logic        credit_return,
  output logic        credit_received,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_open,
  output logic        rx_valid,
  output logic [15:0] rx_data,
  input  logic        rx_take
);

  logic [15:0] data_in;
  logic        valid_in;
  logic        word_write;
  logic [4:0]  fifo_space;
  logic [4:0]  unused_credits;
  logic        fifo_empty;
  logic [15:0] fifo_data;
  logic        fifo_read;

  // link registers at the west pads
  always_ff @(posedge host_clk) begin
    data_in <= host_in_data;
  end

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      valid_in <= 1'b0;
      credit_received <= 1'b0;
    end else begin
      valid_in <= host_in_valid;
      credit_received <= host_in_credit;
    end
  end

  // words arriving before the link opens are dropped
  assign word_write = valid_in && host_link_open;

  async_fifo #(
    .WIDTH(16),
    .DEPTH(16)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(host_clk),
    .write_rst_n(host_rst_n),
    .write_clear(1'b0),
    .write_enable(word_write),
    .write_data(data_in),
    .write_space(fifo_space),
    .read_clk(clk),
    .read_rst_n(rst_n),
    .read_clear(!link_open),
    .read_enable(fifo_read),
    .read_empty(fifo_empty),
    .read_data(fifo_data)
  );

  // receive credits
  // the credit leaves through a register in host_tx, beside its east pad
  assign credit_return = host_link_open && (unused_credits < fifo_space);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      unused_credits <= '0;
    end else begin
      unused_credits <= unused_credits + 5'(credit_return) - 5'(word_write);
    end
  end

  // word register ahead of the packet engine
  assign fifo_read = link_open && !fifo_empty && (!rx_valid || rx_take);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_valid <= 1'b0;
    end else if (!link_open) begin
      rx_valid <= 1'b0;
    end else if (fifo_read) begin
      rx_valid <= 1'b1;
    end else if (rx_take) begin
      rx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_read) begin
      rx_data <= fifo_data;
    end
  end

endmodule
