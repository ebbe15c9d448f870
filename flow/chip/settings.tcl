set design sca_chip
set root [file normalize [file join [file dirname [info script]] .. ..]]
set threads 4

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set build [setting CHIP_BUILD [file join $root build sca_chip]]

proc lef_size {file macro} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  if {![regexp "MACRO $macro\\M.*?SIZE\\s+(\[0-9.\]+)\\s+BY\\s+(\[0-9.\]+)\\s*;" $text -> width height]} {
    error "no SIZE for $macro in $file"
  }
  return [list $width $height]
}

# kit
set kit [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref]
set platform [file join $::env(FLOW_HOME) platforms ihp-sg13g2]
set tech_lef [setting TECH_LEF $platform/lef/sg13g2_tech.lef]
set cell_lef [setting CELL_LEF $platform/lef/sg13g2_stdcell.lef]
set io_lef $platform/lef/sg13g2_io.lef
set sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set sram_lef $kit/sg13g2_sram/lef/$sram_master.lef
set bondpad_master bondpad_70x70
set bondpad_lef $platform/lef/$bondpad_master.lef
set slow_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]
set rc_script $platform/setRC.tcl
set rcx_rules $platform/IHP_rcx_patterns.rules
# capacitance of the nominal extraction at each corner
array set capacitance_scale {slow 1.12 fast 0.88}

# design inputs
set tile_master sca_tile
set tile_lef [setting TILE_LEF [file join $root build sca_tile views sca_tile.lef]]
set tile_lib [setting TILE_LIB [file join $root build sca_tile views sca_tile_slow.lib]]
set tile_lib_fast [setting TILE_LIB_FAST [file join $root build sca_tile views sca_tile_fast.lib]]
set netlist [setting CHIP_NETLIST [file join $build synth sca_chip.v]]
set sdc [setting CHIP_SDC [file join $root constraints sca_chip_func.sdc]]

# scan twins, swapped in at the floorplan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

set scan_flop_masters sg13g2_sdf*
set lockup_master sg13g2_dllrq_1
set host_clock_pattern {*host_clock_mux*}
set scan_band 15.12

# floorplan: pad ring
set seal_space 70.0
set bondpad_size 70.0
set io_offset [expr {$seal_space + $bondpad_size}]
set io_length 180.0
set io_width 80.0
# the platform's pad LEF has no site for the corner cells
set corner_site sg13g2_cornerSite
set ring_space 30.4
set site_width 0.48
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
# The technology LEF gives TopMetal1 a pitch of 2.28 um, closer than its
# width and spacing of 1.64 um each allow, so its tracks take 3.28 um.
set topmetal1_pitch 3.28
set topmetal1_pitch_half 1.64

