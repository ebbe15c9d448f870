source [file join [file dirname [info script]] settings.tcl]

define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]

# final files, written ahead of extraction, which drops the router's patches
set final $::env(TILE_FINAL)
write_db $final.odb
write_def $final.def
write_verilog $final.v
write_verilog -include_pwr_gnd ${final}_power.v

# spare list
source [file join [file dirname [info script]] .. spares.tcl]
spare_list [file dirname $final]/spares.csv

# extraction
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $final.spef
read_spef $final.spef

# reports
set reports $::env(TILE_REPORTS)
file mkdir $reports
foreach corner $corners {
  puts [format "finish: %s setup wns %.3f tns %.3f, hold wns %.3f tns %.3f" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  report_clock_latency -corner $corner -digits 3
  report_checks -scenes $corner -path_delay max -group_path_count 20 -fields {fanout cap slew} \
    -digits 3 > $reports/final_setup_$corner.txt
  report_checks -scenes $corner -path_delay min -group_path_count 20 -digits 3 \
    > $reports/final_hold_$corner.txt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_limits.txt
report_design_area
