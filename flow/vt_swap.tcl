# Threshold-voltage swaps on a routed database, shared by both levels.
#
# The kit's R, L and SL cells of one function and drive have the same size and the same pin
# shapes; their layouts differ only in the threshold implant layers. A swap between them
# therefore leaves every placed cell and every routed wire where it is: the stage's timing is
# that of the routed extraction, the database needs no placement or routing step, and the GDS
# is streamed again from it. Each pass works on the worst path left, swaps the cells on it one
# step and times the design again, and takes back any swap that breaks the other check.

# slowest to fastest
set vt_steps {R L SL}

# The same cell one threshold step faster (+1) or slower (-1), or "" where there is none.
proc vt_neighbour {master step} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base vt]} {
    return ""
  }
  set index [expr {[lsearch $::vt_steps $vt] + $step}]
  if {$index < 0 || $index >= [llength $::vt_steps]} {
    return ""
  }
  set name $base[lindex $::vt_steps $index]
  if {[get_lib_cells -quiet */$name] eq ""} {
    return ""
  }
  return $name
}

# Cells are handled as the timer's objects: names with brackets would be read as patterns.
proc vt_master {cell} {
  return [get_property $cell ref_name]
}

# swap, with the record kept for the report and for taking the swap back
proc vt_swap {cell master reason} {
  set old [vt_master $cell]
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  # Timing is brought up to date after every swap. Left to pile up, the swaps of the top's hold
  # pass took its worst setup slack to -1,812 ps at ss in the session, where the same database
  # read again gave -20.4 ps, and every later guard read those figures.
  sta::worst_slack -corner [lindex $::backend_corners 0] -max
  incr ::vt_swap_count
  puts $::vt_log [format "%-8s %-48s %-28s -> %s" $reason [get_full_name $cell] $old $master]
  return $old
}

# The cells on a path's data part, from the launch pin to the endpoint, the endpoint's cell
# left out unless with_end is set. Path pins run from the endpoint back through the launch
# register into its clock.
proc vt_path_cells {path_end {with_end 0}} {
  set path [$path_end path]
  set start [get_full_name [[$path start_path] pin]]
  set end_cell [expr {$with_end ? "" : [get_full_name [get_cells -of_objects [$path_end pin]]]}]
  set cells {}
  foreach pin [$path pins] {
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if {$name ne $end_cell && ![dict exists $cells $name]} {
      dict set cells $name $cell
    }
    if {[get_full_name $pin] eq $start} {
      break
    }
  }
  return $cells
}

# the least slack of the given kind (slack_max or slack_min) at any pin of a cell
proc vt_cell_slack {cell property} {
  set least 1e9
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin $property]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# The first of the worst paths whose endpoint is not given up, or "".
proc vt_worst_path {delay margin given_up} {
  set ends [find_timing_paths -path_delay $delay -group_path_count [expr {[dict size $given_up] + 1}] \
    -endpoint_path_count 1 -slack_max $margin -sort_by_slack]
  foreach path_end $ends {
    if {![dict exists $given_up [get_full_name [$path_end pin]]]} {
      return $path_end
    }
  }
  return ""
}

# Setup: the cells of the worst path, its capturing register among them (a faster register
# needs less setup time), go one step faster, hold buffers and the cells that the hold pass
# slowed aside; a swap that takes a cell's hold slack below the margin goes back and
# the cell is not swapped again.
proc vt_repair_setup {setup_margin hold_margin max_iterations} {
  set frozen {}
  set given_up {}
  for {set iteration 0} {$iteration < $max_iterations} {incr iteration} {
    set path_end [vt_worst_path max $setup_margin $given_up]
    if {$path_end eq ""} {
      break
    }
    set endpoint [get_full_name [$path_end pin]]
    set swapped {}
    dict for {name cell} [vt_path_cells $path_end 1] {
      if {[string match hold* $name] || [dict exists $frozen $name] || [dict exists $::vt_slowed $name]} {
        continue
      }
      set faster [vt_neighbour [vt_master $cell] 1]
      if {$faster ne ""} {
        dict set swapped $name [list $cell [vt_swap $cell $faster setup]]
      }
    }
    foreach name [dict keys $swapped] {
      lassign [dict get $swapped $name] cell old
      if {[vt_cell_slack $cell slack_min] < $hold_margin} {
        vt_swap $cell $old undo
        dict set frozen $name 1
        dict unset swapped $name
      }
    }
    if {[dict size $swapped] == 0} {
      dict set given_up $endpoint 1
    }
  }
  puts "vt: setup pass ended after $iteration paths, [dict size $given_up] endpoints left as they were"
  return [dict keys $given_up]
}

