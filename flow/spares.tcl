# cells of one spare group: name in the instance, master, count
set spare_kinds {
  inv sg13g2_inv_1 2
  nand2 sg13g2_nand2_1 2
  nand3 sg13g2_nand3_1 1
  nor2 sg13g2_nor2_1 2
  nor3 sg13g2_nor3_1 1
  a21oi sg13g2_a21oi_1 2
  mux2 sg13g2_mux2_1 1
  buf2 sg13g2_buf_2 1
  buf4 sg13g2_buf_4 1
  flop sg13g2_sdfrbpq_1 2
}
set spare_tie sg13g2_tielo
# the kit's fanout limit
set spare_tie_fanout 8
set spare_width 40.0

proc spare_inputs {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] in {SIGNAL CLOCK}} {
      lappend pins $iterm
    }
  }
  return $pins
}

# One group of spares near the point x y in um, every input tied low. The
# cells stand side by side in rows of about spare_width um round the point,
# for the legaliser to settle. Gates and ties are dont_touch so that repair
# neither removes nor sizes them. The flops are left free, because a
# dont_touch flop stops the clock tree builder (ODB-0370).
proc spare_group {name x y {fence ""}} {
  global spare_kinds spare_tie spare_tie_fanout spare_width
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [[[lindex [$block getRows] 0] getSite] getHeight]
  set group [expr {$fence eq "" ? "NULL" : [$block findGroup $fence]}]
  if {$fence ne "" && $group eq "NULL"} {
    error "spares: no fence $fence for group $name"
  }

  set cells {}
  set held {}
  foreach {kind master count} $spare_kinds {
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block [$db findMaster $master] "spare_${name}_${kind}_$n"]
      lappend cells $inst
      if {$kind ne "flop"} {
        lappend held [$inst getName]
      }
    }
  }
  set inputs {}
  foreach inst $cells {
    lappend inputs {*}[spare_inputs $inst]
  }
  set ties {}
  for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
    set tie [odb::dbInst_create $block [$db findMaster $spare_tie] "spare_${name}_tie[expr {[llength $ties] + 1}]"]
    set net [odb::dbNet_create $block "[$tie getName]_net"]
    [$tie findITerm L_LO] connect $net
    foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
      $iterm connect $net
    }
    lappend ties $tie
    lappend held [$tie getName]
  }

  # rows of cells round the point
  set all [concat $ties $cells]
  set width 0
  foreach inst $all {
    incr width [[$inst getMaster] getWidth]
  }
  set rows [expr {int(ceil($width / ($spare_width * $dbu)))}]
  set left [expr {round(($x - $spare_width / 2.0) * $dbu)}]
  set at_x $left
  set at_y [expr {round($y * $dbu) - $rows * $row / 2}]
  foreach inst $all {
    if {$at_x - $left > $spare_width * $dbu} {
      set at_x $left
      incr at_y $row
    }
    $inst setLocation $at_x $at_y
    $inst setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    incr at_x [[$inst getMaster] getWidth]
  }

  set_dont_touch [get_cells $held]
  return [llength $cells]
}

proc spare_groups {groups} {
  global spare_kinds spare_tie
  set count 0
  foreach entry $groups {
    incr count [spare_group {*}$entry]
  }
  global_connect

  set block [ord::get_db_block]
  set ties [llength [lsearch -all [lmap inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} continue
    [$inst getMaster] getName
  }] $spare_tie]]
  set kinds {}
  foreach {kind master number} $spare_kinds {
    lappend kinds "[expr {$number * [llength $groups]}] $kind"
  }
  puts "spares: $count cells in [llength $groups] groups ([join $kinds {, }]), tied low by $ties $spare_tie"
}

# DEF names of odb's orientations
array set spare_orient {R0 N R90 W R180 S R270 E MY FN MXR90 FW MX FS MYR90 FE}

# A spare is in use once an input has left its group's ties or its output
# drives a net, as after a metal-only change.
proc spare_in_use {inst group} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm isSpecial] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] || ![string match spare_${group}_tie*_net [$net getName]]} {
      return 1
    }
  }
  foreach iterm [spare_inputs $inst] {
    if {[$iterm getNet] eq "NULL"} {
      return 1
    }
  }
  return 0
}

