# core clock
# 7.142 ns, or the speed grade's period where the environment gives one
set core_period 7.142
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]

# host clocks
create_clock -name host_in_clk -period 10.0 [get_ports host_in_clk]
create_generated_clock -name host_out_clk -source [get_ports host_in_clk] -divide_by 1 \
  [get_ports host_out_clk]

set_clock_uncertainty -setup 0.21 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode
# test_mode at 0 gives the host domain host_in_clk through the test
# multiplexer and hands the reset trees to the synchronizers
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 keeps every flop on its functional input and leaves the
# clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# host input, against host_in_clk at the pins
set host_inputs [get_ports {host_in_data[*] host_in_valid host_in_credit}]
set_input_delay -clock host_in_clk -max 4.5 $host_inputs
set_input_delay -clock host_in_clk -min 0.0 $host_inputs

# host output, against the forwarded clock at its pin
set host_outputs [get_ports {host_out_data[*] host_out_valid host_out_credit}]
set_output_delay -clock host_out_clk -max 5.0 $host_outputs
set_output_delay -clock host_out_clk -min 0.0 $host_outputs

# scan ports, against clk at the pins
set_input_delay -clock clk -max 2.0 [get_ports {scan_in[*]}]
set_input_delay -clock clk -min 0.0 [get_ports {scan_in[*]}]
set_output_delay -clock clk -max 1.0 [get_ports {scan_out[*]}]
set_output_delay -clock clk -min 0.0 [get_ports {scan_out[*]}]
# The tester strobes scan_out only in shift and capture, at 40 ns. In func the
# chain outputs carry functional flop values that nothing outside reads, and a
# path through the core clock tree and a 10 pF output pad cannot meet one
# functional cycle, so only their hold is kept here.
set_false_path -setup -to [get_ports {scan_out[*]}]
# A chain input that starts on a host-domain flop reaches only that flop's
# scan input, which scan_en holds unselected in func. Such paths are
# bounded to 20 ns, as the reset pins are, in place of the one core period
# of the crossings below, so that the hold delay that the test modes need
# in front of the flop fits. Their hold in func stays untimed, as for the
# crossings, and chains that start on a core flop keep their cycle.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {scan_in[*]}] -to [get_clocks host_in_clk]

# clk and host_in_clk
# The domains meet only at two-flop synchronizers: the Gray-coded FIFO
# pointers, the FIFO words that those pointers qualify, and the link flags.
# Each crossing is held within one core period, so that the bits of a pointer
# reach their synchronizer within one sampling edge of each other. Hold
# between the asynchronous clocks has no meaning.
set_max_delay -ignore_clock_latency $core_period -from [get_clocks clk] -to [get_clocks host_in_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks host_in_clk]
set_max_delay -ignore_clock_latency $core_period -from [get_clocks host_in_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks host_in_clk] -to [get_clocks clk]

# reset pins
# rst_n and host_rst_n are asserted at any time and released through the
# reset synchronizers, so their paths are bounded like crossings instead of
# being timed to a clock. The pins stay low for at least 100 ns, and 20 ns
# lets every flop see the assertion well within that. The same bound caps the
# spread of the release over the seven reset_sync copies: at 6.25 ns, with
# either clock latency under 5.9 ns, a copy's first stage takes the release
# at most six edges after the one in clock_root, and the trunk runs eight
# edges past that synchronizer's release (Specification, Resets).
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n host_rst_n}]
set_false_path -hold -from [get_ports {rst_n host_rst_n}]
