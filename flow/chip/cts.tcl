source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]
source [file join [file dirname [info script]] fences.tcl]
source [file join [file dirname [info script]] clocks.tcl]
source [file join [file dirname [info script]] modes.tcl]
set_thread_count $threads

define_corners {*}$corners
foreach lib [concat $slow_libs [list $tile_lib]] {
  read_liberty -corner slow $lib
}
foreach lib [concat $fast_libs [list $tile_lib_fast]] {
  read_liberty -corner fast $lib
}
read_db $build/place/$design.odb
read_sdc $sdc
source $rc_script
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# root gate beside the clk pad
set pad_pin [[[pad_of_port $block clk] findITerm p2c] getBBox]
set pad_x [expr {([$pad_pin xMin] + [$pad_pin xMax]) / 2.0 / $dbu}]
set gate_x [expr {floor(($pad_x - $core_llx) / $site_width) * $site_width + $core_llx}]
place_inst -name $run_gate -location [list $gate_x $core_lly] -status FIRM

# The ungated branch leaves the pad through a buffer of its own. The pad's
# net keeps that buffer, the root gate and the host clock multiplexer.
set pad_net [[[$block findInst $run_gate] findITerm CLK] getNet]
set free_loads {}
foreach iterm [$pad_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getInst] getName] ni [list $run_gate $host_clock_mux]} {
    lappend free_loads $iterm
  }
}
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [lmap iterm $free_loads { iterm_name $iterm }]] \
  -location [list [expr {$gate_x + 20.0}] $core_lly] -buffer_name clock_free -net_name clock_free
set free_net [[lindex $free_loads 0] getNet]
set free_root [driver_of $free_net]
join_region $free_root

# trunk: beside the gate, east along the band end to the margin lane, north
# to the tile channel and east along it to the cluster centre
set lane_x [expr {([lindex $region(margin_west) 0] + [lindex $region(margin_west) 2]) / 2.0}]
set trunk_y [expr {$core_lly + $centre_y}]
set trunk_end_x [expr {$core_llx + $centre_x - $row_halo - 10.0}]
set trunk_path [list [list [expr {$gate_x + 10.0}] $core_lly] [list $lane_x $core_lly] \
  [list $lane_x $trunk_y] [list $trunk_end_x $trunk_y]]

# A TopMetal2 wire over 2.5 um wide keeps 5 um from lines that run beside
# it for over 50 um (TM2.bR), which the technology LEF does not state.
create_ndr -name $trunk_rule -width *2 -spacing {Metal1:TopMetal1 *2 TopMetal2 5.0}
set driver [$block findInst $run_gate]
set trunk_buffers {}
foreach point [path_points $trunk_path $trunk_step] {
  set trunk_net [output_net $driver]
  insert_buffer -buffer_cell $trunk_buffer -net [$trunk_net getName] -location $point \
    -buffer_name clock_trunk -net_name clock_trunk
  set driver [buffer_after $trunk_net $driver]
  join_region $driver
  lappend trunk_buffers [$driver getName]
}
set trunk_net [output_net $driver]
foreach name $trunk_buffers {
  assign_ndr -ndr $trunk_rule -net [[[[$block findInst $name] findITerm A] getNet] getName]
}
set_dont_touch [get_cells $trunk_buffers]
puts "clock trunk: [llength $trunk_buffers] repeaters to [$trunk_net getName]"

# The five clock gates of each list bank and the bank's reset synchronizer
# stand in the bank's pin channels, about 1.3 mm from the trunk's end. The
# tree builder's buffers for them could stand only in the margin lanes, and
# one of its nets spanned the die and came out 0.8 ns slower on the global
# routes than its estimate. The banks get branches of their own instead,
# under the trunk's rule: one buffer at the trunk's end for each side of the
# tiles, one where the central corridor meets the banks' inner channels, and
# one beside each bank's control gate. The tile channel between them stays
# free of cells.
proc loads_of {net pattern} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [regexp $pattern [[$iterm getInst] getName]]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# a repeater in front of some loads of one net, which it returns
proc repeat_loads {loads point} {
  insert_buffer -buffer_cell $::trunk_buffer -load_pins [get_pins [lmap iterm $loads { iterm_name $iterm }]] \
    -location $point -buffer_name clock_branch -net_name clock_branch
  set repeater [driver_of [[lindex $loads 0] getNet]]
  join_region $repeater
  assign_ndr -ndr $::trunk_rule -net [[output_net $repeater] getName]
  lappend ::branch_repeaters [$repeater getName]
  return $repeater
}