# Hold: the cells of the worst path go one step slower; a swap that takes a cell's setup
# slack below the margin goes back and the cell is not swapped again.
proc vt_repair_hold {setup_margin hold_margin max_iterations} {
  set frozen {}
  set given_up {}
  for {set iteration 0} {$iteration < $max_iterations} {incr iteration} {
    set path_end [vt_worst_path min $hold_margin $given_up]
    if {$path_end eq ""} {
      break
    }
    set endpoint [get_full_name [$path_end pin]]
    set swapped {}
    dict for {name cell} [vt_path_cells $path_end] {
      if {[dict exists $frozen $name]} {
        continue
      }
      set slower [vt_neighbour [vt_master $cell] -1]
      if {$slower ne ""} {
        dict set swapped $name [list $cell [vt_swap $cell $slower hold]]
        dict set ::vt_slowed $name 1
      }
    }
    foreach name [dict keys $swapped] {
      lassign [dict get $swapped $name] cell old
      if {[vt_cell_slack $cell slack_max] < $setup_margin} {
        vt_swap $cell $old undo
        dict set frozen $name 1
        dict unset swapped $name
        dict unset ::vt_slowed $name
      }
    }
    if {[dict size $swapped] == 0} {
      dict set given_up $endpoint 1
    }
  }
  puts "vt: hold pass ended after $iteration paths, [dict size $given_up] endpoints left as they were"
  return [dict keys $given_up]
}

# The pins over their slew limit, read from the timer's own violator report.
proc vt_slew_violators {} {
  set file [file join $::reports vt_slew_scratch.rpt]
  report_check_types -max_slew -violators > $file
  set handle [open $file]
  set pins {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      if {$pin ni $pins} {
        lappend pins $pin
      }
    }
  }
  close $handle
  file delete $file
  return $pins
}

# A name from a report, as a pattern that matches only itself
proc vt_escape {name} {
  return [string map {[ \\[ ] \\] * \\* ? \\?} $name]
}

# the cell that drives the net of a pin named in a report, or ""
proc vt_driver {pin_name} {
  set load [get_pins [vt_escape $pin_name]]
  if {[llength $load] != 1} {
    error "vt: pin $pin_name from the slew report matches [llength $load] pins"
  }
  set net [get_nets -of_objects $load]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    return [get_cells -of_objects $pin]
  }
  return ""
}

