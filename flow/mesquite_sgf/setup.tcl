source [file join [file dirname [file normalize [info script]]] .. common.tcl]

set top mesquite_sgf
# The bank's views: the final ones (build/sgf_bank/views), or with FLOW_BLOCK_VIEWS=plan_views
# those that the bank writes from its clock-tree stage, on which the stages from the floorplan
# to the detailed route run while the bank is in its ECO rounds (Makefile.flow).
set bank_view_folder [expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : "views"}]
if {$bank_view_folder ni {views plan_views}} {
  error "FLOW_BLOCK_VIEWS is $bank_view_folder, not views or plan_views"
}
proc bank_view {file} {
  return [file join $::root build sgf_bank $::bank_view_folder $file]
}
lappend cell_lefs [bank_view sgf_bank.lef]
if {$bank_view_folder eq "views"} {
  set block_views sgf_bank
} else {
  # the shared procedures read a block's timing views from its folder views: the plan views
  # join the cell views instead
  rename liberty_files cell_liberty_files
  proc liberty_files {corner} {
    return [concat [cell_liberty_files $corner] [list [bank_view sgf_bank_$corner.lib]]]
  }
}
# the cell views and the bank's view of a corner, for sessions that read them one by one
proc level_liberty_files {corner} {
  if {[info exists ::block_views]} {
    return [concat [liberty_files $corner] [list [bank_view sgf_bank_$corner.lib]]]
  }
  return [liberty_files $corner]
}

# floorplan
set die_margin 2.16
set west_strip 30.0
set east_strip 30.0
set spine 45.0
set column_channel 12.0
set bank_halo 1.0
# bank origins on the m5 pin tracks (0.048) and the sites (0.054) in x, on rows in y
set bank_grid_x 0.432
set bank_grid_y 2.16
set mux_depth 10.0
set live_set_size 30.0

# Fence members by name pattern, with the count that each pattern must match. The live set's
# outputs carry the top's net names after flattening; the free-event registers feed every bank
# and the lane queues, whose budgets assume them at the centre of the spine.
set clock_mux_members {
  {^u_test_ctrl\.u_clk_mux[0-9]+\.} 12
  {^u_test_ctrl\.u_hclk_mux\.}      3
}
set live_set_members {
  {^u_live_set\.}           16
  {^live_vec\\?\[}         64
  {^live_head\\?\[}         7
  {^free_valid_reg$}         1
  {^free_first\\?\[}        6
  {^free_last\\?\[}         6
}

# routing
set min_layer M2
set max_layer M7

# placement; nets along the spine cross the die and get repeaters every 150 um
set place_density 0.62
set max_wire_length 150

# scan: bank chains straight to their ports, the top's own flops on the ports after them
set scan_band 20.0
set scan_max_length 400

# power: m8 and m9 resistance from the extraction rules, which the platform leaves out
set power_layer_rc {M8 8.4e-3 M9 8.9e-3}

# lanes west, commit and clock at the centre of the south edge, fabric and test east
proc place_ports {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set left_bank [[$block findInst u_bank5] getBBox]
  set right_bank [[$block findInst u_bank6] getBBox]
  set entry_left [expr {double([$left_bank xMax]) / $dbu + $::bank_halo}]
  set entry_right [expr {double([$right_bank xMin]) / $dbu - $::bank_halo}]
  set sides [dict create west {} south {} east {}]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      lane_* {dict lappend sides west $name}
      commit_* - squash_* - clk - rst_n {dict lappend sides south $name}
      ahb_* - hclk - hresetn - test_* - scan_* {dict lappend sides east $name}
      VDD - VSS {}
      default {error "port $name has no side"}
    }
  }
  set_io_pin_constraint -region left:* -pin_names [dict get $sides west]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $entry_left $entry_right] \
    -pin_names [dict get $sides south]
  set_io_pin_constraint -region right:* -pin_names [dict get $sides east]
  place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 2 -min_distance_in_tracks
}

# Hold repair with the kit's hold cell. HB1xp67 gives more delay for its area (0.0583 um2) than
# the buffers that repair_timing takes otherwise (BUFx2, 0.0729 um2), but the cell lists bar
# every *xp* cell (common.tcl); the bar is lifted for the hold cell alone, during hold repair.
proc repair_hold_with_cell {margin} {
  set cells [get_lib_cells */HB1xp67_ASAP7_75t_R]
  if {[llength $cells] == 0} {
    error "repair_hold_with_cell: no HB1xp67_ASAP7_75t_R in the loaded libraries"
  }
  unset_dont_use $cells
  repair_timing -hold -hold_margin $margin
  set_dont_use $cells
}
