source [file join [file dirname [info script]] .. .. flow chip settings.tcl]
source [file join [file dirname [info script]] .. .. flow chip fences.tcl]
source [file join [file dirname [info script]] .. .. flow chip modes.tcl]

define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_IN).odb
set db [ord::get_db]
set block [ord::get_db_block]
set ::clock_tree_built 1
load_modes
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
read_extracted $::env(ECO_OUT)

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# cells on the data part of a path, from its end back to its start
proc path_gates {path} {
  set start [sta::sta_to_db_pin [get_property $path startpoint]]
  set gates {}
  foreach pin [[$path path] pins] {
    set dbpin [sta::sta_to_db_pin $pin]
    if {$dbpin eq "NULL" || ($start ne "NULL" && [$dbpin getInst] eq [$start getInst])} {
      break
    }
    if {[$dbpin isOutputSignal]} {
      lappend gates [$dbpin getInst]
    }
  }
  return $gates
}

remove_fillers
global_route -start_incremental
set touched {}

# hold: the delay cells of the shortest func path that has any are taken
# out, their loads joined to the net ahead of them
foreach path [find_timing_paths -path_delay min -scenes fast -group_path_count 200 -sort_by_slack] {
  set delays [lsearch -all -inline -glob [lmap gate [path_gates $path] {
    string cat [[$gate getMaster] getName] " " [$gate getName]
  }] sg13g2_dlygate*]
  if {[llength $delays]} {
    break
  }
}
puts "plant: [llength $delays] delay cells taken out ahead of [get_full_name [$path pin]]"
foreach entry $delays {
  set gate [$block findInst [lindex $entry 1]]
  set input [[$gate findITerm A] getNet]
  set output [output_net $gate]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $gate} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $gate
  odb::dbNet_destroy $output
  lappend touched $input
}

# setup and limits: eight large inverters hung on a net halfway along the
# longest func path between registers
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 20 -sort_by_slack] {
  if {[sta::sta_to_db_pin [get_property $path startpoint]] ne "NULL" && [sta::sta_to_db_pin [$path pin]] ne "NULL"} {
    break
  }
}
set gates [path_gates $path]
set driver [lindex $gates [expr {[llength $gates] / 2}]]
set net [output_net $driver]
puts "plant: eight sg13g2_inv_16 on [$net getName], driven by [$driver getName]\
 ([[$driver getMaster] getName]), on the path to [get_full_name [$path pin]]"
lassign [$driver getLocation] x y
set loads {}
for {set i 0} {$i < 8} {incr i} {
  set load [odb::dbInst_create $block [$db findMaster sg13g2_inv_16] eco_plant_load$i]
  [$load findITerm A] connect $net
  $load setLocation $x $y
  $load setPlacementStatus PLACED
  lappend loads $load
}
lappend touched $net
global_connect
adopt_into_fences

# only the new cells move
set locked {}
foreach inst [$block getInsts] {
  if {$inst ni $loads && [$inst getPlacementStatus] eq "PLACED"} {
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

write_db $::env(ECO_OUT).odb
write_def $::env(ECO_OUT).def
