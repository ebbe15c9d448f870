# Each flop whose master is a key of twins becomes the master named as its
# value, under the same name and with the same connections, and its scan
# enable joins the enable port. odb's swapMaster refuses masters with more
# pins, so the instance is made anew.
proc scan_swap_flops {twins enable_port {enable_pin SCE}} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $twins $plain]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm $enable_pin] connect $enable_net
    incr swapped
  }
  return $swapped
}

# instances of the given masters
proc scan_flops {masters} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $masters} {
      lappend flops $inst
    }
  }
  return $flops
}

# The flops in a serpentine over horizontal bands of the given height, left
# to right in even bands and right to left in odd ones.
proc scan_chain_order {flops {band_height 15.0}} {
  set band [expr {round($band_height * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }]
}

# one chain through the flops in the order given, replacing whatever drove
# the scan output before
proc scan_stitch {flops in_port out_port {data_pin SCD} {out_pin Q}} {
  set block [ord::get_db_block]
  set previous [[$block findBTerm $in_port] getNet]
  foreach inst $flops {
    [$inst findITerm $data_pin] connect $previous
    set q [$inst findITerm $out_pin]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    set previous [$q getNet]
  }

  set out_bterm [$block findBTerm $out_port]
  set old_net [$out_bterm getNet]
  $out_bterm disconnect
  $out_bterm connect $previous
  scan_remove_dead_drivers $old_net
}

# cells that drive only this net, and those behind them in turn
proc scan_remove_dead_drivers {net} {
  if {[llength [$net getBTerms]]} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_remove_dead_drivers $input
  }
}

# The flow times the scan enable as an input instead of holding it at 0, so
# that repair builds its buffer tree and the shift paths stay in view. It
# changes only between shift and capture at the test clock, so it gets most
# of a functional cycle. Call it after each read of the constraints.
proc scan_enable_free {port clock} {
  unset_case_analysis [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -max 1.0 [get_ports $port]
  set_input_delay {*}[at_mean_arrival $clock] -min 0.1 [get_ports $port]
}
