array set arg {
  -top ""
  -rtl ""
  -include ""
  -param ""
  -blackbox ""
  -lib ""
  -lef ""
  -rc ""
  -sdc ""
  -sdc_dir ""
  -dont_use ""
  -out ""
  -stages ""
  -reports ""
  -threads 1
  -effort medium
}
foreach {key value} $argv {
  if {![info exists arg($key)]} {
    error "synth.tcl: unknown argument $key"
  }
  set arg($key) $value
}
foreach key {-top -rtl -lib -sdc -out -reports} {
  if {$arg($key) eq ""} {
    error "synth.tcl: $key is required"
  }
}

set_thread_count $arg(-threads)

# libraries, cells first and macros last
foreach lib $arg(-lib) {
  read_liberty $lib
}
foreach lef $arg(-lef) {
  read_lef $lef
}
if {$arg(-rc) ne ""} {
  flow_source $arg(-rc)
}

# pad cells belong to the pad ring alone
set_dont_use -quiet [concat {sg13g2_IOPad*} $arg(-dont_use)]

# registers stay one to one with the RTL so that equivalence and the
# RTL comparison in sign-off can pair them by name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options {}
foreach dir $arg(-include) {
  lappend read_options -include $dir
}
foreach param $arg(-param) {
  lappend read_options -parameter $param
}
foreach module $arg(-blackbox) {
  lappend read_options -blackbox $module
}
read_rtl -top $arg(-top) {*}$read_options {*}$arg(-rtl)
link_design $arg(-top)

# instantiated clock gates stay, also where the enable is constant
set gates {}
foreach cell [get_cells -hierarchical *] {
  set master [get_property $cell liberty_cell]
  if {$master ne "" && [get_name $master] in {sg13g2_slgcp_1 sg13g2_lgcp_1}} {
    lappend gates $cell
  }
}
if {[llength $gates]} {
  set_dont_touch $gates
}

foreach sdc $arg(-sdc) {
  if {$arg(-sdc_dir) ne ""} {
    read_sdc -read_dir $arg(-sdc_dir) $sdc
  } else {
    read_sdc $sdc
  }
}

set synth_options [list -effort $arg(-effort)]
if {$arg(-stages) ne ""} {
  file delete -force $arg(-stages)
  lappend synth_options -stages $arg(-stages)
}
synthesize {*}$synth_options

file mkdir $arg(-reports)
report_results > $arg(-reports)/results.txt
report_cell_usage > $arg(-reports)/cells.txt
report_estimate -path_count 4 > $arg(-reports)/estimate.txt
report_checks -path_count 20 > $arg(-reports)/paths.txt
report_check_types -violators > $arg(-reports)/limits.txt
report_self_check > $arg(-reports)/self_check.txt
write_register_record $arg(-reports)/registers.tsv

write_netlist $arg(-out)
