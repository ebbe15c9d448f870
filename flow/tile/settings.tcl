# outline, derived in Tile floorplan, section Outline
set TILE_WIDTH 1056.00
set TILE_HEIGHT 461.16
set core_margin_x 4.80
set core_margin_y 3.78
set site CoreSite

# tracks, on the cells' pin grid
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers Metal1-Metal4

# pins
set pin_layer_vertical Metal2
set pin_layer_horizontal Metal3
set pin_spacing_tracks 2
# 130 list pins at two tracks must end inside the 135.8 um corridor beside
# the SRAM column, which 12 um from the corner missed by 1 um
set list_pin_corner_offset 4.8
set control_pin_corner_offset 24.0
set clock_pin_corner_offset 12.0

# power grid
set rail_width 0.44
set strap_m4_width 1.60
set strap_m4_pitch 100.80
set strap_m4_offset 50.40
set strap_m5_width 4.00
set strap_m5_pitch 75.60
set strap_m5_offset 18.90

# scan
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_band_height 15.12

# placement
set place_density 0.55
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_dlygate*}

# The placer counts Metal1 as free over the cells, where the router finds
# their own Metal1, so it plans its routes on Metal2 to Metal4 alone.
set place_layers Metal2-Metal4

# timing corners
set corners {slow fast}

# clock tree
set cts_cluster_size 8
set cts_cluster_diameter 100
set cts_max_skew 0.25
set cts_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16

# repair after the tree
set setup_margin 0.05
set hold_margin 0.05

# routing
set route_adjustments {Metal1 0.15 Metal2 0.15 Metal3 0.15 Metal4 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# coupling capacitance to ground on late and early paths, the crosstalk bound
set coupling_late 2.0
set coupling_early 0.0
# rounds of repair and routing that the ECO stage may take
set eco_rounds 3

# nets routed at twice the spacing, against glitches (Timing, section
# Crosstalk bound)
set sensitive_rule sensitive_space
set sensitive_layers Metal1:Metal5
set sensitive_pins {
  reset {*/RESET_B}
  scan_enable {*/SCE}
}

