source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

# Slew repair of single routed nets on the top, after its ECO round and threshold swaps. Where a
# routed wire is too long for one stage, a buffer partway along it takes over the loads beyond
# it, so that each part of the wire is about half as long: the slew of a wire grows with the
# square of its length, which a stronger driver does not change. A net of four loads or fewer gets one
# buffer halfway from its driver to the centre of its loads that stand away from the driver; a
# net with more loads gets its loads in groups of at most load_group, each on a buffer at the
# group's centre. The repair reads the extraction of the stage that it starts from, changes
# nothing else, and leaves the route of the changed nets to flow/mesquite_sgf/eco_route.tcl,
# every other wire kept. The threshold swaps after it (flow/mesquite_sgf/vt.tcl) time the
# extraction of the result.

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_slew"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_hbuf_vt"}]
# a load pin whose routed slew at SS is above this share of its limit is repaired
set slew_limit_ps 320.0
set slew_share 0.9
# loads nearer their driver than this (um, Manhattan) stay on the driver
set near_um 12.0
set few_loads 4
set load_group 16
set buffer_cell BUFx6f_ASAP7_75t_L
set clock_min_layer M4

# routing layers and the global route's capacities, the same as in the ECO round
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# the centre of a pin's instance in um
proc slew_point {pin} {
  set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc slew_centre {pins} {
  set sx 0.0
  set sy 0.0
  foreach pin $pins {
    lassign [slew_point $pin] x y
    set sx [expr {$sx + $x}]
    set sy [expr {$sy + $y}]
  }
  return [list [expr {$sx / [llength $pins]}] [expr {$sy / [llength $pins]}]]
}

load_backend_stage $from
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the nets with a load above the share of the limit at SS, clock nets left to the clock stages
set threshold [expr {$slew_share * $slew_limit_ps}]
set candidates {}
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set worst 0.0
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  if {$worst <= $threshold} {
    continue
  }
  set clock 0
  if {[catch {set clock [sta::is_clock $driver]}]} {
    set clock 1
  }
  if {$clock} {
    puts "slew: [get_full_name $net] is on the clock network, left"
    continue
  }
  dict set candidates [get_full_name $net] [list $driver $loads $worst]
}
# the pins over their limit, from the timer's check, which every repaired net must cover
set file $reports/${stage}_slow_pins.rpt
report_check_types -max_slew -violators > $file
set slow {}
set handle [open $file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
    lappend slow $pin
  }
}
close $handle
puts "slew: [llength $slow] pins over their limit, [dict size $candidates] nets with a load above $threshold ps at SS"
if {[llength $slow] > 0 && [dict size $candidates] == 0} {
  error "slew: the timer reports pins over their limit, but no net was found to repair"
}

remove_stage_fillers
set masters [cell_masters]
set places [cell_places]
route_settings
global_route -start_incremental
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}

set index 0
dict for {name entry} $candidates {
  lassign $entry driver loads worst
  lassign [slew_point $driver] dx dy
  set net [get_nets -of_objects $driver]
  if {[llength $loads] <= $few_loads} {
    set far {}
    foreach load $loads {
      lassign [slew_point $load] lx ly
      if {abs($lx - $dx) + abs($ly - $dy) > $near_um} {
        lappend far $load
      }
    }
    if {[llength $far] == 0} {
      set far $loads
    }
    lassign [slew_centre $far] cx cy
    set at [list [expr {($dx + $cx) / 2.0}] [expr {($dy + $cy) / 2.0}]]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $far -location $at \
      -buffer_name slew_repeater$index
    puts [format "slew: net %s, driver %s (%s), %d of %d loads on slew_repeater%d at (%.1f %.1f), routed %.1f ps" \
      $name [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] [llength $far] \
      [llength $loads] $index {*}$at $worst]
    incr index
    continue
  }
  # loads in order along the longer side of their spread, in groups of at most load_group
  set points {}
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [slew_point $load] x y
    lappend points [list $load $x $y]
    lappend xs $x
    lappend ys $y
  }
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set points [lsort -real -index $along $points]
  set count [llength $points]
  set groups [expr {($count + $load_group - 1) / $load_group}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lmap entry [lrange $points $first [expr {$first + $size - 1}]] {lindex $entry 0}]
    insert_buffer -buffer_cell $buffer_cell -net $net -load_pins $group -location [slew_centre $group] \
      -buffer_name slew_repeater$index
    incr index
  }
  puts [format "slew: net %s, driver %s (%s), %d loads in %d groups, routed %.1f ps" $name \
    [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] $count $groups $worst]
}
if {$index == 0 && [llength $slow] > 0} {
  error "slew: no buffer inserted for [llength $slow] pins over their limit"
}
puts "slew: $index buffers on [dict size $candidates] nets"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# new cells keep a site from their neighbours, as in the ECO round
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
if {[llength $new_cells]} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
legalise_changed_cells $stage $masters 0.0
check_placement
route_settings
destroy_touched_wires $masters $places
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $out_dir/${stage}_grt.odb
# the detailed route of the changed nets follows in flow/mesquite_sgf/eco_route.tcl
