source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

# Useful skew on the routed top, for the lane-port input paths (run record "Rebuild by make
# signoff"). A register that captures an input port takes its budget from the port registers'
# mean clock arrival, and the head_bank registers on the lane ports' gated head clocks arrive
# before it: on the rebuilt top's threshold swaps head_bank[21]_reg missed setup at ss by
# 42.6 ps, its data cells all SL already and the first ECO round's sizing leaving -23.9 ps,
# while its own outgoing paths kept 266 ps and its D pin 79 ps of hold.
#
# Each register that captures an input-port path under setup_limit ps at ss gets delay stages
# ahead of its clock pin, one at a time, each measured, until its setup slack reaches
# setup_limit, three stages at most. A stage stays only where, at every corner, the register's
# outgoing paths keep launch_margin ps of setup, its data pins keep hold_margin ps of func hold,
# and its clock arrives at most window_margin ps after the port registers' mean (sign-off holds
# registers on port paths within 5% of the period, 62.5 ps, of the mean). The scan input's hold
# is no stop: hold cells ahead of it make up what the push takes. Hold in the test modes is
# repaired by the next ECO round, which starts from this stage.
#
# An earlier attempt in the clock stage, before placement repair and for every early
# input-capturing register, was taken back; here only the endpoints that the routed top still
# misses move, on the extraction of the routed wires, and the stage ends with a detailed route of
# the changed nets alone (flow/mesquite_sgf/eco_route.tcl).
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_push"}]
set from $::env(FLOW_FROM)
set clock_min_layer M4
set setup_limit 10.0
set launch_margin 40.0
set hold_margin 15.0
set window_margin 40.0
set max_stages 3
set push_cell BUFx4_ASAP7_75t_L
set hold_cell HB1xp67_ASAP7_75t_R
# the hold cell's delay at ff with one pin to drive, taken low so that the count errs long
set hold_cell_delay 12.0

