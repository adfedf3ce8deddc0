source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

# Slew repair of single nets on the routed, threshold-swapped bank. Where a net's routed wire is
# too long for its driver, a buffer beside the driver takes over the loads that sit away from it,
# so that the driver sees only its near loads and the buffer's input, and the buffer drives the
# long wire. The repair starts from the extraction of the stage it reads and changes nothing
# else: the unchanged cells are locked while the buffers are legalised, only the nets on the
# added buffers and their drivers lose their wires, and the router keeps every other wire.
# The threshold-swap stage after it (flow/sgf_bank/vt.tcl) then times the extraction of the
# result. The ECO round's repair before it (flow/sgf_bank/eco.tcl) had estimated these nets on
# placement and left them within its margin; routed, six loads on three nets ended 23 to 63 ps
# over the 320 ps limit at SS (run record "Layout of the repaired design").

set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_slew"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_vt"}]
# a load pin whose routed slew at SS is above this share of its limit is repaired
set slew_share 0.9
# loads nearer their driver than this (um, Manhattan) stay on the driver
set near_um 12.0
set buffer_cell BUFx6f_ASAP7_75t_L
set clock_min_layer M4

# routing layers and the global route's capacities, the same as in the ECO stage
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} {M2 0.6 M3 0.35 M4 0.2 M5 0.1 M6 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# location of a pin's instance, in database units
proc pin_place {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

load_backend_stage $from
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
read_constraints
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# the pins over their limit at SS, from the timer's slew check
set corner [lindex $backend_corners 0]
set file $reports/${stage}_slow_pins.rpt
report_check_types -max_slew -corner $corner -violators > $file
set limit_ps 320.0
set slow {}
set handle [open $file]
foreach line [split [read $handle] \n] {
  if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit slew slack]} {
    lappend slow [list $pin $limit $slew]
  }
}
close $handle
# report_check_types lists only pins over their limit; the margin comes from a second reading
# of every load pin's slew against slew_share of the limit
set candidates {}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [get_nets *] {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    continue
  }
  set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
  set over {}
  foreach load $loads {
    set slew [get_property $load slew_max]
    if {$slew ne "" && $slew > $slew_share * $limit_ps} {
      lappend over $load
    }
  }
  if {[llength $over] > 0} {
    dict set candidates [get_full_name $net] [list $driver $loads $over]
  }
}
puts "slew: [llength $slow] pins over their limit at $corner, [dict size $candidates] nets with a load above [expr {$slew_share * $limit_ps}] ps"
if {[llength $slow] > 0 && [dict size $candidates] == 0} {
  error "slew: the timer reports pins over their limit, but no net was found to repair"
}

remove_stage_fillers
set masters [cell_masters]
set places [cell_places]
route_settings
global_route -start_incremental

set index 0
dict for {name entry} $candidates {
  lassign $entry driver loads over
  lassign [pin_place $driver] dx dy
  set far {}
  foreach load $loads {
    lassign [pin_place $load] lx ly
    if {(abs($lx - $dx) + abs($ly - $dy)) > $near_um * $dbu} {
      lappend far $load
    }
  }
  # every load away from the driver moves to the buffer; where none is, all of them do
  if {[llength $far] == 0} {
    set far $loads
  }
  set buffer_name slew_buffer_$index
  insert_buffer -buffer_cell $buffer_cell -load_pins $far -buffer_name $buffer_name \
    -location [list [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
  puts [format "slew: net %s, driver %s (%s), %d of %d loads on %s" $name [get_full_name $driver] \
    [get_property [get_cells -of_objects $driver] ref_name] [llength $far] [llength $loads] $buffer_name]
  incr index
}
if {$index == 0 && [llength $slow] > 0} {
  error "slew: no buffer inserted for [llength $slow] pins over their limit"
}

legalise_changed_cells $stage $masters [expr {$macro_halo + 0.5}]
check_placement
route_settings
destroy_touched_wires $masters $places
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $out_dir/${stage}_grt.odb
detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
write_db $out_dir/${stage}_unfilled.odb
eco_finish $stage
report_backend_stage $stage "extracted from the routed wires"
