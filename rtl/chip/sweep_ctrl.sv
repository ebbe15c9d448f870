module sweep_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            run_start,
  input  logic            run_stop,
  input  logic            done_clear,
  input  logic [15:0]     sweep_count,
  input  logic [15:0]     sweeps_per_step,
  input  logic [7:0]      temperature,
  input  logic [7:0]      temperature_scale,
  input  logic [11:0]     penalty,
  input  logic [7:0]      penalty_scale,
  input  logic [31:0]     seed,
  input  logic [3:0][8:0] list_rows,

  output logic            run_active,
  output logic            running,
  output logic            done,
  output logic [15:0]     sweeps_done,
  output logic [31:0]     run_cycles,
  output logic [7:0]      temperature_now,
  output logic [11:0]     penalty_now,

  output logic [3:0]      sched_active,
  output logic            sched_swap,
  output logic [31:0]     sched_seed,
  output logic            sched_seed_load,

  output logic [3:0]      list_start,
  output logic [3:0]      list_enable,
  output logic [3:0][7:0] list_last_row
);

  // edges from the last read of a row to its next-buffer write, and from a
  // sweep decision to its swap
  localparam int LIST_LATENCY = 10;
  localparam int SWAP_DELAY = 2;

  logic            clk_sweep;
  logic [3:0][8:0] rows_clipped;
  logic [8:0]      rows_low_pair;
  logic [8:0]      rows_high_pair;
  logic [8:0]      rows_longest;
  logic [15:0]     step_interval;
  logic [7:0]      temperature_factor;
  logic [7:0]      penalty_factor;
  logic [8:0]      max_rows;
  logic [8:0]      countdown;
  logic [15:0]     sweeps_left;
  logic [15:0]     steps_left;
  logic            stop_pending;
  logic            starting;
  logic            first_swap;
  logic            ending;
  logic            swap_next;
  logic [2:0]      step_stage;
  logic            decide;
  logic            cycles_low_full;
  logic            prefetch;
  logic            go_on;
  logic            step_due;
  logic [15:0]     temperature_fixed;
  logic [19:0]     penalty_fixed;
  logic [19:0]     temperature_low;
  logic [19:0]     temperature_high;
  logic [23:0]     penalty_low;
  logic [23:0]     penalty_high;
  logic [15:0]     temperature_stepped;
  logic [19:0]     penalty_increment;
  logic [19:0]     penalty_addend;
  logic [20:0]     penalty_sum;

  // also clocked through reset, so that a simulation from an unknown start
  // takes the reset values
  clock_gate u_gate (
    .clk(clk),
    .enable(run_active || run_start || done_clear || !rst_n),
    .test_enable(scan_en),
    .gated_clk(clk_sweep)
  );

  // rows per tile, clipped at 256
  for (genvar t = 0; t < 4; t++) begin : g_rows
    assign rows_clipped[t] = (list_rows[t] > 9'd256) ? 9'd256 : list_rows[t];
  end

  assign rows_low_pair = (rows_clipped[0] > rows_clipped[1]) ? rows_clipped[0] : rows_clipped[1];
  assign rows_high_pair = (rows_clipped[2] > rows_clipped[3]) ? rows_clipped[2] : rows_clipped[3];
  assign rows_longest = (rows_low_pair > rows_high_pair) ? rows_low_pair : rows_high_pair;

  // sweep boundary
  // the banks start a sweep's reads two edges before it is decided, and a stop
  // that arrives in between cancels them through list_enable, which has one
  // register for each bank so that every copy runs to its bank alone
  assign prefetch = run_active && !ending && (countdown == 9'd2);
  assign go_on = starting || ((sweeps_left != '0) && !stop_pending && !run_stop);
  assign step_due = (steps_left == 16'd1);

  // run parameters
  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      step_interval <= '0;
      temperature_factor <= '0;
      penalty_factor <= '0;
      max_rows <= '0;
      sched_seed <= '0;
      list_last_row <= '0;
    end else if (run_start) begin
      step_interval <= sweeps_per_step;
      temperature_factor <= temperature_scale;
      penalty_factor <= penalty_scale;
      max_rows <= rows_longest;
      sched_seed <= seed;
      for (int t = 0; t < 4; t++) begin
        list_last_row[t] <= 8'(rows_clipped[t] - 9'd1);
      end
    end
  end

  // run sequence
  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      run_active <= 1'b0;
      running <= 1'b0;
      starting <= 1'b0;
      first_swap <= 1'b0;
      ending <= 1'b0;
      stop_pending <= 1'b0;
      countdown <= '0;
      decide <= 1'b0;
      sweeps_left <= '0;
      sched_active <= '0;
      sched_swap <= 1'b0;
      sched_seed_load <= 1'b0;
      swap_next <= 1'b0;
      list_start <= '0;
      list_enable <= '0;
    end else if (run_start) begin
      run_active <= 1'b1;
      starting <= 1'b1;
      first_swap <= 1'b1;
      ending <= 1'b0;
      stop_pending <= 1'b0;
      countdown <= 9'd1;
      decide <= 1'b0;
      sweeps_left <= sweep_count;
      sched_seed_load <= 1'b1;
      for (int t = 0; t < 4; t++) begin
        sched_active[t] <= (list_rows[t] != '0);
        list_start[t] <= (list_rows[t] != '0);
      end
      list_enable <= '1;
    end else begin
      sched_seed_load <= 1'b0;
      sched_swap <= decide;
      swap_next <= sched_swap;

      for (int t = 0; t < 4; t++) begin
        list_start[t] <= prefetch && go_on && sched_active[t];
      end

      if (run_stop && run_active) begin
        stop_pending <= 1'b1;
      end

      decide <= run_active && !ending && (countdown == 9'd1);

      if (decide) begin
        countdown <= max_rows + 9'd7;
      end else if (countdown != '0) begin
        countdown <= countdown - 9'd1;
      end

      if (decide) begin
        starting <= 1'b0;
        if (go_on) begin
          sweeps_left <= sweeps_left - 16'd1;
          running <= 1'b1;
        end else begin
          ending <= 1'b1;
          list_enable <= '0;
        end
      end

      if (swap_next) begin
        first_swap <= 1'b0;
      end

      if (swap_next && ending) begin
        run_active <= 1'b0;
        running <= 1'b0;
        ending <= 1'b0;
        sched_active <= '0;
      end
    end
  end

  // completed sweeps, cycle count and done
  // the cycle count carries into its high half from a flag set one count early,
  // so no path holds a 32-bit carry
  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      sweeps_done <= '0;
      run_cycles <= '0;
      cycles_low_full <= 1'b0;
      done <= 1'b0;
    end else if (run_start) begin
      sweeps_done <= '0;
      run_cycles <= '0;
      cycles_low_full <= 1'b0;
      done <= 1'b0;
    end else begin
      if (swap_next && !first_swap) begin
        sweeps_done <= sweeps_done + 16'd1;
      end

      if (running) begin
        run_cycles[15:0] <= run_cycles[15:0] + 16'd1;
        cycles_low_full <= (run_cycles[15:0] == 16'hFFFE);
        if (cycles_low_full) begin
          run_cycles[31:16] <= run_cycles[31:16] + 16'd1;
        end
      end

      if (swap_next && ending) begin
        done <= 1'b1;
      end else if (done_clear) begin
        done <= 1'b0;
      end
    end
  end

  // schedule step
  // the step is pipelined over the edges after the decision and lands one edge
  // after the swap, ahead of the next sweep's first noise and penalty terms
  assign penalty_sum = {1'b0, penalty_fixed} + {1'b0, penalty_addend};

  always_ff @(posedge clk_sweep or negedge rst_n) begin
    if (!rst_n) begin
      steps_left <= '0;
      step_stage <= '0;
      temperature_low <= '0;
      temperature_high <= '0;
      penalty_low <= '0;
      penalty_high <= '0;
      temperature_stepped <= '0;
      penalty_increment <= '0;
      penalty_addend <= '0;
      temperature_fixed <= '0;
      penalty_fixed <= '0;
    end else if (run_start) begin
      steps_left <= sweeps_per_step;
      step_stage <= '0;
      temperature_fixed <= {temperature, 8'd0};
      penalty_fixed <= {penalty, 8'd0};
    end else begin
      step_stage <= {step_stage[1:0], decide && go_on && !starting && step_due};

      if (decide && go_on && !starting) begin
        if (step_due) begin
          steps_left <= step_interval;
        end else if (steps_left != '0) begin
          steps_left <= steps_left - 16'd1;
        end
      end

      if (decide && step_due) begin
        temperature_low <= 20'(temperature_fixed) * 20'(temperature_factor[3:0]);
        temperature_high <= 20'(temperature_fixed) * 20'(temperature_factor[7:4]);
        penalty_low <= 24'(penalty_fixed) * 24'(penalty_factor[3:0]);
        penalty_high <= 24'(penalty_fixed) * 24'(penalty_factor[7:4]);
      end

      if (step_stage[0]) begin
        temperature_stepped <= 16'(({4'd0, temperature_low} + {temperature_high, 4'd0}) >> 8);
        penalty_increment <= 20'(({4'd0, penalty_low} + {penalty_high, 4'd0}) >> 8);
      end

      if (step_stage[1]) begin
        penalty_addend <= ((penalty_factor != '0) && (penalty_increment == '0)) ? 20'd1 : penalty_increment;
      end

      if (step_stage[2]) begin
        temperature_fixed <= temperature_stepped;
        penalty_fixed <= penalty_sum[20] ? 20'hFFFFF : penalty_sum[19:0];
      end
    end
  end

  assign temperature_now = temperature_fixed[15:8];
  assign penalty_now = penalty_fixed[19:8];

  // read schedule model, for the assertions only
  logic [3:0]      model_reading;
  logic [3:0][7:0] model_row;
  logic [3:0]      model_first_read;
  logic [3:0]      model_last_read;

  localparam int HISTORY = LIST_LATENCY - SWAP_DELAY - 1;

  logic [3:0][HISTORY-1:0] model_history;
  logic [3:0]              model_first_read_delayed;

  for (genvar t = 0; t < 4; t++) begin : g_model
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        model_reading[t] <= 1'b0;
        model_row[t] <= '0;
      end else if (list_start[t]) begin
        model_reading[t] <= 1'b1;
        model_row[t] <= '0;
      end else if (model_reading[t] && list_enable[t] && (model_row[t] != list_last_row[t])) begin
        model_row[t] <= model_row[t] + 8'd1;
      end else begin
        model_reading[t] <= 1'b0;
      end
    end

    assign model_first_read[t] = model_reading[t] && (model_row[t] == '0);
    assign model_last_read[t] = model_reading[t] && list_enable[t] && (model_row[t] == list_last_row[t]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        model_history[t] <= '0;
        model_first_read_delayed[t] <= 1'b0;
      end else begin
        model_history[t] <= {model_history[t][HISTORY-2:0], model_last_read[t]};
        model_first_read_delayed[t] <= model_first_read[t];
      end
    end

    // the swap that ends a sweep follows its decision by SWAP_DELAY edges,
    // and the sweep's last row must reach every next buffer before it. Both
    // checks judge the edge after their condition, so an attempt that starts
    // from a random power-up state is cancelled by the reset that follows.
    a_spin_latency: assert property (
      @(posedge clk) disable iff (!rst_n)
      (model_last_read[t] || (|model_history[t])) |=> !decide
    );

    // the first row of a sweep is gathered three edges after its read, so the
    // swap that ends the sweep before must come within two
    a_gather_after_swap: assert property (
      @(posedge clk) disable iff (!rst_n)
      model_first_read_delayed[t] |=> swap_next
    );
  end

  a_latency_bound: assert property (
    @(posedge clk)
    LIST_LATENCY <= 13
  );

endmodule
