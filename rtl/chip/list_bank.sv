module list_bank #(
  parameter int BANKS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  list_start,
  input  logic                  list_enable,
  input  logic [7:0]            last_row,

  input  logic                  load_row,
  input  logic                  load_entry,
  input  logic [15:0]           load_word,
  input  logic                  write_request,
  input  logic [2:0]            write_bank,

  output logic                  list_valid,
  output logic                  list_first,
  output logic [64*BANKS-1:0]   list_data
);

  logic             clk_control;
  logic             control_enable;
  logic             advance;
  logic [7:0]       row_address;
  logic [7:0]       row_limit;
  logic             write_pending;
  logic [2:0]       pending_bank;
  logic [7:0]       pending_row;
  logic             read_pending;
  logic             first_pending;
  logic             read_sampled;
  logic             first_sampled;
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0] bank_write;
  logic [63:0]      bank_data;

  // the sequencer drains to idle before its gate closes, and is clocked through reset
  assign control_enable = list_start || load_row || load_entry || write_request || write_pending || read_pending || read_sampled || list_valid || (bank_enable != '0) || !rst_n;

  clock_gate u_gate_control (
    .clk(clk),
    .enable(control_enable),
    .test_enable(scan_en),
    .gated_clk(clk_control)
  );

  // list writes arrive word by word from the far end of the band: the row
  // word, then the entries, shifted in from the top, and the request with the
  // last entry. A write reaches its SRAM one edge after its request.
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      write_pending <= 1'b0;
    end else begin
      write_pending <= write_request;
    end
  end

  always_ff @(posedge clk_control) begin
    if (load_row) begin
      pending_row <= load_word[7:0];
    end

    if (load_entry) begin
      bank_data <= {load_word, bank_data[63:16]};
    end

    if (write_request) begin
      pending_bank <= write_bank;
    end

    if (list_start) begin
      row_limit <= last_row;
    end
  end

  // row sequencer and SRAM input registers
  assign advance = read_pending && list_enable && (row_address != row_limit);

  // The SRAM address has no reset: an assertion of rst_n clears only the
  // enables, so that the address stays put through the macro's hold window
  // and only the row that a write meets is at risk. Every access loads it at
  // the edge that raises the bank's enable.
  always_ff @(posedge clk_control) begin
    if (list_start) begin
      row_address <= '0;
    end else if (advance) begin
      row_address <= row_address + 8'd1;
    end else if (write_pending) begin
      row_address <= pending_row;
    end
  end

  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      first_pending <= 1'b0;
      bank_enable <= '0;
      bank_write <= '0;
    end else begin
      read_pending <= list_start || advance;
      first_pending <= list_start;

      for (int b = 0; b < BANKS; b++) begin
        bank_enable[b] <= list_start || advance || (write_pending && (pending_bank == 3'(b)));
        bank_write[b] <= write_pending && (pending_bank == 3'(b));
      end
    end
  end

  // row tags, aligned with the capture registers
  always_ff @(posedge clk_control or negedge rst_n) begin
    if (!rst_n) begin
      read_sampled <= 1'b0;
      first_sampled <= 1'b0;
      list_valid <= 1'b0;
      list_first <= 1'b0;
    end else begin
      read_sampled <= read_pending;
      first_sampled <= first_pending;
      list_valid <= read_sampled && list_enable;
      list_first <= first_sampled && list_enable;
    end
  end

  // banks, each with its own clock gate and capture register
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        bank_clk;
    logic [63:0] read_data;
    logic [63:0] captured;

    clock_gate u_gate (
      .clk(clk),
      .enable(bank_enable[b] || read_sampled),
      .test_enable(scan_en),
      .gated_clk(bank_clk)
    );

    list_sram u_sram (
      .clk(bank_clk),
      .enable(bank_enable[b]),
      .write(bank_write[b]),
      .read(read_pending),
      .address(row_address),
      .write_data(bank_data),
      .read_data(read_data)
    );

    always_ff @(posedge bank_clk) begin
      captured <= read_data;
    end

    assign list_data[64*b +: 64] = captured;
  end

endmodule
