# From the clock tree on, each stage loads the slow and the fast corner, so that repair sees
# setup at ss and hold at ff, as sign-off times them.
set backend_corners {ss ff}
# fill of every flavour, since the filler placer fills each implant with its own cells
set filler_cells {}
foreach flavour {L R SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_cells ${cell}_ASAP7_75t_$flavour
  }
}

proc load_backend_stage {stage} {
  global out_dir backend_corners
  define_corners {*}$backend_corners
  foreach corner $backend_corners {
    set files [liberty_files $corner]
    if {[info exists ::block_views]} {
      foreach block $::block_views {
        lappend files [file join $::root build $block views ${block}_$corner.lib]
      }
    }
    foreach file $files {
      read_liberty -corner $corner $file
    }
  }
  read_db $out_dir/$stage.odb
  set_cell_padding
  if {$stage ne "3_place"} {
    set ::clock_tree_built 1
  }
  read_constraints
}

# Register file clock pins come off the net before the tree is built, or the tree builder
# gives the macros a branch of their own with a different insertion delay.
proc detach_macro_clocks {masters pins} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/$pin has no clock net"
      }
      lappend detached [list [$inst getName] $pin [$net getName]]
      $iterm disconnect
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# A buffer of the built tree whose input comes from the root through buffers and inverters
# only, so that its net carries the ungated clock.
proc ungated_tree_buffers {clock_port} {
  set block [ord::get_db_block]
  set buffers {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
      continue
    }
    set node $inst
    set ungated 1
    while {1} {
      set input [lindex [lmap iterm [$node getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
      set net [$input getNet]
      if {[llength [$net getBTerms]] > 0} {
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
        set ungated 0
        break
      }
      set node $driver
    }
    if {$ungated} {
      lappend buffers $inst
    }
  }
  return $buffers
}

proc register_mean_latency {clock corner} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies $clock] {
    set sum [expr {$sum + [dict get $corners $corner]}]
    incr count
  }
  return [expr {$sum / $count}]
}

proc pin_arrival {pin_name clock corner} {
  sta::worst_slack_cmd max
  set pin [sta::get_port_pin_error pin [get_pins $pin_name]]
  set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrival $clock $corner]} {
    error "clock: no arrival of $clock at $pin_name"
  }
  return [dict get $arrival $clock $corner]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# Each macro gets a clock buffer beside its clock pins, fed from the ungated tree buffer whose
# output arrival at ss, plus a wire allowance for the distance, is nearest the registers' mean
# less the lead. Two further rounds move a buffer to another tap by the error measured at its
# macro. The early clock meets the register files' 50 ps hold without hold buffers on their
# inputs.
proc attach_macro_clocks {detached clock buffer_master lead_ps} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set wire_ps_per_um 0.5
  set buffer_ps 25.0
  estimate_parasitics -placement
  set target [expr {[register_mean_latency $clock ss] * 1e12 - $lead_ps}]
  puts [format "clock: macro clock target %.1f ps at ss" $target]

  set taps {}
  foreach tap [ungated_tree_buffers $clock] {
    set output [get_pins -of_objects [get_cells [$tap getName]] -filter "direction == output"]
    set arrival [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $output] vertices] 0] rise]
    if {[dict exists $arrival $clock ss]} {
      lassign [$tap getLocation] x y
      lappend taps [list $tap [expr {[dict get $arrival $clock ss] * 1e12}] $x $y]
    }
  }
  if {![llength $taps]} {
    error "clock: no ungated tree buffer of $clock to hang the macros on"
  }

  set by_instance {}
  foreach entry $detached {
    lassign $entry name pin net
    dict lappend by_instance $name $pin
  }
  set master [[ord::get_db] findMaster $buffer_master]
  set buffers {}
  set index 0
  dict for {name pins} $by_instance {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    # beside the pin edge, outside the macro and its halo
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
      set x [expr {[$box xMin] - 3 * $dbu}]
    } else {
      set x [expr {[$box xMax] + 3 * $dbu}]
    }
    set buffer [odb::dbInst_create $block $master macro_clkbuf_$index]
    set net [odb::dbNet_create $block macro_clk_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    lappend buffers [list $buffer "$name/[lindex $pins 0]" $x $pin_y $target]
    incr index
  }

  for {set round 0} {$round < 3} {incr round} {
    set next {}
    foreach entry $buffers {
      lassign $entry buffer pin x y wanted
      set best ""
      set best_error 1e9
      foreach tap $taps {
        lassign $tap inst arrival tap_x tap_y
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        set error [expr {abs($arrival + $buffer_ps + $wire_ps_per_um * $distance - $wanted)}]
        if {$error < $best_error} {
          set best $inst
          set best_error $error
        }
      }
      set input [$buffer findITerm A]
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [output_net $best]
      lappend next [list $buffer $pin $x $y $wanted]
    }
    estimate_parasitics -placement
    set buffers {}
    set worst 0.0
    foreach entry $next {
      lassign $entry buffer pin x y wanted
      set error [expr {[pin_arrival $pin $clock ss] * 1e12 - $target}]
      set worst [expr {max($worst, abs($error))}]
      lappend buffers [list $buffer $pin $x $y [expr {$wanted - $error}]]
    }
    puts [format "clock: round %d, worst macro clock error %.1f ps" $round $worst]
    if {$worst < 10.0} {
      break
    }
  }
  puts "clock: $index macro clock buffers"
}

