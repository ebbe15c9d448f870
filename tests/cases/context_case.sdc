# The context case meets this period free by 0.018 ns at the slow corner, and
# misses it by 0.020 ns with sel_a and sel_b held at 0, where the timer counts
# the two inputs of the and-or-invert that then carry one signal as
# switching together.
create_clock -name clk -period 3.5 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_input_transition 0.1 [all_inputs]
set_input_delay 0.1 -clock clk [get_ports {din sel_a sel_b en_a en_b}]
set_output_delay 0.1 -clock clk [get_ports dout]
set_load 0.005 [all_outputs]
