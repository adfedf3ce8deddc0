source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries ss
read_verilog $out_dir/1_synth.v
link_design $top
read_constraints

repair_tie_fanout -separation 0.5 $tie_low
repair_tie_fanout -separation 0.5 $tie_high
source $flow_dir/scan_swap.tcl

# banks by instance name
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set banks [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgf_bank" && [regexp {^u_bank([0-9]+)$} [$inst getName] -> index]} {
    dict set banks $index $inst
  }
}
set columns [expr {[dict size $banks] / 2}]
set bank_master [[dict get $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]

proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# two rows of banks along the spine, strips at both ends
set core_left $die_margin
set core_bottom $die_margin
# one column pitch on the bank grid, rounded down so that no channel exceeds its width
set column_pitch [expr {floor(($bank_width + $column_channel) / $bank_grid_x + 1e-9) * $bank_grid_x}]
set first_column [snap_up [expr {$core_left + $west_strip}] $bank_grid_x]
set column_x {}
for {set column 0} {$column < $columns} {incr column} {
  lappend column_x [expr {$first_column + $column * $column_pitch}]
}
puts [format "column pitch %.3f um, channels %.3f um" $column_pitch [expr {$column_pitch - $bank_width}]]
set core_right [expr {[lindex $column_x end] + $bank_width + $east_strip}]
set core_right [expr {$core_left + floor(($core_right - $core_left) / $site_width) * $site_width}]
set lower_y $core_bottom
set upper_y [snap_up [expr {$lower_y + $bank_height + $spine}] $bank_grid_y]
set core_top [expr {$upper_y + $bank_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "top core %.2f x %.2f um, spine %.2f um" [expr {$core_right - $core_left}] \
  [expr {$core_top - $core_bottom}] [expr {$upper_y - $lower_y - $bank_height}]]

# upper banks face the spine with their south ports, lower banks are mirrored to face it too
set halo [expr {round($bank_halo * $dbu)}]
dict for {index inst} $banks {
  set column [expr {$index % $columns}]
  if {$index < $columns} {
    set orient R0
    set y $upper_y
  } else {
    set orient MX
    set y $lower_y
  }
  $inst setOrient $orient
  $inst setLocation [expr {round([lindex $column_x $column] * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  $inst setHalo $halo $halo $halo $halo 0
}

# Clock multiplexers stand in the centre channel right above the clk entry, so the four
# group trees start together. The hclk multiplexer stands with them, because in the test
# modes its tree carries group 0's clock. The live set's registers (its outputs carry the top's net
# names after flattening) sit in the spine above them.
set centre_column [expr {$columns / 2}]
set channel_left [expr {[lindex $column_x [expr {$centre_column - 1}]] + $bank_width + $bank_halo}]
set channel_right [expr {[lindex $column_x $centre_column] - $bank_halo}]
set centre_x [expr {($channel_left + $channel_right) / 2}]
set spine_y [expr {($lower_y + $bank_height + $upper_y) / 2}]
set fences [list \
  clock_muxes $clock_mux_members \
    [list $channel_left $core_bottom $channel_right [expr {$core_bottom + $mux_depth}]] \
  live_set $live_set_members \
    [list [expr {$centre_x - $live_set_size / 2}] [expr {$spine_y - $live_set_size / 2}] \
      [expr {$centre_x + $live_set_size / 2}] [expr {$spine_y + $live_set_size / 2}]]]
foreach {name members box} $fences {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box {expr {round($value * $dbu)}}]
  set group [odb::dbGroup_create $region $name]
  set total 0
  foreach {pattern expected} $members {
    set found 0
    foreach inst [$block getInsts] {
      if {[regexp $pattern [$inst getName]]} {
        $group addInst $inst
        incr found
      }
    }
    if {$found != $expected} {
      error "region $name: $found instances match $pattern, $expected expected"
    }
    incr total $found
  }
  puts "region $name: $total cells"
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $bank_halo -halo_width_y $bank_halo

place_ports

source [file join [file dirname [file normalize [info script]]] pdn.tcl]

report_stage 2_floorplan 0
save_stage 2_floorplan