# clock arrival at every macro clock pin against the registers' mean, both corners
proc report_macro_clocks {clock masters file} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set handle [open $file w]
  foreach corner $::backend_corners {
    set sum 0.0
    set count 0
    dict for {pin corners} [dict get $latencies $clock] {
      set sum [expr {$sum + [dict get $corners $corner]}]
      incr count
    }
    puts $handle [format "%s register mean %.1f ps" $corner [expr {$sum / $count * 1e12}]]
  }
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set arrival [::clock_arrival::at_vertex [lindex [[sta::get_port_pin_error pin $pin] vertices] 0] rise]
      set line "[$inst getName]/[[$iterm getMTerm] getName]"
      foreach corner $::backend_corners {
        if {[dict exists $arrival $clock $corner]} {
          append line [format " %s %.1f" $corner [expr {[dict get $arrival $clock $corner] * 1e12}]]
        }
      }
      puts $handle $line
    }
  }
  close $handle
}

# buffers reached from the given nets through buffers alone
proc clock_net_buffers {nets} {
  set found {}
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend found [$inst getName]
        # dummy loads of the tree drive nothing
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      }
    }
  }
  return $found
}

# insert_buffer appends a number to the name it is given, so a root buffer is found by its input
proc mux_root {block mux gate} {
  foreach iterm [[[[$block findInst $mux.$gate] findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getInst]
    }
  }
  error "clock: $mux drives no root buffer"
}

# hardened blocks' clock pins, detached before the tree, hang on one buffer on the root's net
proc attach_block_clocks {root pins buffer_master} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_master]
  set buffer [odb::dbInst_create $block $master [$root getName]_blocks]
  # the net needs a name of its own: one shared with the buffer breaks the written netlist
  set net [odb::dbNet_create $block [$root getName]_blocks_clock]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [output_net $root]
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    lassign $pin name terminal
    [[$block findInst $name] findITerm $terminal] connect $net
  }
  lassign [$root getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {[$root getGroup] ne "NULL"} {
    [$root getGroup] addInst $buffer
  }
  puts "clock: [llength $pins] block clock pins on [$buffer getName]"
  return $buffer
}

# The clock pins of a clock net's flops, latches and clock gates, with their slew at ss in ps;
# the tree's buffers, its dummy loads and the register files are left out
proc clock_net_sink_slews {net} {
  set slews {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]} {
      continue
    }
    set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
    lappend slews [list $iterm [get_property $pin slew_max]]
  }
  return $slews
}

