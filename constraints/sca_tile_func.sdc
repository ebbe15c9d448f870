source /opt/signoff/sdc.tcl

# core clock
# 7.142 ns, or the speed grade's period where the environment gives one
set core_period 7.142
if {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
}
create_clock -name clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports clk]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# functional mode
# scan_en at 0 keeps every flop on its functional input and leaves the
# clock gates to their enables
set_case_analysis 0 [get_ports scan_en]

# port environment
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.02 [all_outputs]

# port budgets
# The tile keeps 1.93 ns of each one-cycle port path at either grade and the
# chip takes the rest of the period less uncertainty, to 0.1 ns.
set port_budget [format %.1f [expr {$core_period - 0.21 - 1.93}]]

# list rows from the bank capture registers
set list_ports [get_ports {list_valid list_first list_data[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $list_ports
set_input_delay {*}[at_mean_arrival clk] -min 0.1 $list_ports

# broadcast
set broadcast_in [get_ports {bcast_in_valid[*] bcast_in_index[*] bcast_in_state[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $broadcast_in
set_input_delay {*}[at_mean_arrival clk] -min 0.1 $broadcast_in
set broadcast_out [get_ports {bcast_out_valid bcast_out_index[*] bcast_out_state}]
set_output_delay {*}[at_mean_arrival clk] -max $port_budget $broadcast_out
set_output_delay {*}[at_mean_arrival clk] -min 0.0 $broadcast_out

# schedule and state read
set control_in [get_ports {sched_* tile_id[*] state_read_index[*]}]
set_input_delay {*}[at_mean_arrival clk] -max $port_budget $control_in
set_input_delay {*}[at_mean_arrival clk] -min 0.1 $control_in
set_output_delay {*}[at_mean_arrival clk] -max $port_budget [get_ports {state_read_data[*]}]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports {state_read_data[*]}]

# reset, released by the chip's synchronizer and spread by the tile's own tree
set_input_delay {*}[at_mean_arrival clk] -max 3.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.1 [get_ports rst_n]

# scan chain
set_input_delay {*}[at_mean_arrival clk] -max $port_budget [get_ports scan_in]
set_input_delay {*}[at_mean_arrival clk] -min 0.1 [get_ports scan_in]
set_output_delay {*}[at_mean_arrival clk] -max $port_budget [get_ports scan_out]
set_output_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports scan_out]