# pad order along each side, from the west or the south end. A supply kind
# stands for one supply pad, any other entry is a port pattern.
set pad_side(south) {clk VDD VSS IOVDD rst_n host_rst_n test_mode scan_en scan_in* IOVSS scan_out* VSS VDD}
set pad_side(west) {VDD VSS IOVDD host_in_clk host_in_valid host_in_credit host_in_data* IOVSS VSS VDD}
set pad_side(east) {VDD VSS IOVDD IOVSS host_out_clk host_out_valid host_out_credit host_out_data* IOVDD IOVSS VSS VDD}
set pad_side(north) {VDD VSS IOVDD IOVSS VSS VDD}
array set supply_master {
  VDD sg13g2_IOPadVdd
  VSS sg13g2_IOPadVss
  IOVDD sg13g2_IOPadIOVdd
  IOVSS sg13g2_IOPadIOVss
}
set corner_master sg13g2_Corner
set io_fillers {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# macros
lassign [lef_size $sram_lef $sram_master] sram_width sram_height
lassign [lef_size $tile_lef $tile_master] tile_width tile_height
set tile_channel 30.0
set tile_gap 10.0
set pair_gap 10.0
set pin_channel_wires 141
set corridor_wires 205
set routing_share 0.6
set corridor_min 60.0
set corridor_strip 15.12
set margin_strip(west) 15.12
set margin_strip(east) 10.08
set tile_orient {R0 MY MX R180}
# bank 0 stands next to its tile and bank 3 at the core edge. In a south
# column the even banks face their pin channel with the pin edge down.
array set bank_orient {
  0 {R0 MX R0 MX}
  1 {MY R180 MY R180}
  2 {MX R0 MX R0}
  3 {R180 MY R180 MY}
}
set macro_halo 2.0
set row_halo 6.0

# fences: cell area in um2 at the start of placement
set top_utilization 0.54
# the outer channels also take the repeaters of the bank inputs that cross
# from the sequencer in the inner channel, so they are sized above their
# 8,300 um2 at the start
set region_cells(pin_channel_inner) 17100
set region_cells(pin_channel_outer) 9500
set region_cells(band_west) 102500
set region_cells(band_east) 25000
set region_cells(trunk_end) 130
set region_members(band_west) {u_host_rx* u_packet_engine* u_sweep_ctrl* u_clock_root*}
set region_members(band_east) {u_host_tx* u_reset_east*}
# reset synchronizers and the sequencer's clock gate beside their loads; %d
# is the tile
set region_members(trunk_end) {u_reset_cluster*}
set region_members(pin_channel_inner) {u_reset_bank%d* u_bank%d.u_gate_control*}
set region_members(pin_channel_outer) {}
set grow_fanout 24

# outline
set vertical_tracks [expr {2.0 / $track_pitch_x}]
set horizontal_tracks [expr {2.0 / $track_pitch_y}]
set corridor [expr {($tile_width - $sram_width) / 2.0}]
set corridor_need [expr {max($corridor_min, $corridor_wires / ($vertical_tracks * $routing_share))}]
if {$corridor < $corridor_need} {
  error "tile is $tile_width um wide, too narrow for two $corridor_need um corridors beside a column"
}
set pin_strip(inner) [expr {$region_cells(pin_channel_inner) / ($top_utilization * $sram_width)}]
set pin_strip(outer) [expr {$region_cells(pin_channel_outer) / ($top_utilization * $sram_width)}]
set pin_channel_min [expr {max($pin_channel_wires / ($horizontal_tracks * $routing_share), $pin_strip(inner))}]
set band_min [expr {4 * $sram_height + 2 * $pin_channel_min + $pair_gap + $tile_gap}]
set cluster_width [expr {2 * $tile_width + $tile_channel}]
set cluster_height [expr {2 * $tile_height + $tile_channel}]
set core_for_stack [expr {2 * $band_min + $cluster_height}]

# the west band end fills the band beside the cluster:
# (side - cluster_width) / 2 * (side - cluster_height) / 2 = band_end_area
set band_end_area [expr {$region_cells(band_west) / $top_utilization}]
set a $cluster_width
set b $cluster_height
set core_for_band_end [expr {($a + $b + sqrt(($a - $b) ** 2 + 16 * $band_end_area)) / 2.0}]
set core_side [expr {max($core_for_stack, $core_for_band_end)}]

set core_offset_x [expr {ceil(($io_offset + $io_length + $ring_space) / $site_width) * $site_width}]
set core_offset_y [expr {ceil(($io_offset + $io_length + $ring_space) / $row_height) * $row_height}]
set die_side [expr {ceil($core_side + 2 * max($core_offset_x, $core_offset_y))}]
set core_width [expr {floor(($die_side - 2 * $core_offset_x) / $site_width) * $site_width}]
set core_height [expr {floor(($die_side - 2 * $core_offset_y) / $row_height) * $row_height}]
set core_llx $core_offset_x
set core_lly $core_offset_y
set core_urx [expr {$core_llx + $core_width}]
set core_ury [expr {$core_lly + $core_height}]

proc grid_snap {value} {
  return [expr {round($value / 0.005) * 0.005}]
}

proc core_box {x1 y1 x2 y2} {
  global core_llx core_lly
  return [list [grid_snap [expr {$core_llx + $x1}]] [grid_snap [expr {$core_lly + $y1}]] \
    [grid_snap [expr {$core_llx + $x2}]] [grid_snap [expr {$core_lly + $y2}]]]
}

# region boxes take whole rows and sites, rounded to the nearest so that
# neighbouring boxes meet without overlap
proc row_box {x1 y1 x2 y2} {
  global site_width row_height
  return [core_box [expr {round($x1 / $site_width) * $site_width}] [expr {round($y1 / $row_height) * $row_height}] \
    [expr {round($x2 / $site_width) * $site_width}] [expr {round($y2 / $row_height) * $row_height}]]
}

# macro origins, core-relative while derived
set band [expr {($core_height - $cluster_height) / 2.0}]
set pin_channel [expr {($band - 4 * $sram_height - $pair_gap - $tile_gap) / 2.0}]
set cluster_x [expr {($core_width - $cluster_width) / 2.0}]
foreach tile {0 1 2 3} {
  set east [expr {$tile % 2}]
  set north [expr {$tile / 2}]
  set x [expr {$cluster_x + $east * ($tile_width + $tile_channel)}]
  set y [expr {$band + $north * ($tile_height + $tile_channel)}]
  set tile_origin($tile) [lrange [core_box $x $y $x $y] 0 1]
  set column_x($tile) [expr {$x + $corridor}]
  foreach bank {0 1 2 3} {
    set depth [expr {$tile_gap + ($bank + 1) * $sram_height + (($bank + 1) / 2) * $pin_channel + ($bank / 2) * $pair_gap}]
    set y [expr {$north ? $core_height - $band + $depth - $sram_height : $band - $depth}]
    set sram_y($tile,$bank) $y
    set sram_origin($tile,$bank) [lrange [core_box $column_x($tile) $y $column_x($tile) $y] 0 1]
    set sram_orient($tile,$bank) [lindex $bank_orient($tile) $bank]
  }
}

# regions, in die coordinates
foreach tile {0 1 2 3} {
  set x $column_x($tile)
  foreach pair {inner outer} first {0 2} {
    set low [expr {min($sram_y($tile,$first), $sram_y($tile,[expr {$first + 1}])) + $sram_height}]
    set middle [expr {$low + $pin_channel / 2.0}]
    set region(pin_channel_${tile}_$pair) [row_box $x [expr {$middle - $pin_strip($pair) / 2.0}] \
      [expr {$x + $sram_width}] [expr {$middle + $pin_strip($pair) / 2.0}]]
  }
  set low [expr {$tile / 2 ? $core_height - $band : 0}]
  foreach end {west east} centre [list [expr {$x - $corridor / 2.0}] [expr {$x + $sram_width + $corridor / 2.0}]] {
    set region(corridor_${tile}_$end) [row_box [expr {$centre - $corridor_strip / 2.0}] $low \
      [expr {$centre + $corridor_strip / 2.0}] [expr {$low + $band - $tile_gap}]]
  }
}

set west_width [expr {$band_end_area / $band}]
set east_width [expr {$region_cells(band_east) / ($top_utilization * $band)}]
if {$west_width > $cluster_x} {
  error "west band end needs $west_width um beside the cluster, $cluster_x um are left"
}
set region(band_west) [row_box 0 0 $west_width $band]
set region(band_east) [row_box [expr {$core_width - $east_width}] 0 $core_width $band]

# margins beside the cluster take the repeaters of the wires that leave the
# band ends northwards: to the tiles, the north banks and the host pads, which
# line the west and east edges over the whole core
set region(margin_west) [row_box [expr {$cluster_x - $row_halo - $margin_strip(west)}] $band \
  [expr {$cluster_x - $row_halo}] $core_height]
set region(margin_east) [row_box [expr {$core_width - $margin_strip(east)}] $band $core_width $core_height]

# the tile channels hold lanes as wide as the rows between the tiles'
# halos, over the whole cluster; where they cross is the end of the clock
# trunk, which takes the tiles' reset synchronizer
set centre_x [expr {$cluster_x + $tile_width + $tile_channel / 2.0}]
set centre_y [expr {$band + $tile_height + $tile_channel / 2.0}]
set half [expr {$tile_channel / 2.0 - $row_halo}]
set trunk_half [expr {$region_cells(trunk_end) / ($top_utilization * 2 * $half) / 2.0}]
set region(trunk_end) [row_box [expr {$centre_x - $half}] [expr {$centre_y - $trunk_half}] \
  [expr {$centre_x + $half}] [expr {$centre_y + $trunk_half}]]
set region(channel_west) [row_box $cluster_x [expr {$centre_y - $half}] \
  [expr {$centre_x - $half}] [expr {$centre_y + $half}]]
set region(channel_east) [row_box [expr {$centre_x + $half}] [expr {$centre_y - $half}] \
  [expr {$cluster_x + $cluster_width}] [expr {$centre_y + $half}]]
set region(channel_south) [row_box [expr {$centre_x - $half}] $band \
  [expr {$centre_x + $half}] [expr {$centre_y - $trunk_half}]]
set region(channel_north) [row_box [expr {$centre_x - $half}] [expr {$centre_y + $trunk_half}] \
  [expr {$centre_x + $half}] [expr {$band + $cluster_height}]]

# pdn
set ring_width 10.0
set ring_spacing 5.0
set ring_offset 4.0
set strap_width 6.0
set strap_pitch 80.0
# The two straps of a pitch stand either side of each tile channel, so that
# neither they nor their via stacks down to the rails take its tracks.
set strap_offset_x [expr {fmod($centre_x - $strap_pitch / 4.0, $strap_pitch / 2.0) + $strap_pitch / 2.0}]
set strap_offset_y [expr {fmod($centre_y - $strap_pitch / 4.0, $strap_pitch / 2.0) + $strap_pitch / 2.0}]
set sram_strap_width 2.0
set sram_strap_pitch 20.0
set sram_strap_offset 6.0

# place
set dont_use_cells {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp
  sg13g2_sighold *lgcp* sg13g2_dllr*}
set place_density 0.62
set place_seed 3
# Signals stop at TopMetal1. A wire that climbs to TopMetal2 and back leaves
# the gate's side of it unjoined to the driver while TopMetal1 is etched,
# which broke the antenna rule on a tile input (ratio 1856 against 200).
set signal_layers Metal2-TopMetal1
# clock nets on the top metals, the trunk with them, which the routing
# layers of single nets cannot otherwise ask for
set clock_layers TopMetal1-TopMetal2

# clock tree
set corners {slow fast}
set modes {func shift capture}
set run_gate u_clock_root.u_gate_run.u_cell
set host_clock_mux u_clock_root.u_host_clock_mux.u_cell
set clock_gate_master sg13g2_slgcp_1
set trunk_buffer sg13g2_buf_16
set trunk_step 400.0
set trunk_rule clock_trunk
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.3
# longest wire between two cells of a tree, none where empty
set cts_buffer_distance {}
# The tree builder's root rules at twice the default spacing on every layer:
# its rule keeps the default spacing on TopMetal1, and the roots of the trees
# behind the banks' gates, about 340 um long, came out 52 % coupled on it.
set cts_root_double_spacing 1
set skew_limit 0.8
set insertion_limit 5.9
set balance_cells {sg13g2_dlygate4sd3_1 0.45 sg13g2_dlygate4sd1_1 0.15}
set tile_balance_cells {sg13g2_buf_4 0.06}

# repair after the tree
set setup_margin 0.3
set hold_margin 0.1
set hold_setup_margin 0.1

# routing
set route_threads 8
# nets routed at twice the spacing, against glitches (Timing, section
# Crosstalk bound)
set sensitive_rule sensitive_space
set sensitive_layers Metal1:TopMetal2
# Spaced all at once, they crowd the channels between the tiles beyond what
# global routing can fill, so only those that the first extraction finds
# coupled over this share of their wire capacitance are spaced.
set sensitive_share 0.4
# Under the bound, the long clock branches below the trunk moved the skew
# between a bank's registers and its SRAMs by up to 0.8 ns at the slow
# corner, against hold at the SRAMs' inputs and setup alike, so every clock
# net over this capacitance is spaced, whatever its coupling share (run
# record Crosstalk bound 1). All clock nets spaced crowded the 160 MHz
# layout's detailed routing.
set sensitive_always {clock}
set sensitive_floor 0.05
# Spaced again after the first detailed route, the clock branches took
# detours and up to 193 vias a net, and with sign-off's resistance of a cut
# the banks' registers came 0.3 ns later than at release 1.1, over the
# skew limit at 140 MHz. Sign-off's extraction also found SRAM control nets
# over half coupled that the flow's had under the share, and hold cells
# added after the spacing split such nets without the rule. So the clocks
# below the trunk and the SRAMs' control nets take the rule whole ahead of
# the first global route, and every route stage gives it to the sensitive
# nets that a repair makes (run record Crosstalk bound 1).
set sensitive_ahead {clock sram_control}
set sensitive_sources {u_pad_ring.u_test_mode.u_cell/p2c}
set sensitive_pins {
  reset {*/RESET_B sca_tile/rst_n}
  scan_enable {*/SCE sca_tile/scan_en}
  sram_control {RM_IHPSG13_1P_*/A_ADDR* RM_IHPSG13_1P_*/A_MEN RM_IHPSG13_1P_*/A_WEN RM_IHPSG13_1P_*/A_REN}
  synchronizer {*_sync.stage1*:D}
}
set route_adjustments {Metal2 0.0 Metal3 0.0 Metal4 0.0 Metal5 0.0 TopMetal1 0.0 TopMetal2 0.0}
set route_setup_margin 0.2
set sram_output_reach 150.0
# A read line runs beside its neighbours along the channel, and its
# coupling grows with its length, so each capture register stands within
# this distance of its read pin.
set capture_reach 40.0
set sram_output_buffer sg13g2_buf_4
# the SRAMs' inputs allow 0.6 ns of slew, which the extracted wires exceed
# where the estimate met it narrowly
set slew_margin 20
set wide_topmetal2_spacing 5.0
set antenna_diode sg13g2_antennanp
set antenna_margin 15
set diode_reach 100.0

# Repair on the extracted layout. The detailed route after it took up to
# 0.06 ns from the hold slack of SRAM data inputs at the fast corner, so
# hold is repaired to 0.1 ns here.
set eco_setup_margin 0.05
set eco_hold_margin 0.1
set eco_limit_margin 20
# coupling capacitance to ground on late and early paths, the crosstalk bound
set coupling_late 2.0
set coupling_early 0.0
set bound_late $coupling_late
set bound_early $coupling_early
# moves of setup repair under the bound in a grade that repairs on nominal
# parasitics
set eco_bound_moves {}
# hold repair under the bound in such a grade (1), and its margin
set eco_bound_hold 0
set eco_bound_hold_margin 0.05
# At 160 MHz, six attempts at repair under the bound left the chip short of
# setup (run record Crosstalk bound 1), so that grade repairs on nominal
# parasitics, as release 1.1 did. Under the bound, sign-off's parasitics
# then showed the state-read paths 2.05 ns short, behind repeaters of the
# smallest strength that drove up to 0.39 pF, and one SRAM data input
# 0.021 ns short of hold, 0.061 ns below its nominal slack. So each round
# also sizes and buffers the paths that miss setup under the bound, without
# touching the clock tree, and hold is repaired to a margin that covers the
# bound's shift as well as the 0.06 ns that the last detailed route takes.
#
# That left one SRAM data input of bank 0 0.008 ns short of hold under the
# bound in sign-off's parasitics, at +0.093 ns nominal. The flow's own
# extraction, which keeps the coupling of the banks' clock branches that
# sign-off's leaves out, put the same pin at -0.298 ns, with 3.3 ns of setup
# slack under the bound, and 547 endpoints in func short: 390 SRAM inputs
# and 157 register inputs, all but 6 in the banks. So each round also
# repairs hold under the bound's own factors where it misses in that
# extraction, keeping the setup margin under them (run record Crosstalk
# bound 1).
if {[setting CORE_PERIOD 7.142] < 7.0} {
  set coupling_late 1.0
  set coupling_early 1.0
  set eco_bound_moves {size buffer}
  set eco_hold_margin 0.2
  set eco_bound_hold 1
}
# Hold is repaired under the bound at both corners (bound), or with the
# slow corner nominal (hold, modes.tcl). The hold set left the 160 MHz chip
# 1.9 ns short of setup under the bound after one round of hold repair, since
# its repair saw setup at the slow corner on nominal parasitics and kept
# only this margin in hand (run record Crosstalk bound 1).
set eco_hold_set bound
set eco_hold_setup_margin 0.3
# rounds of repair and routing that the ECO stage may take, each of setup
# or of hold
set eco_rounds 6
# the host inputs' hold cells are trimmed to this hold slack at the fast
# corner, twice the repair's margin, since the joined nets are timed on
# stale parasitics until the next extraction
set host_input_ports {host_in_data[*] host_in_valid host_in_credit}
set hold_cell_pattern sg13g2_dlygate*
set host_trim_margin 0.2
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# GDS fill, from the die's edge past the seal ring and its corners, and
# clear of every cell
set fill_inset 50.0
set fill_clearance 1.5
