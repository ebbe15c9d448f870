module packet_engine #(
  parameter int BANKS = 4
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            link_open,

  input  logic            rx_valid,
  input  logic [15:0]     rx_data,
  output logic            rx_take,

  input  logic [4:0]      tx_space,
  output logic            tx_push,
  output logic [15:0]     tx_data,

  output logic            run_start,
  output logic            run_stop,
  output logic            done_clear,
  input  logic            run_active,
  input  logic            running,
  input  logic            done,
  input  logic [15:0]     sweeps_done,
  input  logic [31:0]     run_cycles,
  input  logic [7:0]      temperature_now,
  input  logic [11:0]     penalty_now,

  output logic [15:0]     sweep_count,
  output logic [15:0]     sweeps_per_step,
  output logic [7:0]      temperature,
  output logic [7:0]      temperature_scale,
  output logic [11:0]     penalty,
  output logic [7:0]      penalty_scale,
  output logic [31:0]     seed,
  output logic [3:0][8:0] list_rows,

  output logic [3:0]      list_write,
  output logic [2:0]      list_write_bank,
  output logic [3:0]      list_load_row,
  output logic [3:0]      list_load_entry,
  output logic [15:0]     list_load_word,

  output logic            state_write_valid,
  output logic [1:0]      state_write_tile,
  output logic [6:0]      state_write_index,
  output logic            state_write_bit,
  output logic [2:0]      state_read_index,
  input  logic [3:0][15:0] state_read_data,

  output logic            trunk_request
);

  typedef enum logic [2:0] {
    FRAME_HEADER,
    FRAME_REGISTER_VALUE,
    FRAME_LIST_ROW,
    FRAME_LIST_ENTRY,
    FRAME_STATE_WORD,
    FRAME_REPLY_CODE,
    FRAME_REPLY_VALUE,
    FRAME_STATE_READ
  } frame_t;

  typedef enum logic [1:0] {
    REPLY_REGISTER,
    REPLY_STATE,
    REPLY_BUSY
  } reply_t;

  frame_t          frame;
  reply_t          reply_kind;
  logic [4:0]      word_count;
  logic [7:0]      register_address;
  logic [1:0]      list_tile;
  logic            write_reject;
  logic            start_error;
  logic            bad_opcode;
  logic            rejected;
  logic            in_run;
  logic            word_ready;
  logic [3:0]      opcode;
  logic            header_take;
  logic            register_write;
  logic            config_write;
  logic            clk_config;
  logic [15:0]     register_value;
  logic [15:0]     reply_code;
  logic [4:0]      tx_space_seen;
  logic            push_issued;
  logic            push_late;
  logic            push_later;
  logic [2:0]      pushes_pending;
  logic            room;
  logic            reply_push;
  logic [5:0]      read_word;
  logic [2:0]      read_tag;
  logic [2:0][1:0] read_tile;
  logic            read_issue;
  logic            spin_load;
  logic            spin_busy;
  logic [3:0]      spin_remaining;
  logic [15:0]     spin_bits;
  logic            list_last_word;
  logic            list_word;
  logic            clk_load;
  logic [1:0]      trunk_hold;

  assign in_run = run_active || run_start;
  assign opcode = rx_data[15:12];

  // word intake
  // a header waits for the last state word to leave, so neither a swap nor a
  // state read can overtake a host state write
  always_comb begin
    case (frame)
      FRAME_HEADER,
      FRAME_STATE_WORD: word_ready = !spin_busy;
      FRAME_REGISTER_VALUE,
      FRAME_LIST_ROW,
      FRAME_LIST_ENTRY: word_ready = 1'b1;
      default: word_ready = 1'b0;
    endcase
  end

  assign rx_take = rx_valid && word_ready && link_open;
  assign header_take = rx_take && (frame == FRAME_HEADER);
  assign register_write = rx_take && (frame == FRAME_REGISTER_VALUE);
  assign list_last_word = rx_take && (frame == FRAME_LIST_ENTRY) && (word_count[1:0] == 2'd3);
  assign spin_load = rx_take && (frame == FRAME_STATE_WORD) && !write_reject;
  assign list_word = rx_take && ((frame == FRAME_LIST_ROW) || (frame == FRAME_LIST_ENTRY));

  // transmit room, counting pushes the space figure has not seen yet
  // tx_space is registered again here, since the FIFO's write side stands at
  // the east end of the band; a push then reaches the figure after three edges
  assign pushes_pending = 3'(push_issued) + 3'(push_late) + 3'(push_later) + 3'(read_tag[0]) + 3'(read_tag[1]) + 3'(read_tag[2]);
  assign room = tx_space_seen > {2'b00, pushes_pending};
  assign reply_push = room && ((frame == FRAME_REPLY_CODE) || (frame == FRAME_REPLY_VALUE));
  assign read_issue = room && (frame == FRAME_STATE_READ) && !read_word[5];

  // packet framing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame <= FRAME_HEADER;
      reply_kind <= REPLY_REGISTER;
      word_count <= '0;
      register_address <= '0;
      list_tile <= '0;
      list_write_bank <= '0;
      write_reject <= 1'b0;
    end else if (!link_open) begin
      frame <= FRAME_HEADER;
      word_count <= '0;
    end else begin
      case (frame)
        FRAME_HEADER: begin
          if (header_take) begin
            register_address <= rx_data[7:0];
            list_tile <= rx_data[4:3];
            list_write_bank <= rx_data[2:0];
            write_reject <= in_run;
            word_count <= '0;
            case (opcode)
              4'h1: frame <= FRAME_REGISTER_VALUE;
              4'h2: begin
                frame <= FRAME_REPLY_CODE;
                reply_kind <= REPLY_REGISTER;
              end
              4'h3: frame <= FRAME_LIST_ROW;
              4'h4: frame <= FRAME_STATE_WORD;
              4'h7: begin
                frame <= FRAME_REPLY_CODE;
                reply_kind <= in_run ? REPLY_BUSY : REPLY_STATE;
              end
              default: frame <= FRAME_HEADER;
            endcase
          end
        end
        FRAME_REGISTER_VALUE: begin
          if (rx_take) begin
            frame <= FRAME_HEADER;
          end
        end
        FRAME_LIST_ROW: begin
          if (rx_take) begin
            frame <= FRAME_LIST_ENTRY;
          end
        end
        FRAME_LIST_ENTRY: begin
          if (rx_take) begin
            word_count <= word_count + 5'd1;
            if (list_last_word) begin
              frame <= FRAME_HEADER;
            end
          end
        end
        FRAME_STATE_WORD: begin
          if (rx_take) begin
            word_count <= word_count + 5'd1;
            if (word_count == 5'd31) begin
              frame <= FRAME_HEADER;
            end
          end
        end
        FRAME_REPLY_CODE: begin
          if (reply_push) begin
            case (reply_kind)
              REPLY_REGISTER: frame <= FRAME_REPLY_VALUE;
              REPLY_STATE: frame <= FRAME_STATE_READ;
              default: frame <= FRAME_HEADER;
            endcase
          end
        end
        FRAME_REPLY_VALUE: begin
          if (reply_push) begin
            frame <= FRAME_HEADER;
          end
        end
        default: begin
          if (read_word[5] && (read_tag == '0)) begin
            frame <= FRAME_HEADER;
          end
        end
      endcase
    end
  end

  // commands to the sweep controller and status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_start <= 1'b0;
      run_stop <= 1'b0;
      done_clear <= 1'b0;
      start_error <= 1'b0;
      bad_opcode <= 1'b0;
      rejected <= 1'b0;
    end else begin
      run_start <= header_take && (opcode == 4'h5) && !in_run && (list_rows != '0) && (sweep_count != '0);
      run_stop <= header_take && (opcode == 4'h6);
      done_clear <= register_write && (register_address == 8'h00) && rx_data[4];

      if (header_take && (opcode == 4'h5) && !in_run && ((list_rows == '0) || (sweep_count == '0))) begin
        start_error <= 1'b1;
      end else if (register_write && (register_address == 8'h00) && rx_data[1]) begin
        start_error <= 1'b0;
      end

      if (header_take && opcode[3]) begin
        bad_opcode <= 1'b1;
      end else if (register_write && (register_address == 8'h00) && rx_data[2]) begin
        bad_opcode <= 1'b0;
      end

      if (header_take && in_run && ((opcode == 4'h3) || (opcode == 4'h4) || (opcode == 4'h5))) begin
        rejected <= 1'b1;
      end else if (register_write && (register_address == 8'h00) && rx_data[3]) begin
        rejected <= 1'b0;
      end
    end
  end

  // configuration registers, clocked only when written or in reset
  assign config_write = register_write && (register_address >= 8'h01) && (register_address <= 8'h0C);

  clock_gate u_gate_config (
    .clk(clk),
    .enable(config_write || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      sweep_count <= 16'd1;
      sweeps_per_step <= 16'd1;
      temperature <= '0;
      temperature_scale <= '0;
      penalty <= '0;
      penalty_scale <= '0;
      seed <= 32'h0000_0001;
      list_rows <= '0;
    end else begin
      case (register_address)
        8'h01: sweep_count <= rx_data;
        8'h02: sweeps_per_step <= rx_data;
        8'h03: temperature <= rx_data[7:0];
        8'h04: temperature_scale <= rx_data[7:0];
        8'h05: penalty <= rx_data[11:0];
        8'h06: penalty_scale <= rx_data[7:0];
        8'h07: seed[15:0] <= rx_data;
        8'h08: seed[31:16] <= rx_data;
        8'h09: list_rows[0] <= rx_data[8:0];
        8'h0A: list_rows[1] <= rx_data[8:0];
        8'h0B: list_rows[2] <= rx_data[8:0];
        8'h0C: list_rows[3] <= rx_data[8:0];
        default: ;
      endcase
    end
  end

  // register reads
  always_comb begin
    case (register_address)
      8'h00: register_value = {11'd0, done, rejected, bad_opcode, start_error, running};
      8'h01: register_value = sweep_count;
      8'h02: register_value = sweeps_per_step;
      8'h03: register_value = {8'd0, temperature};
      8'h04: register_value = {8'd0, temperature_scale};
      8'h05: register_value = {4'd0, penalty};
      8'h06: register_value = {8'd0, penalty_scale};
      8'h07: register_value = seed[15:0];
      8'h08: register_value = seed[31:16];
      8'h09: register_value = {7'd0, list_rows[0]};
      8'h0A: register_value = {7'd0, list_rows[1]};
      8'h0B: register_value = {7'd0, list_rows[2]};
      8'h0C: register_value = {7'd0, list_rows[3]};
      8'h10: register_value = sweeps_done;
      8'h11: register_value = run_cycles[15:0];
      8'h12: register_value = run_cycles[31:16];
      8'h13: register_value = {8'd0, temperature_now};
      8'h14: register_value = {4'd0, penalty_now};
      8'h1F: register_value = 16'h5CA1;
      default: register_value = '0;
    endcase
  end

  // list writes travel to the banks of their tile word by word, and the
  // banks assemble the row; a write takes effect on its last entry word
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      list_write <= '0;
      list_load_row <= '0;
      list_load_entry <= '0;
    end else begin
      for (int t = 0; t < 4; t++) begin
        list_write[t] <= list_last_word && !write_reject && (list_write_bank < 3'(BANKS)) && (list_tile == 2'(t));
        list_load_row[t] <= rx_take && (frame == FRAME_LIST_ROW) && !write_reject && (list_tile == 2'(t));
        list_load_entry[t] <= rx_take && (frame == FRAME_LIST_ENTRY) && !write_reject && (list_tile == 2'(t));
      end
    end
  end

  // list and state load data, clocked only while loading
  clock_gate u_gate_load (
    .clk(clk),
    .enable(list_word || spin_load || spin_busy),
    .test_enable(scan_en),
    .gated_clk(clk_load)
  );

  always_ff @(posedge clk_load) begin
    if (list_word) begin
      list_load_word <= rx_data;
    end
  end

  // state writes, one spin a cycle through the broadcast network
  // a word in progress is finished even through a link reset, so a cut
  // state write leaves whole words written from its first; the word waiting
  // in host_rx's output register is dropped by the link reset, although its
  // credit came back when the FIFO read filled that register
  assign spin_busy = (spin_remaining != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_write_valid <= 1'b0;
      spin_remaining <= '0;
    end else if (spin_load) begin
      state_write_valid <= 1'b1;
      spin_remaining <= 4'd15;
    end else if (spin_busy) begin
      state_write_valid <= 1'b1;
      spin_remaining <= spin_remaining - 4'd1;
    end else begin
      state_write_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk_load) begin
    if (spin_load) begin
      state_write_tile <= word_count[4:3];
      state_write_index <= {word_count[2:0], 4'd0};
      spin_bits <= rx_data;
    end else if (spin_busy) begin
      state_write_index <= state_write_index + 7'd1;
      spin_bits <= {1'b0, spin_bits[15:1]};
    end
  end

  assign state_write_bit = spin_bits[0];

  // state reads, one word a cycle from the owner tile's next buffer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_word <= '0;
      read_tag <= '0;
    end else if (!link_open) begin
      read_word <= '0;
      read_tag <= '0;
    end else begin
      read_tag <= {read_tag[1:0], read_issue};
      if (frame == FRAME_REPLY_CODE) begin
        read_word <= '0;
      end else if (read_issue) begin
        read_word <= read_word + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_issue) begin
      state_read_index <= read_word[2:0];
      read_tile[0] <= read_word[4:3];
    end

    read_tile[1] <= read_tile[0];
    read_tile[2] <= read_tile[1];
  end

  // responses
  always_comb begin
    case (reply_kind)
      REPLY_REGISTER: reply_code = 16'h2001;
      REPLY_STATE: reply_code = 16'h7020;
      default: reply_code = 16'hE000;
    endcase
  end

  // tx_push runs to the FIFO at the east end alone, and push_issued, its
  // copy, to the room count here
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_push <= 1'b0;
      push_issued <= 1'b0;
      push_late <= 1'b0;
      push_later <= 1'b0;
      tx_space_seen <= '0;
    end else if (!link_open) begin
      tx_push <= 1'b0;
      push_issued <= 1'b0;
      push_late <= 1'b0;
      push_later <= 1'b0;
      tx_space_seen <= '0;
    end else begin
      tx_push <= reply_push || read_tag[2];
      push_issued <= reply_push || read_tag[2];
      push_late <= push_issued;
      push_later <= push_late;
      tx_space_seen <= tx_space;
    end
  end

  always_ff @(posedge clk) begin
    if (reply_push) begin
      tx_data <= (frame == FRAME_REPLY_CODE) ? reply_code : register_value;
    end else if (read_tag[2]) begin
      tx_data <= state_read_data[read_tile[2]];
    end
  end

  // trunk clock for broadcast, tile and bank accesses, held three edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trunk_hold <= '0;
    end else if (spin_load || spin_busy || read_issue || (list_word && !write_reject)) begin
      trunk_hold <= 2'd3;
    end else if (trunk_hold != '0) begin
      trunk_hold <= trunk_hold - 2'd1;
    end
  end

  assign trunk_request = (trunk_hold != '0);

endmodule
