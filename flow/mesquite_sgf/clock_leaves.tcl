source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

# Clock leaves on the routed top. The clock stage parts a leaf whose register clock pins read
# over clock_leaf_slew at SS on the placement estimate, which reads a routed leaf's wire as
# faster than it is. Here each leaf whose register clock pins read over it on the extraction of
# the stage that this one starts from is parted the same way: its sinks part at their widest
# gap, and a copy of its buffer, fed from the same net, takes the part away from the buffer and
# stands at that part's centre. A copy that stands farther than clock_wire_length from the
# driver of its input net gets a repeater halfway. Hold repair with the hold cell follows, since
# the parted sinks' clocks move; the route of the changed nets is left to
# flow/mesquite_sgf/eco_route.tcl, every other wire kept, and the threshold swaps after it
# (flow/mesquite_sgf/vt.tcl) time the extraction of the result.

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_clk"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_slew_vt"}]
# the clock-pin limit is 60 ps at TT; a routed leaf's wire sets its slew, which reads a few
# percent higher at SS, so SS is held below the limit
set clock_leaf_slew 55
set clock_wire_length 100
set clock_root_buffer BUFx12f_ASAP7_75t_L
set hold_margin 8
set clock_min_layer M4

proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

proc leaf_report {} {
  set worst 0.0
  set over 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach entry [clock_net_sink_slews $net] {
      set slew [lindex $entry 1]
      if {$slew eq ""} {
        continue
      }
      if {$slew > $::clock_leaf_slew} {
        incr over
      }
      set worst [expr {max($worst, $slew)}]
    }
  }
  return [list $over $worst]
}

# Leaves over the limit: the sinks part at the widest gap along the longer extent, and a copy of
# the leaf buffer named <leaf>_routed takes the far part. Both parts keep the same number of
# stages. Returns the copies.
proc part_routed_leaves {max_slew_ps} {
  set block [ord::get_db_block]
  set copies {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    set slews [clock_net_sink_slews $net]
    set worst [tcl::mathfunc::max 0 {*}[lmap entry $slews {lindex $entry 1}]]
    if {$worst <= $max_slew_ps} {
      continue
    }
    set sinks {}
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        lappend sinks [list $iterm $x $y]
        lappend xs $x
        lappend ys $y
      }
    }
    if {[llength $sinks] < 2} {
      puts "clock: [$net getName] reads $worst ps with [llength $sinks] sink, left"
      continue
    }
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half 1
    set widest -1
    for {set i 1} {$i < [llength $sinks]} {incr i} {
      set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
      if {$gap > $widest} {
        set widest $gap
        set half $i
      }
    }
    set near [lrange $sinks 0 [expr {$half - 1}]]
    set far [lrange $sinks $half end]
    set at [lindex [$driver getLocation] [expr {$axis - 1}]]
    set mean_near [expr {[tcl::mathop::+ {*}[lmap entry $near {lindex $entry $axis}]] / double([llength $near])}]
    set mean_far [expr {[tcl::mathop::+ {*}[lmap entry $far {lindex $entry $axis}]] / double([llength $far])}]
    if {abs($mean_near - $at) > abs($mean_far - $at)} {
      lassign [list $far $near] near far
    }
    set name [$driver getName]_routed
    if {[$block findInst $name] ne "NULL"} {
      puts "clock: [$net getName] reads $worst ps, but $name exists already, left"
      continue
    }
    set input_net [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] $name]
    set copy_net [odb::dbNet_create $block [$net getName]_routed]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend copies $copy
    puts [format "clock: %s read %.1f ps at SS, %d of %d sinks on %s" [$net getName] $worst [llength $far] \
      [llength $sinks] $name]
  }
  return $copies
}

load_backend_stage $from
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
lassign [leaf_report] over worst
puts [format "clock: %d register clock pins over %d ps at SS on the extraction, worst %.1f ps" $over $clock_leaf_slew $worst]

remove_stage_fillers
set masters [cell_masters]
set places [cell_places]
route_settings
global_route -start_incremental
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}

set copies [part_routed_leaves $clock_leaf_slew]
# the copies' nets are estimated before the next buffer insertion (EST-0104 otherwise)
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
# a copy far from the driver of its input net gets a repeater halfway along that net
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set fed 0
foreach copy $copies {
  set input [$copy findITerm A]
  set driver ""
  foreach other [[$input getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver $other
    }
  }
  lassign [$driver getAvgXY] found dx dy
  lassign [$copy getLocation] cx cy
  if {(abs($dx - $cx) + abs($dy - $cy)) / double($dbu) <= $clock_wire_length} {
    continue
  }
  set pin [get_pins -of_objects [get_cells [string map {\\ {}} [$copy getName]]] -filter "direction == input"]
  insert_buffer -buffer_cell $clock_root_buffer -load_pins $pin -buffer_name [$copy getName]_feed \
    -location [list [expr {($dx + $cx) / 2.0 / $dbu}] [expr {($dy + $cy) / 2.0 / $dbu}]]
  incr fed
}
puts "clock: [llength $copies] leaves parted, $fed repeaters ahead of their copies"
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
lassign [leaf_report] over worst
puts [format "clock: %d register clock pins over %d ps at SS after the parting (new nets estimated), worst %.1f ps" \
  $over $clock_leaf_slew $worst]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
repair_hold_with_cell $hold_margin
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells [lmap name $new_cells {string map {\\ {}} $name}]] -left 1 -right 1
}
legalise_changed_cells $stage $masters 0.0
check_placement
route_settings
destroy_touched_wires $masters $places
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $out_dir/${stage}_grt.odb
# the detailed route of the changed nets follows in flow/mesquite_sgf/eco_route.tcl
