source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# libraries and netlist
read_lef $tech_lef
read_lef $cell_lef
read_lef $io_lef
read_lef $sram_lef
read_lef $bondpad_lef
read_lef $tile_lef
foreach lib $slow_libs {
  read_liberty $lib
}
if {[file exists $tile_lib]} {
  read_liberty $tile_lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc

set block [ord::get_db_block]

# scan twins, before the grid is built
source [file join [file dirname [info script]] scan.tcl]
puts "scan: [swap_scan_twins $block $scan_twins] flops replaced by their scan twins"

# die, core and rows
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_side $die_side] \
  -core_area [list $core_llx $core_lly $core_urx $core_ury]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1 -x_offset $topmetal1_pitch_half -x_pitch $topmetal1_pitch -y_offset $topmetal1_pitch_half \
  -y_pitch $topmetal1_pitch
make_tracks TopMetal2

# supplies
add_global_connection -net VDD -pin_pattern {^(VDD|vdd|VDD!|VDDARRAY!)$} -power
add_global_connection -net VSS -pin_pattern {^(VSS|vss|VSS!)$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

# pad rows
make_fake_io_site -name $corner_site -width $io_length -height $io_length
make_io_sites -horizontal_site sg13g2_ioSite -vertical_site sg13g2_ioSite \
  -corner_site $corner_site -offset $io_offset


foreach kind [array names supply_master] {
  set spare($kind) {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $supply_master($kind)} {
      lappend spare($kind) [$inst getName]
    }
  }
  set spare($kind) [lsort -dictionary $spare($kind)]
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] eq "SIGNAL"} {
    lappend ports [$bterm getName]
  }
}

# pads spread evenly along each side between the corners
set side_start [expr {$io_offset + $io_length}]
set side_length [expr {$die_side - 2 * $side_start}]
foreach side {south west east north} row {IO_SOUTH IO_WEST IO_EAST IO_NORTH} {
  set pads {}
  foreach entry $pad_side($side) {
    if {[info exists supply_master($entry)]} {
      set index [lsearch -glob $spare($entry) *$side*]
      if {$index < 0} {
        set index 0
      }
      if {[llength $spare($entry)]} {
        set name [lindex $spare($entry) $index]
        set spare($entry) [lreplace $spare($entry) $index $index]
      } else {
        set name "supply_[string tolower $entry]_${side}_[llength $pads]"
        set made($name) $supply_master($entry)
      }
      lappend pads $name
      continue
    }
    set matched [lsort -dictionary [lsearch -all -inline -glob $ports $entry]]
    if {![llength $matched]} {
      error "pad pattern $entry on the $side side matches no port"
    }
    foreach port $matched {
      lappend pads [[pad_of_port $block $port] getName]
      set ports [lsearch -all -inline -exact -not $ports $port]
    }
  }
  set pitch [expr {floor($side_length / [llength $pads])}]
  set location [expr {$side_start + ($pitch - $io_width) / 2.0}]
  foreach pad $pads {
    if {[info exists made($pad)]} {
      place_pad -master $made($pad) -row $row -location $location $pad
    } else {
      place_pad -row $row -location $location $pad
    }
    set location [expr {$location + $pitch}]
  }
}
if {[llength $ports]} {
  error "ports without a pad side: $ports"
}
foreach kind [array names spare] {
  if {[llength $spare($kind)]} {
    error "supply pads left over: $spare($kind)"
  }
}

# corners, fillers and bond pads
place_corners $corner_master
foreach row {IO_SOUTH IO_WEST IO_EAST IO_NORTH} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment
set io_cells {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend io_cells [$inst getName]
  }
}
place_bondpad -bond $bondpad_master -offset [list 5.0 [expr {-$bondpad_size}]] $io_cells
remove_io_rows
global_connect

file mkdir $build/floorplan
write_db $build/floorplan/$design.odb
write_def $build/floorplan/$design.def
