source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] modes.tcl]
set_thread_count $route_threads

define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $build/eco/$design.odb
set block [ord::get_db_block]
set ::clock_tree_built 1

# final files, written ahead of extraction, which drops the router's patches
set final $build/final/$design
file mkdir [file dirname $final]
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd ${final}_power.v

# spare list
source [file join [file dirname [info script]] .. spares.tcl]
spare_list [file dirname $final]/spares.csv

# parasitics, with the constraints of every mode
load_modes
read_extracted $final

# reports
set reports $build/reports
file mkdir $reports
report_scenes finish
foreach corner $corners {
  report_clock_latency -corner $corner -include_internal_latency -digits 3
}
foreach mode $modes {
  set_mode $mode
  foreach corner $corners {
    set scene [scene_of $mode $corner]
    report_checks -scenes $scene -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 \
      > $reports/final_setup_${mode}_$corner.txt
    report_checks -scenes $scene -path_delay min -group_path_count 20 -digits 3 \
      > $reports/final_hold_${mode}_$corner.txt
  }
}
set_mode [lindex $modes 0]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area

# Insertion and skew without the derates, counted flat from the clk pad to
# the flops inside the tiles by their views' clock tree arcs
unset_timing_derate
foreach corner $corners {
  report_clock_latency -clock clk -corner $corner -include_internal_latency -digits 3
}