set spine_x [expr {$core_llx + $centre_x}]
set branch_repeaters {}
foreach {side banks} {south {0 1} north {2 3}} {
  set ends {}
  set split_y 0.0
  foreach bank $banks {
    set loads [loads_of $trunk_net "^u_(bank|reset_bank)$bank\\."]
    set control [location_um [$block findInst u_bank$bank.u_gate_control.u_cell]]
    lappend ends [[repeat_loads $loads $control] findITerm A]
    set split_y [expr {$split_y + [lindex $control 1] / [llength $banks]}]
    puts "clock branch: bank $bank, [llength $loads] loads"
  }
  set split [repeat_loads $ends [list $spine_x $split_y]]
  set head [repeat_loads [list [$split findITerm A]] [list $trunk_end_x $trunk_y]]
  puts [format "clock branch: %s side split at %.1f %.1f um" $side $spine_x $split_y]
}
set_dont_touch [get_cells $branch_repeaters]

# The broadcast network's registers and the tiles' reset synchronizer stand
# at the trunk's end and get a tree of their own, and the tiles' clock pins
# a buffer of their own there. Both are delayed below to the banks'
# registers, the tiles by their own trees' insertion as their views give it.
set cluster_loads [loads_of $trunk_net {^u_(bcast_net|reset_cluster)\.}]
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [lmap iterm $cluster_loads { iterm_name $iterm }]] \
  -location [list $trunk_end_x $trunk_y] -buffer_name clock_cluster -net_name clock_cluster
set cluster_net [[lindex $cluster_loads 0] getNet]
set cluster_root [driver_of $cluster_net]
join_region $cluster_root
set tile_loads [loads_of $trunk_net {^u_tile\d$}]
insert_buffer -buffer_cell $cts_root_buffer -load_pins [get_pins [lmap iterm $tile_loads { iterm_name $iterm }]] \
  -location [list $trunk_end_x $trunk_y] -buffer_name clock_tiles -net_name clock_tiles
set tiles_root [driver_of [[lindex $tile_loads 0] getNet]]
join_region $tiles_root
detailed_placement

# Trees behind the gates come first, so that the trees above them see the
# time behind each gate as the insertion delay of a sink.
set gate_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master && [$inst getName] ne $run_gate} {
    lappend gate_nets [[output_net $inst] getName]
  }
}
set top_nets [list [$cluster_net getName] [$free_net getName] [[output_net [$block findInst $host_clock_mux]] getName]]
set distance [expr {$cts_buffer_distance eq "" ? {} : [list -distance_between_buffers $cts_buffer_distance]}]
foreach nets [list $gate_nets $top_nets] {
  clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
    -max_skew $cts_max_skew -apply_ndr root_only {*}$distance -clk_nets $nets
}

# The tree builder's rules for its root nets keep the default spacing on
# TopMetal1, where the glitch rule wants twice the spacing for a clock net
# that is over half coupled. Where set, each of its rules is widened to twice
# the default spacing on every layer where it keeps less.
if {$cts_root_double_spacing} {
  foreach rule [$block getNonDefaultRules] {
    if {![string match CTS_NDR_* [$rule getName]]} {
      continue
    }
    foreach layer_rule [$rule getLayerRules] {
      set layer [$layer_rule getLayer]
      set double [expr {2 * [$layer getSpacing]}]
      if {[$layer_rule getSpacing] < $double} {
        puts [format "tree rule: %s spacing on %s from %.3f to %.3f um" [$rule getName] [$layer getName] \
          [expr {[$layer_rule getSpacing] / double([$block getDbUnitsPerMicron])}] \
          [expr {$double / double([$block getDbUnitsPerMicron])}]]
        $layer_rule setSpacing $double
      }
    }
  }
}

# constraints with the tree in place
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Each gate of a bank has a tree of its own depth, which the branches do
# not see, so delay cells in front of the earlier gates bring every gate's
# registers to the mean arrival of the latest gate's.
set bank_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $clock_gate_master && [regexp {^u_bank\d\.} [$inst getName]]} {
    dict set bank_gates [$inst getName] [register_arrival [output_net $inst]]
  }
}
set latest [tcl::mathfunc::max {*}[dict values $bank_gates]]
set delayed 0
dict for {name arrival} $bank_gates {
  unset_dont_touch [get_cells $name]
  lassign [delay_branch $name/CLK [list register_arrival [output_net [$block findInst $name]]] $latest \
    [location_um [$block findInst $name]] $balance_cells] count
  set_dont_touch [get_cells $name]
  incr delayed $count
}
puts [format "balance: %d bank gates to %.3f ns after %d cells" [dict size $bank_gates] $latest $delayed]