# as in flow/mesquite_sgf/eco.tcl
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# the worst slack of a kind (min or max) of paths to a pin at a corner, in ps, or "" if none
proc push_pin_slack {pin kind corner} {
  set ends [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

proc push_launch_slack {clock_pin corner} {
  set paths [find_timing_paths -from $clock_pin -path_delay max -corner $corner -group_path_count 1]
  if {[llength $paths] == 0} {
    return 1e6
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

proc push_escape {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# The register's state against the limits: its setup at ss and the first limit that it breaks,
# or "". The port registers' mean is taken once, at the start: the few registers that move
# shift it by well under a picosecond.
proc push_state {name} {
  global backend_corners launch_margin hold_margin window_margin mean
  set reg [get_cells [push_escape $name]]
  set clock_pin [get_pins -of_objects $reg -filter "is_register_clock == 1"]
  set data_pins [get_pins -of_objects $reg -filter "direction == input && is_register_clock == 0"]
  set broken ""
  foreach corner $backend_corners {
    set launch [push_launch_slack $clock_pin $corner]
    if {$launch < $launch_margin} {
      set broken [format "launch %.1f ps at %s" $launch $corner]
    }
    foreach pin $data_pins {
      if {[get_property $pin lib_pin_name] eq "SI"} {
        continue
      }
      set hold [push_pin_slack $pin min $corner]
      if {$hold ne "" && $hold < $hold_margin} {
        set broken [format "hold %.1f ps at %s on %s" $hold $corner [get_full_name $pin]]
      }
    }
    set offset [expr {[pin_arrival [push_escape [get_full_name $clock_pin]] clk $corner] * 1e12 \
      - [dict get $mean $corner]}]
    if {$offset > $window_margin} {
      set broken [format "arrival %+.1f ps after the mean at %s" $offset $corner]
    }
  }
  return [list [push_pin_slack [get_pins [push_escape $name]/D] max ss] $broken]
}

# the changed nets on placement, every other net on the routed extraction
proc push_parasitics {} {
  global backend_corners out_dir from
  set start [clock seconds]
  estimate_parasitics -placement
  foreach corner $backend_corners {
    read_spef -corner $corner $out_dir/$from.spef
  }
  puts "push: parasitics again in [expr {[clock seconds] - $start}] s"
}

load_backend_stage $from
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
read_constraints
remove_stage_fillers
set masters [cell_masters]
set places [cell_places]
# Two sessions: the plan (FLOW_PUSH_PHASE=plan) tries the stages on the timer alone and writes
# how many each register keeps; the apply session (FLOW_PUSH_PHASE=apply) puts those stages in
# inside the incremental global route and routes them. Stages that gained nothing came out again
# by remove_buffers, which inside the incremental global route stopped the stage with GRT-0703
# on the top of the run record "Layout of the repaired design".
set phase [expr {[info exists ::env(FLOW_PUSH_PHASE)] ? $::env(FLOW_PUSH_PHASE) : "plan"}]
if {$phase ni {plan apply}} {
  error "push: FLOW_PUSH_PHASE is $phase, not plan or apply"
}
set plan_file $reports/${stage}_push_plan.txt
route_settings
if {$phase eq "apply"} {
  global_route -start_incremental
}
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
puts [format "push: start, ss setup %.1f hold %.1f, ff setup %.1f hold %.1f" \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ss -min] \
  [sta::worst_slack -corner ff -max] [sta::worst_slack -corner ff -min]]

# one delay stage ahead of a register's clock pin, returning the buffer's name
proc push_stage {name index} {
  global push_cell dbu
  set clock_pin [get_pins -of_objects [get_cells [push_escape $name]] -filter "is_register_clock == 1"]
  lassign [[sta::sta_to_db_pin $clock_pin] getAvgXY] found x y
  insert_buffer -buffer_cell $push_cell -load_pins $clock_pin -buffer_name eco_clock_push$index \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  # the buffer by the clock pin's new net, since insert_buffer may make the name unique
  set net [[sta::sta_to_db_pin $clock_pin] getNet]
  set buffer ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [[$iterm getInst] getName]
    }
  }
  if {$buffer eq "" || [[[ord::get_db_block] findInst $buffer] getMaster] eq "NULL" \
      || [[[[ord::get_db_block] findInst $buffer] getMaster] getName] ne $push_cell} {
    error "push: no $push_cell drives [get_full_name $clock_pin] after the insertion"
  }
  $net setSigType CLOCK
  return $buffer
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
if {$phase eq "apply"} {
  if {![file readable $plan_file]} {
    error "push: no plan $plan_file from the plan session"
  }
  set state {}
  set handle [open $plan_file]
  foreach line [split [read $handle] \n] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line \t]
    if {[llength $fields] != 5} {
      error "push: unparsed line in $plan_file: $line"
    }
    lassign $fields name before setup stages stop
    dict set state $name [dict create before $before setup $setup stages $stages stop $stop]
  }
  close $handle
  set index 0
  dict for {name entry} $state {
    for {set k 0} {$k < [dict get $entry stages]} {incr k} {
      push_stage $name $index
      incr index
    }
  }
  puts "push: $index stages put in from $plan_file"
  push_parasitics
} else {
  set inputs [get_ports -quiet {lane_* commit_* squash_*} -filter "direction == input"]
  set candidates {}
  foreach path [find_timing_paths -from $inputs -path_delay max -corner ss -group_path_count 100000 \
      -endpoint_path_count 1 -sort_by_slack] {
    set slack [get_property $path slack]
    if {$slack >= $setup_limit} {
      break
    }
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] || [get_property $pin full_name] ne "[get_full_name $cell]/D"} {
      continue
    }
    lappend candidates [get_full_name $cell]
  }
  puts "push: [llength $candidates] registers capture input-port paths under $setup_limit ps at ss"

  set mean {}
  foreach corner $backend_corners {
    dict set mean $corner [expr {[register_mean_latency clk $corner] * 1e12}]
  }
  # Stages go in a pass at a time, one for each register still short, and are measured together:
  # a stage that breaks a limit or gains nothing comes out again and its register stops there.
  set state {}
  foreach name $candidates {
    lassign [push_state $name] setup broken
    dict set state $name [dict create before $setup setup $setup stages 0 \
      stop [expr {$broken ne "" ? "$broken before any stage" : ""}]]
    puts [format "push: %s at %.1f ps %s" $name $setup $broken]
  }
  set index 0
  for {set pass 1} {$pass <= $max_stages} {incr pass} {
    set added {}
    dict for {name entry} $state {
      if {[dict get $entry stop] ne "" || [dict get $entry setup] >= $setup_limit} {
        continue
      }
      set buffer [push_stage $name $index]
      incr index
      dict set added $name $buffer
    }
    if {[dict size $added] == 0} {
      break
    }
    push_parasitics
    set removed {}
    dict for {name buffer} $added {
      lassign [push_state $name] setup broken
      set entry [dict get $state $name]
      if {$broken ne "" || $setup <= [dict get $entry setup]} {
        lappend removed $buffer
        dict set entry stop [expr {$broken ne "" ? $broken : [format "no gain (%.1f ps)" $setup]}]
      } else {
        dict set entry setup $setup
        dict incr entry stages
      }
      dict set state $name $entry
    }
    if {[llength $removed] > 0} {
      set cells [get_cells $removed]
      if {[llength $cells] != [llength $removed]} {
        error "push: [llength $removed] stages to remove, [llength $cells] found"
      }
      remove_buffers $cells
      push_parasitics
    }
    puts "push: pass $pass, [dict size $added] stages in, [llength $removed] out again"
  }
  set handle [open $plan_file w]
  puts $handle "# delay stages kept ahead of clock pins by the plan session of $stage on $from:\
    register, setup at ss before, after, stages, why it stopped (tab-separated)"
  dict for {name entry} $state {
    puts $handle [join [list $name [dict get $entry before] [dict get $entry setup] [dict get $entry stages] \
      [dict get $entry stop]] \t]
  }
  close $handle
  puts "push: plan of [dict size $state] registers written to $plan_file"
  exit
}
# The scan input's hold, from the chain's previous flop, falls by the push: hold cells go ahead
# of it, as many as the shortfall at ff needs at hold_cell_delay each (four at most), named
# hold<number> like the other hold buffers so that the hold-buffer check counts them. Its setup
# does not bind (about a period of slack in func).
set next_hold 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number > $next_hold} {
    set next_hold $number
  }
}
incr next_hold
set si_cells 0
dict for {name entry} $state {
  if {[dict get $entry stages] == 0} {
    continue
  }
  set si [get_pins -quiet [push_escape $name]/SI]
  if {[llength $si] != 1} {
    continue
  }
  set worst 1e6
  foreach corner $backend_corners {
    set hold [push_pin_slack $si min $corner]
    if {$hold ne ""} {
      set worst [expr {min($worst, $hold)}]
    }
  }
  if {$worst >= $hold_margin} {
    continue
  }
  set count [expr {min(4, int(ceil(($hold_margin - $worst) / $hold_cell_delay)))}]
  lassign [[sta::sta_to_db_pin $si] getAvgXY] found x y
  for {set k 0} {$k < $count} {incr k} {
    insert_buffer -buffer_cell $hold_cell -load_pins $si -buffer_name hold$next_hold \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    incr next_hold
    incr si_cells
  }
  dict set state $name si [format "SI hold %.1f ps, %d hold cells" $worst $count]
}
if {$si_cells > 0} {
  push_parasitics
}
dict for {name entry} $state {
  if {[dict exists $entry si]} {
    set si [get_pins [push_escape $name]/SI]
    set worst 1e6
    foreach corner $backend_corners {
      set worst [expr {min($worst, [push_pin_slack $si min $corner])}]
    }
    dict set state $name si [format "%s, then %.1f ps" [dict get $entry si] $worst]
  }
}
puts "push: $si_cells hold cells ahead of scan inputs"

