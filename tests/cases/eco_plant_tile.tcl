source [file join [file dirname [info script]] .. .. flow tile settings.tcl]

define_corners {*}$corners
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_db $::env(TILE_IN).odb
set ::clock_tree_built 1
read_sdc $::env(TILE_SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)
set_routing_layers -signal $signal_layers
set db [ord::get_db]
set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(TILE_OUT).spef
read_spef $::env(TILE_OUT).spef

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

remove_fillers
global_route -start_incremental
set touched {}

# hold: a delay cell in place of the leaf buffer that clocks the
# capture register of the shortest path makes that path too short
set path [lindex [find_timing_paths -path_delay min -scenes fast -sort_by_slack] 0]
set capture [[sta::sta_to_db_pin [$path pin]] getInst]
set leaf [driver_of [[$capture findITerm CLK] getNet]]
puts "plant: [$leaf getName] ([[$leaf getMaster] getName]) becomes sg13g2_dlygate4sd3_1,\
 ahead of [get_full_name [$path pin]]"
$leaf swapMaster [$db findMaster sg13g2_dlygate4sd3_1]
lappend touched [[$leaf findITerm A] getNet] [output_net $leaf]

# setup and limits: eight large inverters hung on a net halfway along the
# longest path between registers
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack] {
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  if {$start ne "NULL" && [sta::sta_to_db_pin [$path pin]] ne "NULL"} {
    break
  }
}
set launch [$start getInst]
set gates {}
foreach pin [[$path path] pins] {
  set dbpin [sta::sta_to_db_pin $pin]
  if {[$dbpin getInst] eq $launch} {
    break
  }
  if {[$dbpin isOutputSignal]} {
    lappend gates [$dbpin getInst]
  }
}
set driver [lindex $gates [expr {[llength $gates] / 2}]]
set net [output_net $driver]
puts "plant: eight sg13g2_inv_16 on [$net getName], driven by [$driver getName]\
 ([[$driver getMaster] getName]), on the path to [get_full_name [$path pin]]"
lassign [$driver getLocation] x y
for {set i 0} {$i < 8} {incr i} {
  set load [odb::dbInst_create $block [$db findMaster sg13g2_inv_16] eco_plant_load$i]
  [$load findITerm A] connect $net
  $load setLocation $x $y
  $load setPlacementStatus PLACED
}
lappend touched $net

# only the new and swapped cells move
set locked {}
foreach inst [$block getInsts] {
  if {$inst ne $leaf && ![string match eco_plant_load* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
filler_placement $fill_cells
global_connect
detailed_route -no_timing -verbose 0

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
