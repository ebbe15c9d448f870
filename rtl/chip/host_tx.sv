module host_tx (
  input  logic        scan_en,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        link_open,
  input  logic        tx_push,
  input  logic [15:0] tx_data,
  output logic [4:0]  tx_space,

  input  logic        host_clk,
  input  logic        host_rst_n,
  input  logic        host_link_open,
  input  logic        credit_received,
  input  logic        credit_return,
  output logic [15:0] host_out_data,
  output logic        host_out_valid,
  output logic        host_out_credit
);

  logic        link_seen;
  logic [4:0]  fifo_space;
  logic        fifo_empty;
  logic [15:0] fifo_data;
  logic [5:0]  output_credits;
  logic        word_send;

  // The link state is registered here before its use at this end of the
  // band, so the core side follows a link reset one edge late. A word pushed
  // in that edge is cleared with the rest, while the host side is still closed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      link_seen <= 1'b0;
    end else begin
      link_seen <= link_open;
    end
  end

  async_fifo #(
    .WIDTH(16),
    .DEPTH(16)
  ) u_fifo (
    .scan_en(scan_en),
    .write_clk(clk),
    .write_rst_n(rst_n),
    .write_clear(!link_seen),
    .write_enable(tx_push),
    .write_data(tx_data),
    .write_space(fifo_space),
    .read_clk(host_clk),
    .read_rst_n(host_rst_n),
    .read_clear(1'b0),
    .read_enable(word_send),
    .read_empty(fifo_empty),
    .read_data(fifo_data)
  );

  // free entries, registered for the run to the packet engine
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_space <= '0;
    end else if (!link_seen) begin
      tx_space <= '0;
    end else begin
      tx_space <= fifo_space;
    end
  end

  // output credits from the host
  assign word_send = host_link_open && !fifo_empty && (output_credits != '0);

  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      output_credits <= '0;
    end else begin
      output_credits <= output_credits + 6'(credit_received && host_link_open) - 6'(word_send);
    end
  end

  // link registers at the east pads
  always_ff @(posedge host_clk or negedge host_rst_n) begin
    if (!host_rst_n) begin
      host_out_valid <= 1'b0;
      host_out_credit <= 1'b0;
      host_out_data <= '0;
    end else begin
      host_out_valid <= word_send;
      host_out_credit <= credit_return;
      if (word_send) begin
        host_out_data <= fifo_data;
      end
    end
  end

endmodule
