# Nets on which a glitch is taken as an event, whatever the clock edge:
# clocks below the trunk, resets, scan enables, the test mode, the SRAMs'
# address and enables, and the inputs of synchronizers. They are routed at
# twice the spacing, which halves their coupling to the neighbours (Timing,
# section Crosstalk bound).

proc through_cell {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# the net and the repeaters' nets upstream of it, up to a cell that is no
# buffer, inverter or delay cell
proc upstream_nets {net} {
  set nets {}
  while {$net ne "NULL" && ![dict exists $nets [$net getName]]} {
    dict set nets [$net getName] $net
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![through_cell $driver]} {
      break
    }
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return [dict values $nets]
}

# the net and the repeaters' nets downstream of it
proc downstream_nets {net} {
  set nets [dict create [$net getName] $net]
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![through_cell $inst]} {
        continue
      }
      foreach output [$inst getITerms] {
        set next [$output getNet]
        if {[$output isOutputSignal] && $next ne "NULL" && ![dict exists $nets [$next getName]]} {
          dict set nets [$next getName] $next
          lappend queue $next
        }
      }
    }
  }
  return [dict values $nets]
}

proc tied {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match *tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Sources are output pins as INSTANCE/PIN, whose nets are taken with the
# repeaters behind them. Pins of a class are MASTER_PATTERN/PIN_PATTERN or
# INSTANCE_PATTERN:PIN_PATTERN, whose nets are taken with the repeaters in
# front of them. Nets that have a rule already, the trunk and the tree's
# roots, keep it. The result maps each net's name to its class.
proc sensitive_nets {sources pin_classes} {
  set block [ord::get_db_block]
  set chosen [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getNonDefaultRule] eq "NULL" && ![$net isSpecial]} {
      dict set chosen [$net getName] clock
    }
  }
  foreach source $sources {
    set inst [$block findInst [file dirname $source]]
    if {$inst eq "NULL" || [$inst findITerm [file tail $source]] eq "NULL"
        || [[$inst findITerm [file tail $source]] getNet] eq "NULL"} {
      error "spacing: no net on $source"
    }
    foreach net [downstream_nets [[$inst findITerm [file tail $source]] getNet]] {
      if {![dict exists $chosen [$net getName]]} {
        dict set chosen [$net getName] source
      }
    }
  }
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![$iterm isInputSignal] || [$net isSpecial] || [tied $net]} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      foreach {class patterns} $pin_classes {
        set hit 0
        foreach pattern $patterns {
          if {[regexp {^(.*):(.*)$} $pattern -> inst_pattern pin_pattern]} {
            set hit [expr {[string match $inst_pattern [$inst getName]] && [string match $pin_pattern $pin]}]
          } else {
            lassign [split $pattern /] master_pattern pin_pattern
            set hit [expr {[string match $master_pattern $master] && [string match $pin_pattern $pin]}]
          }
          if {$hit} {
            break
          }
        }
        if {$hit} {
          foreach upstream [upstream_nets $net] {
            if {![dict exists $chosen [$upstream getName]] && [$upstream getNonDefaultRule] eq "NULL"} {
              dict set chosen [$upstream getName] $class
            }
          }
          break
        }
      }
    }
  }
  return $chosen
}

proc class_counts {chosen} {
  set counts [dict create]
  dict for {name class} $chosen {
    dict incr counts $class
  }
  return [join [lmap {class count} $counts {string cat $class " " $count}] {, }]
}

proc space_nets {rule layers names} {
  set block [ord::get_db_block]
  if {[[ord::get_db_block] findNonDefaultRule $rule] eq "NULL"} {
    create_ndr -name $rule -spacing [list $layers *2]
  }
  foreach name $names {
    assign_ndr -ndr $rule -net $name
  }
}

# every sensitive net at twice the spacing, ahead of global routing
proc space_sensitive_nets {rule layers sources pin_classes} {
  set chosen [sensitive_nets $sources $pin_classes]
  space_nets $rule $layers [dict keys $chosen]
  puts "spacing: [dict size $chosen] nets at twice the spacing ([class_counts $chosen])"
}

# Coupling capacitance over total capacitance, and the total, of each net of
# an extracted SPEF, by net name.
proc coupling_shares {spef} {
  set handle [open $spef]
  set names [dict create]
  set shares [dict create]
  set net ""
  set section ""
  while {[gets $handle line] >= 0} {
    if {[regexp {^\*(\d+) (\S+)$} $line -> id name]} {
      dict set names $id [string map {\\ ""} $name]
    } elseif {[regexp {^\*D_NET \*(\d+) (\S+)} $line -> id total]} {
      set net [dict get $names $id]
      set wire $total
      set coupling 0.0
      set section ""
    } elseif {[regexp {^\*(CONN|CAP|RES)} $line -> section]} {
    } elseif {$line eq "*END" && $net ne ""} {
      if {$wire > 0} {
        dict set shares $net [list [expr {$coupling / $wire}] $wire]
      }
      set net ""
    } elseif {$section eq "CAP" && [llength $line] == 4} {
      set coupling [expr {$coupling + [lindex $line 3]}]
    }
  }
  close $handle
  return $shares
}

# After the first detailed route, the sensitive nets whose coupling share in
# the extracted parasitics is over the limit, and the nets of the classes
# always spaced whose capacitance is over the floor in pF, get twice the
# spacing and lose their wires, so that the next routing places them again.
proc space_coupled_nets {rule layers sources pin_classes spef limit {always {}} {floor 0.0}} {
  set block [ord::get_db_block]
  set chosen [sensitive_nets $sources $pin_classes]
  set shares [coupling_shares $spef]
  set spaced [dict create]
  dict for {name class} $chosen {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![dict exists $shares $name]} {
      continue
    }
    lassign [dict get $shares $name] share total
    if {$share > $limit || ($class in $always && $total > $floor)} {
      dict set spaced $name $class
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  space_nets $rule $layers [dict keys $spaced]
  set rule_text "over [expr {round($limit * 100)}] % coupled[expr {[llength $always] ? " or [join $always {, }] over $floor pF" : ""}]"
  puts "spacing: [dict size $spaced] of [dict size $chosen] sensitive nets, $rule_text, at twice the spacing\
    ([class_counts $spaced])"
}

# Sensitive nets without a rule get one: every net of the given classes,
# and, where an extracted SPEF is named, every sensitive net that it does
# not hold, which a repair made after that extraction. A net that has wires
# loses them, so that the next routing places it again. Called ahead of the
# first global route for the classes that are spaced whole, and ahead of
# each incremental route's end, so that repeaters and hold cells that a
# repair puts in front of a sensitive pin take the rule of the net they
# split.
proc space_unruled_nets {rule layers sources pin_classes classes {spef ""}} {
  set block [ord::get_db_block]
  set extracted {}
  if {$spef ne ""} {
    set extracted [coupling_shares $spef]
  }
  set spaced [dict create]
  dict for {name class} [sensitive_nets $sources $pin_classes] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    if {$class in $classes || ($spef ne "" && ![dict exists $extracted $name])} {
      dict set spaced $name $class
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  space_nets $rule $layers [dict keys $spaced]
  puts "spacing: [dict size $spaced] nets without a rule at twice the spacing\
    ([expr {[dict size $spaced] ? [class_counts $spaced] : "none"}])"
}
