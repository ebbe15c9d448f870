source [file join [file dirname [info script]] settings.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_liberty $::env(LIB_SLOW)
read_db $::env(TILE_IN).odb

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal1 rails and Metal5 straps both run horizontally, so sparse Metal4
# straps join each rail to the Metal5 straps, which are the tile's supply pins
define_pdn_grid -name tile -voltage_domains CORE -pins Metal5
add_pdn_stripe -grid tile -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer Metal4 -width $strap_m4_width \
  -pitch $strap_m4_pitch -offset $strap_m4_offset
add_pdn_stripe -grid tile -layer Metal5 -width $strap_m5_width \
  -pitch $strap_m5_pitch -offset $strap_m5_offset
add_pdn_connect -grid tile -layers {Metal1 Metal4}
add_pdn_connect -grid tile -layers {Metal4 Metal5}
pdngen

foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $::env(TILE_OUT).odb
write_def $::env(TILE_OUT).def
