source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_db $::env(TILE_IN).odb
read_sdc $::env(TILE_SDC)
source $::env(RC_TCL)
set_dont_use $dont_use_cells
set_routing_layers -signal $place_layers
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

scan_enable_free scan_en clk

# global placement
global_placement -timing_driven -routability_driven -density $place_density

# scan chain by location
set flops [scan_chain_order [scan_flops [dict values $scan_twins]] $scan_band_height]
scan_stitch $flops scan_in scan_out
puts "scan: one chain of [llength $flops] flops"
source [file join [file dirname [info script]] spares.tcl]

# repair and legalize
buffer_ports

# Each input gets a diode beside its pin, so that the abstract carries the
# pin's diode area and the chip's router counts the wire it adds outside
# against a protected gate.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] eq "clk"} {
    continue
  }
  set diode [odb::dbInst_create $block $diode_master "pin_antenna_$diodes"]
  [$diode findITerm A] connect $net
  lassign [$bterm getFirstPinLocation] found x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
puts "place: $diodes diodes beside the input pins"
estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
detailed_placement
check_placement

# reports
set reports $::env(TILE_REPORTS)
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} \
  -digits 3 > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_limits.txt
report_design_area

# gate checks
check_setup -verbose > $reports/place_constraints.txt
set open [open $reports/place_constraints.txt]
set constraints [string trim [read $open]]
close $open
# The spare flops' clock pins are tied low on purpose (Tile floorplan, Spare
# cells): their warning is left out when it lists those pins and no other.
set constraints [spare_unclocked_only $constraints]
if {$constraints ne ""} {
  puts $constraints
  error "place: the constraints leave gaps"
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}
set unpowered {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      if {[$iterm getNet] eq "NULL"} {
        lappend unpowered [$inst getName]
      }
    }
  }
}
if {[llength $unpowered]} {
  error "place: [llength $unpowered] cells have a supply pin without a net, such as [lindex $unpowered 0]"
}

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
write_verilog $::env(TILE_OUT).v

# netlist for the functional equivalence check, without the scan output
odb::dbBTerm_destroy [[ord::get_db_block] findBTerm scan_out]
write_verilog $::env(TILE_OUT)_functional.v
