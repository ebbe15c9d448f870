create_clock -name clk -period 1.0 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_input_transition 0.1 [all_inputs]
set_input_delay 0.3 -clock clk [get_ports {din noise_in rst_n}]
set_output_delay 0.1 -clock clk [get_ports {dout noise_out}]
set_load 0.005 [all_outputs]
