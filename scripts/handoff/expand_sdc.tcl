set corners [split $::env(HANDOFF_CORNERS)]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env(HANDOFF_LIBS_$corner) {
    read_liberty -corner $corner $lib
  }
}
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# With every corner loaded, the port budgets that count from the mean clock
# arrival pick one reference register that suits all three.
set ::clock_tree_built 1
source $::env(HANDOFF_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
write_sdc -no_timestamp -digits 6 $::env(HANDOFF_OUT)
