# core clock, at the test rate
create_clock -name clk -period 40.0 [get_ports clk]

# forwarded clock
# the test multiplexer puts clk on the host domain, so the forwarded clock
# follows clk in this mode
create_generated_clock -name host_out_clk -source [get_ports clk] -divide_by 1 \
  [get_ports host_out_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# capture mode
# test_mode at 1 clocks the host domain from clk and takes the reset trees
# straight from the pins. The paths between the host and core domains are
# then single-clock paths across two trees of unlike depth, and their hold is
# timed here.
set_case_analysis 1 [get_ports test_mode]
# scan_en at 0 lets every flop take one functional edge, with the clock gates
# following their enables
set_case_analysis 0 [get_ports scan_en]
# the tester holds host_in_clk low while the test multiplexer selects clk
set_case_analysis 0 [get_ports host_in_clk]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# host ports, driven and strobed by the tester on clk
set host_inputs [get_ports {host_in_data[*] host_in_valid host_in_credit}]
set_input_delay -clock clk -max 2.0 $host_inputs
set_input_delay -clock clk -min 0.0 $host_inputs
set host_outputs [get_ports {host_out_data[*] host_out_valid host_out_credit}]
set_output_delay -clock host_out_clk -max 5.0 $host_outputs
set_output_delay -clock host_out_clk -min 0.0 $host_outputs

# scan ports, against clk at the pins
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 1.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]

# reset pins
# The tester holds rst_n and host_rst_n inactive in test, and here they reach
# every flop's asynchronous pin straight from the pad. They are bounded like
# crossings, to 20 ns as in func, instead of being timed to clk.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
