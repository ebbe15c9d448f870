source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/floorplan/$design.odb
set block [ord::get_db_block]

proc instances_of {block master} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return $found
}

# tiles by their instance number
foreach inst [instances_of $block $tile_master] {
  if {![regexp {(\d+)$} [$inst getName] -> tile] || $tile > 3} {
    error "tile instance [$inst getName] has no number 0 to 3"
  }
  set tile_inst($tile) $inst
  place_macro -macro_name [$inst getName] -location $tile_origin($tile) \
    -orientation [lindex $tile_orient $tile] -exact
}

# an SRAM belongs where its first read bit arrives: A_DOUT[0] of bank b of
# tile t reaches list_data[64*b] of that tile through the capture register
proc list_bit_of {iterm depth} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $depth == 0} {
    return {}
  }
  foreach load [$net getITerms] {
    if {[$load isOutputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[[$inst getMaster] getName] eq $::tile_master} {
      if {[regexp {^list_data\[(\d+)\]$} [[$load getMTerm] getName] -> bit]} {
        return [list [$inst getName] $bit]
      }
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal]} {
        set found [list_bit_of $output [expr {$depth - 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

foreach inst [instances_of $block $sram_master] {
  set found [list_bit_of [$inst findITerm {A_DOUT[0]}] 3]
  if {![llength $found]} {
    error "SRAM [$inst getName] reaches no tile list pin"
  }
  lassign $found tile_name bit
  regexp {(\d+)$} $tile_name -> tile
  set bank [expr {$bit / 64}]
  if {[info exists placed($tile,$bank)]} {
    error "SRAMs $placed($tile,$bank) and [$inst getName] both feed bank $bank of tile $tile"
  }
  set placed($tile,$bank) [$inst getName]
  place_macro -macro_name [$inst getName] -location $sram_origin($tile,$bank) \
    -orientation $sram_orient($tile,$bank) -exact
}
if {[array size placed] != 16 || [array size tile_inst] != 4} {
  error "placed [array size tile_inst] tiles and [array size placed] SRAMs, expected 4 and 16"
}

# halos and rows
set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
foreach inst [concat [instances_of $block $tile_master] [instances_of $block $sram_master]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo $halo $halo $halo
}
cut_rows -halo_width_x $row_halo -halo_width_y $row_halo

file mkdir $build/macros
write_db $build/macros/$design.odb
write_def $build/macros/$design.def