# The list of spares still free and their ties, with their places. It fails
# when a cell of a group is gone, a tie net reaches a pin other than a
# spare's input, or a spare is in use. A metal-only change takes spares on
# purpose and passes allowed_in_use.
proc spare_list {file {allowed_in_use 0}} {
  global spare_kinds spare_orient
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kinds [join [lmap {kind master count} $spare_kinds { set kind }] |]
  set cell_pattern "^spare_(.+)_($kinds)_\\d+\$"
  set groups {}
  set rows {}
  set used {}
  set ties 0
  set foreign {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp "^spare_(.+)_tie\\d+\$" $name -> group]} {
      incr ties
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {$iterm ne $output && (![$iterm isInputSignal] || ![regexp $cell_pattern [[$iterm getInst] getName]])} {
            lappend foreign "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
          }
        }
        foreach bterm [[$output getNet] getBTerms] {
          lappend foreign "port [$bterm getName]"
        }
      }
    } elseif {[regexp $cell_pattern $name -> group]} {
      dict lappend groups $group $name
      if {[spare_in_use $inst $group]} {
        lappend used $name
        continue
      }
    } else {
      continue
    }
    lassign [$inst getLocation] x y
    lappend rows [list $name [[$inst getMaster] getName] $group [format %.3f [expr {$x / double($dbu)}]] \
      [format %.3f [expr {$y / double($dbu)}]] $spare_orient([$inst getOrient])]
  }

  set missing {}
  dict for {group names} $groups {
    foreach {kind master count} $spare_kinds {
      for {set n 1} {$n <= $count} {incr n} {
        if {"spare_${group}_${kind}_$n" ni $names} {
          lappend missing "spare_${group}_${kind}_$n"
        }
      }
    }
  }
  if {![dict size $groups]} {
    error "spares: no spare cells in the design"
  }

  set handle [open $file w]
  puts $handle "instance,master,group,x_um,y_um,orientation"
  foreach row [lsort -index 0 $rows] {
    puts $handle [join $row ,]
  }
  close $handle
  set cells [expr {[llength $rows] - $ties}]
  puts "spares: $cells cells free and [llength $used] in use in [dict size $groups] groups, $ties ties, listed in $file"

  # The list is written first, so that a failed run leaves it to compare.
  set faults {}
  if {[llength $missing]} {
    lappend faults "[llength $missing] cells missing, such as [lindex $missing 0]"
  }
  if {[llength $foreign]} {
    lappend faults "[llength $foreign] tie net loads other than spare inputs, such as [lindex $foreign 0]"
  }
  if {[llength $used] && !$allowed_in_use} {
    lappend faults "[llength $used] in use, such as [lindex [lsort $used] 0]"
  }
  foreach fault $faults {
    puts "spares: $fault"
  }
  if {[llength $faults]} {
    error "spares: the spare cells break the rules above"
  }
}

# check_setup's report without its warning of unclocked register pins when
# every pin that it lists is a spare flop's clock, tied low by design; any
# other unclocked pin keeps the whole warning.
proc spare_unclocked_only {report} {
  set lines [split $report "\n"]
  set start [lsearch -regexp $lines {^Warning: There (are|is) \d+ unclocked register/latch pins?\.}]
  if {$start < 0} {
    return $report
  }
  set end [expr {$start + 1}]
  while {$end < [llength $lines] && [string match "  *" [lindex $lines $end]]} {
    incr end
  }
  set pins [lmap line [lrange $lines [expr {$start + 1}] [expr {$end - 1}]] {string trim $line}]
  regexp {(\d+) unclocked} [lindex $lines $start] -> count
  if {$count != [llength $pins] || [llength [lsearch -all -not -regexp $pins {^spare_[^/]+_flop_\d+/CLK$}]]} {
    return $report
  }
  puts "spares: check_setup lists the [llength $pins] spare flops' clock pins as unclocked, tied low by design"
  return [string trim [join [lreplace $lines $start [expr {$end - 1}]] "\n"]]
}
