# The tile's functional constraints with more uncertainty than its slack on
# either side, so that flat timing must fail both setup and hold.
source constraints/sca_tile_func.sdc

set_clock_uncertainty -setup 2.5 [get_clocks clk]
set_clock_uncertainty -hold 0.6 [get_clocks clk]
