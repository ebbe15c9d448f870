proc pad_of_port {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "pad"} {
      return [$iterm getInst]
    }
  }
  error "port $port reaches no pad"
}

# scan twins take the place of the flops, with every connection kept and
# the scan enable on the core side of the scan_en pad
proc swap_scan_twins {block twins} {
  set enable [[[pad_of_port $block scan_en] findITerm p2c] getNet]
  set swapped 0
  foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $twins $plain]} {
      continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![$iterm isSpecial]} {
        lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $plain]] $name]
    foreach {pin net} $connections {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable
    incr swapped
  }
  return $swapped
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# clock domain of a flop, by walking its clock back through buffers and
# gates to the host clock multiplexer or to the clk pad
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return core
    }
    if {[string match $::host_clock_pattern [$driver getName]]} {
      return host
    }
    if {[[$driver getMaster] isPad]} {
      return core
    }
    set clock_input [$driver findITerm CLK]
    if {$clock_input eq "NULL"} {
      set clock_input [$driver findITerm A]
    }
    if {$clock_input eq "NULL"} {
      return core
    }
    set net [$clock_input getNet]
  }
  return core
}

# serpentine over bands of scan_band um, so that neighbours in the chain
# are neighbours on the die
proc serpentine {insts} {
  set band [expr {round($::scan_band * [$::block getDbUnitsPerMicron])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] [$inst getName] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lindex $entry 3
  }]
}

# chain k: scan_in[k], the host-domain flops of its share, one lockup latch,
# the core-domain flops, tile k, scan_out[k]
proc stitch_chain {chain host core tile} {
  set block $::block
  set scan_in [[pad_of_port $block "scan_in\[$chain\]"] findITerm p2c]
  set scan_out [[pad_of_port $block "scan_out\[$chain\]"] findITerm c2p]
  set previous [$scan_in getNet]
  [$tile findITerm scan_in] disconnect

  foreach inst $host {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  if {[llength $host]} {
    set last [lindex $host end]
    set latch [odb::dbInst_create $block [[ord::get_db] findMaster $::lockup_master] "scan_lockup_$chain"]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] "scan_lockup_${chain}_tie"]
    set tie_net [odb::dbNet_create $block "scan_lockup_${chain}_high"]
    [$tie findITerm L_HI] connect $tie_net
    [$latch findITerm RESET_B] connect $tie_net
    [$latch findITerm GATE_N] connect [[$last findITerm CLK] getNet]
    [$latch findITerm D] connect $previous
    set previous [odb::dbNet_create $block "scan_lockup_${chain}_q"]
    [$latch findITerm Q] connect $previous
    lassign [$last getLocation] x y
    foreach cell [list $latch $tie] {
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
    }
  }
  foreach inst $core {
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }
  [$tile findITerm scan_in] connect $previous

  set tied [$scan_out getNet]
  $scan_out disconnect
  set tile_out [$tile findITerm scan_out]
  if {[$tile_out getNet] eq "NULL"} {
    $tile_out connect [odb::dbNet_create $block "scan_out_$chain"]
  }
  $scan_out connect [$tile_out getNet]
  if {[llength [$tied getITerms]] == 1} {
    set driver [[lindex [$tied getITerms] 0] getInst]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $tied
  }
  puts "scan: chain $chain through [llength $host] host and [llength $core] core flops and [$tile getName]"
}

# the top's flops are taken region by region in one sweep round the die
# centre, from the west band end through the south band, the east and the
# north band, serpentine inside each region, and cut into four equal shares.
# The shares go to the tiles that they pass, SW, SE, NE and NW in turn.
proc stitch_chains {} {
  set block $::block
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::tile_master && [regexp {(\d+)$} [$inst getName] -> tile]} {
      set tile_inst($tile) $inst
    }
  }
  set die [$block getDieArea]
  set centre_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
  set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
  set pi [expr {acos(-1)}]

  set keyed {}
  foreach inst [$block getInsts] {
    if {![string match $::scan_flop_masters [[$inst getMaster] getName]]} {
      continue
    }
    set group [$inst getGroup]
    if {$group ne "NULL"} {
      set box [lindex [[$group getRegion] getBoundaries] 0]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
      set name [$group getName]
    } else {
      lassign [$inst getLocation] x y
      set name [$inst getName]
    }
    set angle [expr {fmod(atan2($y - $centre_y, $x - $centre_x) + 2.85 * $pi, 2 * $pi)}]
    dict lappend members [list $angle $name] $inst
  }
  set order {}
  foreach key [lsort -real -index 0 [dict keys $members]] {
    lappend order {*}[serpentine [dict get $members $key]]
  }

  set share [expr {([llength $order] + 3) / 4}]
  foreach chain {0 1 3 2} part {0 1 2 3} {
    set host {}
    set core {}
    foreach inst [lrange $order [expr {$part * $share}] [expr {($part + 1) * $share - 1}]] {
      if {[clock_domain $inst] eq "host"} {
        lappend host $inst
      } else {
        lappend core $inst
      }
    }
    stitch_chain $chain $host $core $tile_inst($chain)
  }
}

# The test inputs are constant in every mode, so their nets carry no slew
# and repair would leave them as they are; they are freed while the design
# is repaired.
proc repair_design_free {args} {
  set ports [get_ports {test_mode scan_en}]
  unset_case_analysis $ports
  repair_design {*}$args
  set_case_analysis 0 $ports
}