# The ungated branch has no trunk, so it is delayed at its root to the
# arrival of the gated registers.
set gated [register_arrival $trunk_net]
lassign [delay_branch [$free_root getName]/A [list register_arrival $free_net] $gated \
  [list [expr {$gate_x + 20.0}] [expr {$core_lly + 4.0}]] $balance_cells] count free
puts [format "balance: gated %.3f ns, ungated %.3f ns after %d cells" $gated $free $count]

# Each bank's reset synchronizer takes the arrival of the registers behind
# the gates, and the cluster's registers that of all gated registers, so that
# neither stands early against the registers it faces.
foreach bank {0 1 2 3} {
  set target $latest
  set sync_loads {}
  foreach inst [$block getInsts] {
    if {[regexp "^u_reset_bank$bank\\." [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend sync_loads [$inst findITerm CLK]
    }
  }
  set sync_pins [get_pins [lmap iterm $sync_loads { iterm_name $iterm }]]
  insert_buffer -buffer_cell [lindex $tile_balance_cells 0] -load_pins $sync_pins \
    -location [location_um [[lindex $sync_loads 0] getInst]] -buffer_name clock_sync -net_name clock_sync
  set sync_root [driver_of [[lindex $sync_loads 0] getNet]]
  join_region $sync_root
  lassign [delay_branch [$sync_root getName]/A [list register_arrival [output_net $sync_root]] $target \
    [location_um $sync_root] $balance_cells] count sync
  puts [format "balance: bank %d registers %.3f ns, reset synchronizer %.3f ns after %d cells" $bank $target $sync \
    [expr {$count + 1}]]
}
lassign [delay_branch [$cluster_root getName]/A [list register_arrival $cluster_net] $gated \
  [location_um $cluster_root] $balance_cells] count cluster
puts [format "balance: gated %.3f ns, cluster %.3f ns after %d cells" $gated $cluster $count]

proc tiles_arrival {} {
  set sum 0.0
  foreach iterm $::tile_loads {
    set sum [expr {$sum + [tile_arrival [[$iterm getInst] getName]]}]
  }
  return [expr {$sum / [llength $::tile_loads]}]
}
# The tiles stay 0.2 ns early here, since the route stage takes them the rest
# of the way with finer cells and cannot bring them earlier.
lassign [delay_branch [$tiles_root getName]/A tiles_arrival [expr {$gated - 0.2}] [location_um $tiles_root] \
  $balance_cells] count tiles
puts [format "balance: gated %.3f ns, tiles %.3f ns after %d cells" $gated $tiles $count]
detailed_placement
estimate_parasitics -placement
report_clock_balance $trunk_net $free_net

# In the test modes the multiplexer puts clk on the host tree, which is
# delayed in front of the multiplexer to the core's arrival: sign-off holds
# the registers at the ports to the mean arrival of all of clk's registers,
# and the paths between the domains then need no hold cells.
load_modes
set_mode capture
estimate_parasitics -placement
set host_net [output_net [$block findInst $host_clock_mux]]
lassign [delay_branch $host_clock_mux/A1 [list register_arrival $host_net] $gated \
  [location_um [$block findInst $host_clock_mux]] $balance_cells] count host
puts [format "balance: core %.3f ns, host domain in the test modes %.3f ns after %d cells" $gated $host $count]
set_mode func
detailed_placement

# repair in every mode at the slow and fast corners
estimate_parasitics -placement
repair_design_free
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
report_scenes setup
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin
report_scenes hold

# The scan inputs reach the first host flop of each chain under a bound of
# one core period in func, and need more delay for hold in the test modes
# than that bound leaves above the setup margin.
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin
report_scenes hold
adopt_into_fences
detailed_placement
check_placement -verbose

# reports
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
foreach corner $corners {
  report_clock_latency -corner $corner -include_internal_latency -digits 3
}
report_scenes cts
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 3 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 3 > $reports/cts_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_limits.txt
report_design_area

file mkdir $build/cts
write_db $build/cts/$design.odb
write_def $build/cts/$design.def