# Clock leaf nets whose register pins read more slew than the limit get a second driver: a copy
# of their buffer, fed from the same net, takes the sinks on the far side along the longer
# extent and stands at their centre; the first keeps its place. The sinks part at the median
# ("median") or at the widest gap between neighbours ("gap"), which parts two distant clusters.
# Both parts keep the same number of stages, so the tree's balance moves by the wire alone.
# The clock-pin slew limit holds at TT; where the wire sets these slews they read nearly the
# same at ss as at TT (202 and 196 ps on the routed bank), so the ss figure is held to the limit.
proc split_slow_clock_leaves {max_slew_ps rule} {
  set block [ord::get_db_block]
  set split {}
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
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set half [expr {[llength $sinks] / 2}]
    if {$rule eq "gap"} {
      set widest -1
      for {set i 1} {$i < [llength $sinks]} {incr i} {
        set gap [expr {[lindex $sinks $i $axis] - [lindex $sinks [expr {$i - 1}] $axis]}]
        if {$gap > $widest} {
          set widest $gap
          set half $i
        }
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
    set input_net [[$driver findITerm A] getNet]
    set copy [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
    set copy_net [odb::dbNet_create $block [$net getName]_split]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect $input_net
    [$copy findITerm Y] connect $copy_net
    foreach entry $far {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $copy_net
    }
    set sum_x 0
    set sum_y 0
    foreach entry $far {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    $copy setLocation [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]
    $copy setPlacementStatus PLACED
    lappend split [format "%s (%.1f ps, %d sinks)" [$net getName] $worst [llength $sinks]]
  }
  puts "eco: [llength $split] clock nets split: [join $split {; }]"
  return [llength $split]
}

proc remove_stage_fillers {} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      odb::dbInst_destroy $inst
    }
  }
}

# cells, setup and hold at both corners after the stage
proc report_backend_stage {stage parasitics} {
  global reports level
  set figures [cell_figures]
  set core [core_area]
  set used [expr {[dict get $figures cell_area] + [dict get $figures tap_area] + [dict get $figures macro_area]}]
  set handle [open $reports/$stage.rpt w]
  puts $handle "level $level"
  puts $handle "stage $stage"
  foreach key {cells flops scan_flops buffers macros taps} {
    puts $handle [format "%-22s %d" $key [dict get $figures $key]]
  }
  puts $handle [format "%-22s %.1f" cell_area_um2 [dict get $figures cell_area]]
  puts $handle [format "%-22s %.1f" core_area_um2 $core]
  puts $handle [format "%-22s %.1f" utilisation_pct [expr {100.0 * $used / $core}]]
  set cells [dict get $figures cells]
  foreach vt {LVT RVT SLVT} {
    puts $handle [format "%-22s %d (%.1f%%)" "cells_$vt" [dict get $figures $vt] \
      [expr {$cells ? 100.0 * [dict get $figures $vt] / $cells : 0}]]
  }
  puts $handle "parasitics             $parasitics"
  foreach corner $::backend_corners {
    puts $handle [format "%-22s %.1f" "wns_${corner}_ps" [sta::worst_slack -corner $corner -max]]
    puts $handle [format "%-22s %.1f" "whs_${corner}_ps" [sta::worst_slack -corner $corner -min]]
  }
  puts $handle [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
  puts $handle [format "%-22s %d" failing_setup [sta::endpoint_violation_count max]]
  puts $handle [format "%-22s %d" failing_hold [sta::endpoint_violation_count min]]
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} \
    -digits 1 > $reports/${stage}_paths.rpt
  report_checks -path_delay min -group_path_count 5 -format full -fields {fanout capacitance slew} \
    -digits 1 >> $reports/${stage}_paths.rpt
  report_clock_skew > $reports/${stage}_clock.rpt
  report_clock_latency >> $reports/${stage}_clock.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
