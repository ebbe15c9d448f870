source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_db $build/regions/$design.odb
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ring fed from the pads, mesh on the top metals, rails on Metal1
define_pdn_grid -name core -voltage_domains CORE -connect_to_pads
add_pdn_ring -grid core -layers {TopMetal1 TopMetal2} -widths $ring_width \
  -spacings $ring_spacing -core_offsets $ring_offset -connect_to_pads
# The rails stop at the core's edge. Joined to the ring, they carried the
# ring's current into the core alongside the straps, and the rail ends
# beside the west edge passed the Metal1 DC limit once the tiles' power on
# the workload window was counted.
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset_x -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset_y -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# tiles: the TopMetal1 straps land on their Metal5 straps
define_pdn_grid -name tile -macro -cells $tile_master -grid_over_boundary
add_pdn_connect -grid tile -layers {Metal5 TopMetal1}

# SRAMs: Metal5 straps cross their upright Metal4 supply pins
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width $sram_strap_width -pitch $sram_strap_pitch \
  -offset $sram_strap_offset
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
global_connect

file mkdir $build/pdn
write_db $build/pdn/$design.odb
write_def $build/pdn/$design.def
