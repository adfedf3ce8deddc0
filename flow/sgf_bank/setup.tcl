source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set top sgf_bank

# floorplan
set utilisation 0.53
set die_margin 2.16
# macro origins sit on a 2.16 um grid, where rows (0.27) and m4 tracks (0.048) meet
set macro_grid 2.16
set macro_halo 2.0
set compare_channel 20.0
set mouth_depth 8.0

# routing
set min_layer M2
set max_layer M6
set pin_layer M5
set supply_pin_layer M6

# placement
set place_density 0.45
# A site on each side of every cell: the detailed route of the unpadded bank left most of its
# markers on the m2 tracks in the middle of the rows, where neighbouring pins are reached.
set cell_padding 1

# every port on the spine edge, in m5
proc place_ports {} {
  set ports [lmap bterm [[ord::get_db_block] getBTerms] {$bterm getName}]
  set_io_pin_constraint -region bottom:* -pin_names $ports
  place_pins -hor_layers M4 -ver_layers $::pin_layer -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# scan: a chain on every scan port pair, stitched through bands of the core
set scan_band 10.0
set scan_max_length 400
