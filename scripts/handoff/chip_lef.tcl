read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set bondpad $::env(HANDOFF_BONDPAD)
set pad_layer $::env(HANDOFF_PAD_LAYER)
lassign $::env(HANDOFF_OPENING) opening_x1 opening_y1 opening_x2 opening_y2

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

# Each port reaches its bond pads through its own net: a signal port through
# the net that joins the pad cell's pin to the bond pad above it, a supply
# through its special net.
set ports {}
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set net [$bterm getNet]
  set openings {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $bondpad} {
      continue
    }
    set rect [odb::Rect]
    $rect init [expr {round($opening_x1 * $units)}] [expr {round($opening_y1 * $units)}] \
      [expr {round($opening_x2 * $units)}] [expr {round($opening_y2 * $units)}]
    [$inst getTransform] apply $rect
    lappend openings [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]

    # the port's own shape in the layout stands over this bond pad
    set centre_x [expr {([$rect xMin] + [$rect xMax]) / 2}]
    set centre_y [expr {([$rect yMin] + [$rect yMax]) / 2}]
    set over 0
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box xMin] <= $centre_x && $centre_x <= [$box xMax] && [$box yMin] <= $centre_y && $centre_y <= [$box yMax]} {
          set over 1
        }
      }
    }
    if {!$over} {
      error "chip abstract: port [$bterm getName] has no shape over its bond pad [$inst getName]"
    }
  }
  if {![llength $openings]} {
    error "chip abstract: port [$bterm getName] reaches no $bondpad"
  }
  lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $openings]
}

set die [$block getDieArea]
set width [microns [expr {[$die xMax] - [$die xMin]}]]
set height [microns [expr {[$die yMax] - [$die yMin]}]]
set design [$block getName]

set out [open $::env(HANDOFF_LEF) w]
puts $out "VERSION 5.8 ;"
puts $out "BUSBITCHARS \"\[\]\" ;"
puts $out "DIVIDERCHAR \"/\" ;"
puts $out "UNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $out "MACRO $design"
puts $out "  CLASS BLOCK ;"
puts $out "  FOREIGN $design [microns [$die xMin]] [microns [$die yMin]] ;"
puts $out "  ORIGIN [microns [expr {-[$die xMin]}]] [microns [expr {-[$die yMin]}]] ;"
puts $out "  SIZE $width BY $height ;"
set pins 0
foreach port $ports {
  lassign $port name direction use openings
  puts $out "  PIN $name"
  puts $out "    DIRECTION $direction ;"
  puts $out "    USE $use ;"
  foreach opening $openings {
    puts $out "    PORT"
    puts $out "      LAYER $pad_layer ;"
    puts $out "        RECT [join [lmap value $opening { microns $value }]] ;"
    puts $out "    END"
    incr pins
  }
  puts $out "  END $name"
}

# Every layer below the pads is taken over the whole die. The pad layer
# holds the openings alone, so that a package tool sees them unblocked.
puts $out "  OBS"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ne $pad_layer} {
    puts $out "    LAYER [$layer getName] ;"
    puts $out "      RECT [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]] ;"
  }
}
puts $out "  END"
puts $out "END $design\n\nEND LIBRARY"
close $out
puts "chip abstract: [llength $ports] ports, $pins bond pad openings on $pad_layer, $width by $height um"