set handle [open $reports/${stage}_pushes.rpt w]
puts $handle "# delay stages ($push_cell) ahead of clock pins, flow/mesquite_sgf/eco_push.tcl"
puts $handle "# register, func setup at ss before -> after (placement estimate of the changed nets), stages, why it stopped"
set pushed 0
dict for {name entry} $state {
  set stop [dict get $entry stop]
  if {$stop eq ""} {
    set stop [expr {[dict get $entry setup] >= $setup_limit ? "setup reached" : "$max_stages stages"}]
  }
  if {[dict get $entry stages] > 0} {
    incr pushed
  }
  set line [format "%s %.1f -> %.1f ps, %d stages, %s" $name [dict get $entry before] \
    [dict get $entry setup] [dict get $entry stages] $stop]
  if {[dict exists $entry si]} {
    append line "; [dict get $entry si]"
  }
  puts $handle $line
  puts "push: $line"
}
close $handle
puts [format "push: %d registers pushed; ss setup %.1f hold %.1f, ff setup %.1f hold %.1f" $pushed \
  [sta::worst_slack -corner ss -max] [sta::worst_slack -corner ss -min] \
  [sta::worst_slack -corner ff -max] [sta::worst_slack -corner ff -min]]

if {[info exists ::env(FLOW_ECO_DRY)]} {
  puts "push: dry run, no legalisation or routing"
  exit
}

set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
puts "push: [llength $new_cells] new cells"
if {[llength $new_cells] > 0} {
  set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
}
legalise_changed_cells $stage $masters 0.0
check_placement
route_settings
destroy_touched_wires $masters $places
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $out_dir/${stage}_grt.odb
