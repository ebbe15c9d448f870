# The tile's functional constraints with two slow clock buffers: 5 ns more
# on the buffer at the clock port takes every register past the insertion
# limit, and 1.5 ns more on the leaf buffer of one register spreads the
# arrivals past the skew limit.
source constraints/sca_tile_func.sdc

set root_input [get_pins -of_objects [get_nets -of_objects [get_ports clk]] -filter "direction == input"]
set root_buffer [get_cells -of_objects $root_input]
set_assigned_delay -cell -from $root_input \
  -to [get_pins -of_objects $root_buffer -filter "direction == output"] 5.0

# the spare flops' clock pins are tied, so the sink is taken among the
# registers of clk
set sink [lindex [all_registers -clock [get_clocks clk] -clock_pins -edge_triggered] 0]
set leaf_output [get_pins -of_objects [get_nets -of_objects $sink] -filter "direction == output"]
set leaf_buffer [get_cells -of_objects $leaf_output]
set_assigned_delay -cell -from [get_pins -of_objects $leaf_buffer -filter "direction == input"] \
  -to $leaf_output 1.5
