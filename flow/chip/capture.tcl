# Global placement pulls a capture register along its pin channel towards
# the corridor that its list wire takes, up to 200 um and more from the
# SRAM's read pin. The SRAM's weak driver then drives a long wire beside
# the other read lines, which the crosstalk bound slows by nanoseconds. Each
# register that stands farther than the reach is moved back along the
# channel, keeping its row, until it stands within reach of its pin.
proc place_capture_registers {reach} {
  set dbu [$::block getDbUnitsPerMicron]
  set limit [expr {round($reach * $dbu)}]
  set checked 0
  set moved 0
  set far 0.0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL"} {
        continue
      }
      set pin [$iterm getBBox]
      foreach load [$net getITerms] {
        set register [$load getInst]
        if {$register eq $inst || ![string match *df* [[$register getMaster] getName]]} {
          continue
        }
        incr checked
        set box [$register getBBox]
        set dx [expr {[$box xCenter] - [$pin xCenter]}]
        set dy [expr {abs([$box yCenter] - [$pin yCenter])}]
        set distance [expr {abs($dx) + $dy}]
        set far [expr {max($far, $distance / double($dbu))}]
        if {$distance <= $limit} {
          continue
        }
        set step [expr {max(0, $limit - $dy)}]
        set x [expr {[$pin xCenter] + ($dx < 0 ? -$step : $step) - [$box dx] / 2}]
        lassign [$register getLocation] old_x y
        $register setLocation $x $y
        incr moved
      }
    }
  }
  puts [format "capture: %d of %d capture registers moved within %.0f um of their read pins, the farthest stood %.1f um away" \
    $moved $checked $reach $far]
}