# Slew: the driver of each net with a pin over its limit goes one step faster, unless that
# takes its hold slack below the margin.
proc vt_repair_slew {hold_margin max_rounds} {
  set frozen {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set changed 0
    foreach pin [vt_slew_violators] {
      set driver [vt_driver $pin]
      if {$driver eq ""} {
        continue
      }
      set name [get_full_name $driver]
      if {[dict exists $frozen $name]} {
        continue
      }
      set faster [vt_neighbour [vt_master $driver] 1]
      if {$faster eq ""} {
        dict set frozen $name 1
        continue
      }
      set old [vt_swap $driver $faster slew]
      if {[vt_cell_slack $driver slack_min] < $hold_margin} {
        vt_swap $driver $old undo
        dict set frozen $name 1
      } else {
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  set left [vt_slew_violators]
  puts "vt: slew pass ended after $round rounds, [llength $left] pins over their limit"
  return $left
}

# Clock leaves. A register's clock arrives through the buffer that drives its clock pin; that
# buffer one step slower or faster moves the arrival at every register on the leaf. The pass
# takes the endpoints that the data passes left, and tries the leaf of the capturing register
# (later for setup, earlier for hold) and of the launching one (the other way). A swap stays
# only where the endpoint gains, the worst slack and the total negative slack of the other
# check and of its own check get no worse, and no register on a port path on that leaf ends
# further outside port_window_ps of the port registers' mean arrival at the slow corner than
# it was.
proc vt_worst_state {} {
  set corners $::backend_corners
  set setup [sta::worst_slack -corner [lindex $corners 0] -max]
  set hold 1e9
  foreach corner $corners {
    set hold [expr {min($hold, [sta::worst_slack -corner $corner -min])}]
  }
  return [list $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
}

proc vt_clock_driver {register} {
  foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {[string match BUF* [vt_master $cell]]} {
        return $cell
      }
    }
  }
  return ""
}

# Registers on paths from or to a data port, by name. The flow times func with scan_en free;
# sign-off holds it low, so no path runs from scan_in there, and those ports are left out.
proc vt_port_registers {} {
  set inputs {}
  foreach port [all_inputs -no_clocks] {
    if {![string match scan_in* [get_full_name $port]]} {
      lappend inputs $port
    }
  }
  set registers {}
  set cells {}
  foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [all_outputs] -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  # hardened blocks are no sinks of the tree, as in sign-off's mean
  set registers {}
  foreach cell $cells {
    if {![[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      dict set registers [get_full_name $cell] $cell
    }
  }
  return $registers
}

# clock arrival at a register's clock pin at the slow corner, in ps, midway early to late
proc vt_clock_arrival {register} {
  sta::worst_slack_cmd max
  set corner [lindex $::backend_corners 0]
  foreach pin [get_pins -quiet -of_objects $register -filter "is_register_clock == 1"] {
    set sta_pin [sta::get_port_pin_error pin $pin]
    set arrivals [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    dict for {clock corners} $arrivals {
      if {[dict exists $corners $corner]} {
        return [list $clock [expr {[dict get $corners $corner] * 1e12}]]
      }
    }
  }
  return ""
}

# how far a port register's clock arrives from its clock's mean, in ps, or "" without a clock
proc vt_port_offset {register} {
  set arrival [vt_clock_arrival $register]
  if {$arrival eq "" || ![dict exists $::vt_port_mean [lindex $arrival 0]]} {
    return ""
  }
  return [expr {[lindex $arrival 1] - [dict get $::vt_port_mean [lindex $arrival 0]]}]
}

# how far each port register on a leaf arrives from its clock's mean, in ps
proc vt_leaf_offsets {driver} {
  set offsets {}
  set net [get_nets -of_objects [get_pins -of_objects $driver -filter "direction == output"]]
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::vt_port_registers $name]} {
      continue
    }
    set offset [vt_port_offset [dict get $::vt_port_registers $name]]
    if {$offset ne ""} {
      dict set offsets $name $offset
    }
  }
  return $offsets
}

# No port register on the leaf ends outside the window further than it was before the swap.
proc vt_leaf_in_window {driver before} {
  dict for {name offset} [vt_leaf_offsets $driver] {
    set allowed $::vt_port_window
    if {[dict exists $before $name]} {
      set allowed [expr {max($allowed, abs([dict get $before $name]))}]
    }
    if {abs($offset) > $allowed + 0.05} {
      return 0
    }
  }
  return 1
}

proc vt_try_leaf {driver step endpoint_pin delay reason} {
  set master [vt_neighbour [vt_master $driver] $step]
  if {$master eq ""} {
    return 0
  }
  set slack_of [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
  set before_end [get_property $endpoint_pin $slack_of]
  lassign [vt_worst_state] setup setup_tns hold hold_tns
  set offsets [vt_leaf_offsets $driver]
  set old [vt_swap $driver $master $reason]
  lassign [vt_worst_state] setup2 setup_tns2 hold2 hold_tns2
  set after_end [get_property $endpoint_pin $slack_of]
  set keep [expr {$after_end > $before_end + 0.1 && $setup2 >= min($setup, $::vt_setup_margin) - 0.05
    && $setup_tns2 >= $setup_tns - 0.05 && $hold2 >= min($hold, $::vt_hold_margin) - 0.05
    && $hold_tns2 >= $hold_tns - 0.05 && [vt_leaf_in_window $driver $offsets]}]
  if {!$keep} {
    vt_swap $driver $old undo
  }
  return $keep
}

proc vt_repair_clock_leaves {delay margin endpoints} {
  set kept 0
  foreach endpoint $endpoints {
    set pin [get_pins -quiet [vt_escape $endpoint]]
    if {[llength $pin] != 1} {
      continue
    }
    set slack_of [expr {$delay eq "max" ? "slack_max" : "slack_min"}]
    # the capturing register's leaf: later for setup, earlier for hold
    set step [expr {$delay eq "max" ? -1 : 1}]
    for {set tries 0} {$tries < 2 && [get_property $pin $slack_of] < $margin} {incr tries} {
      set driver [vt_clock_driver [get_cells -of_objects $pin]]
      if {$driver eq "" || ![vt_try_leaf $driver $step $pin $delay "leaf_$delay"]} {
        break
      }
      incr kept
    }
    # the launching register's leaf, the other way
    if {[get_property $pin $slack_of] < $margin} {
      set path_end [lindex [find_timing_paths -path_delay $delay -to $pin -group_path_count 1] 0]
      if {$path_end ne ""} {
        set start [[[$path_end path] start_path] pin]
        if {![get_property $start is_port]} {
          set driver [vt_clock_driver [get_cells -of_objects $start]]
          if {$driver ne "" && [vt_try_leaf $driver [expr {-$step}] $pin $delay "leaf_$delay"]} {
            incr kept
          }
        }
      }
    }
  }
  puts "vt: clock-leaf pass ($delay) kept $kept swaps on [llength $endpoints] endpoints"
}

# Port registers later or earlier than the window: their leaf one step the other way.
proc vt_repair_port_window {} {
  set kept 0
  set tried {}
  dict for {name register} $::vt_port_registers {
    set offset [vt_port_offset $register]
    if {$offset eq "" || abs($offset) <= $::vt_port_window} {
      continue
    }
    set driver [vt_clock_driver $register]
    if {$driver eq "" || [dict exists $tried [get_full_name $driver]]} {
      continue
    }
    dict set tried [get_full_name $driver] 1
    set step [expr {$offset > 0 ? 1 : -1}]
    set master [vt_neighbour [vt_master $driver] $step]
    if {$master eq ""} {
      continue
    }
    lassign [vt_worst_state] setup setup_tns hold hold_tns
    set offsets [vt_leaf_offsets $driver]
    set old [vt_swap $driver $master port]
    lassign [vt_worst_state] setup2 setup_tns2 hold2 hold_tns2
    set setup_kept [expr {$setup2 >= min($setup, $::vt_setup_margin) - 0.05 && $setup_tns2 >= $setup_tns - 0.05
      && [vt_leaf_in_window $driver $offsets]}]
    # A leaf that moves also moves the registers it launches from, so hold on their links can
    # drop: the hold pass gets a chance to mend that before the swap is judged.
    if {$setup_kept && !($hold2 >= min($hold, $::vt_hold_margin) - 0.05 && $hold_tns2 >= $hold_tns - 0.05)} {
      vt_repair_hold $::vt_setup_margin $::vt_hold_margin 200
      lassign [vt_worst_state] setup2 setup_tns2 hold2 hold_tns2
      set setup_kept [expr {$setup2 >= min($setup, $::vt_setup_margin) - 0.05 && $setup_tns2 >= $setup_tns - 0.05}]
    }
    if {$setup_kept && $hold2 >= min($hold, $::vt_hold_margin) - 0.05 && $hold_tns2 >= $hold_tns - 0.05} {
      incr kept
    } else {
      vt_swap $driver $old undo
    }
  }
  set outside 0
  dict for {name register} $::vt_port_registers {
    set offset [vt_port_offset $register]
    if {$offset ne "" && abs($offset) > $::vt_port_window} {
      incr outside
    }
  }
  puts "vt: port-window pass kept $kept leaf swaps; $outside port registers outside [format %.1f $::vt_port_window] ps of the mean"
}

proc vt_report_slack {pass} {
  foreach corner $::backend_corners {
    puts [format "vt: after the %s pass, %s setup %.1f hold %.1f" $pass $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# One stage: the routed database and its extraction, the passes, the stage's database and the
# same extraction under the stage's name (the wires are those of the database it started from).
proc vt_stage {stage from setup_margin hold_margin} {
  global out_dir reports backend_corners
  load_backend_stage $from
  foreach corner $backend_corners {
    read_spef -corner $corner $out_dir/$from.spef
  }
  # the port budgets' reference registers are picked again on the extraction: picked when the
  # database was read, before any parasitics, the top's worst setup path read -57.0 ps at ss
  # where sign-off read -15.8 ps
  read_constraints
  set ::vt_swap_count 0
  # cells that the hold pass slowed, which the second setup pass leaves alone
  set ::vt_slowed {}
  set ::vt_log [open $reports/${stage}_swaps.rpt w]
  puts $::vt_log "# threshold swaps of stage $stage on $from (reason, instance, from -> to)"
  foreach corner $backend_corners {
    puts [format "vt: before %s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  set slew_left [vt_repair_slew $hold_margin 4]
  vt_report_slack slew
  set setup_left [vt_repair_setup $setup_margin $hold_margin 3000]
  vt_report_slack setup
  set hold_left [vt_repair_hold $setup_margin $hold_margin 1000]
  vt_report_slack hold
  # a setup pass again, for paths that the hold swaps slowed
  set setup_left [vt_repair_setup $setup_margin $hold_margin 1000]
  vt_report_slack setup
  # a level's own pass, where its script defines one
  if {[info commands vt_stage_extra] ne ""} {
    vt_stage_extra $hold_margin
  }
  # clock leaves, where a window of port_window_ps around the port registers' mean is given
  if {[info exists ::port_window_ps]} {
    set ::vt_setup_margin $setup_margin
    set ::vt_hold_margin $hold_margin
    set ::vt_port_window $::port_window_ps
    set ::vt_port_registers [vt_port_registers]
    # the mean of each clock's port registers, as sign-off takes it
    set sums {}
    dict for {name register} $::vt_port_registers {
      set arrival [vt_clock_arrival $register]
      if {$arrival ne ""} {
        dict lappend sums [lindex $arrival 0] [lindex $arrival 1]
      }
    }
    set ::vt_port_mean {}
    dict for {clock values} $sums {
      dict set ::vt_port_mean $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "vt: %d port registers on %s, mean clock arrival %.1f ps at %s" [llength $values] $clock \
        [dict get $::vt_port_mean $clock] [lindex $backend_corners 0]]
    }
    vt_repair_port_window
    vt_repair_clock_leaves max $setup_margin $setup_left
    vt_repair_clock_leaves min $hold_margin $hold_left
    vt_repair_port_window
    vt_report_slack clock-leaf
  }
  puts $::vt_log "# $::vt_swap_count swaps; setup endpoints left: [llength $setup_left]; hold endpoints left:\
    [llength $hold_left]; slew pins left: [llength [vt_slew_violators]]"
  close $::vt_log
  foreach corner $backend_corners {
    puts [format "vt: after %s setup %.1f hold %.1f" $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
  save_stage $stage
  file copy -force $out_dir/$from.spef $out_dir/$stage.spef
  report_backend_stage $stage "extracted from the routed wires of $from (unchanged by the swaps)"
}
