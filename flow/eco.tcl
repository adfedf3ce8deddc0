# Procedures of the ECO stage on a routed database, shared by both levels.

# Parasitics of the routed wires, taken into the timer through a SPEF file at every corner.
# Handed over by extract_parasitics alone, the timer saw about a third of the wire
# capacitance; through the file it reads the bank's worst setup path as sign-off does.
proc read_routed_parasitics {spef} {
  global platform backend_corners
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner $backend_corners {
    read_spef -corner $corner $spef
  }
}

# Legalisation after repair. Where the diamond search leaves a cell unplaced (DPL-0036), the
# database before legalisation is kept for diagnosis and the search runs over a wider window.
proc legalise_repairs {stage} {
  global out_dir
  if {![catch {detailed_placement} message]} {
    return
  }
  write_db $out_dir/${stage}_unlegalised.odb
  puts "legalise: $message; kept $out_dir/${stage}_unlegalised.odb, searching again over a wider window"
  detailed_placement -max_displacement {2000 400}
}

# The master of every placed cell, to find the cells that repair added or resized
proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# Legalisation moves only the cells that repair added or resized: the others are locked
# around it. With every cell free, it shifted cells under the routed wires of other nets,
# and the detailed route then found 365,203 markers at 30% of its first pass.
proc legalise_changed_cells {stage before} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
      continue
    }
    set status [$inst getPlacementStatus]
    if {$status in {PLACED}} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "eco: [llength $locked] unchanged cells locked for legalisation"
  legalise_repairs $stage
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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
# of their buffer, fed from the same net, takes the half of the sinks on the far side along the
# longer extent, and stands at their centre; the first keeps its place. Both halves keep the same
# number of stages, so the tree's balance moves by the wire alone. The clock-pin slew limit holds
# at TT; on the routed bank the wire sets these slews, which read nearly the same at ss (202 ps)
# as at TT (196 ps), so the ss figure is held to the limit.
proc split_slow_clock_leaves {max_slew_ps} {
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

# Every routed wire of a signal or clock net goes; the power grid stays.
proc destroy_all_wires {} {
  set destroyed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: $destroyed routed wires destroyed"
}

# One round: repair on the routed parasitics, legalise, route again, fill. The level's
# route_settings procedure sets its routing layers and global route capacities.
# Repair reads the extraction of the routed wires through a SPEF file; the nets that it changes
# are estimated on placement. Every wire is then routed again. Routed over the old wires of the
# nets that it kept, the detailed route drew 345,507 to 470,530 markers at 30% of its first pass
# in three runs, whether the global route was fresh or incremental on the kept guides; with
# the old wires gone it routes the design as the routed stage did.
proc eco_round {stage fence_margin hold_margin setup_margin clock_slew_ps} {
  global out_dir reports filler_cells backend_corners
  set spef $out_dir/${stage}_before.spef
  read_routed_parasitics $spef
  remove_stage_fillers
  set masters [cell_masters]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  split_slow_clock_leaves $clock_slew_ps

  # nets that repair changes are estimated on placement, the others keep their extraction
  # (with the leaves split after the first reading, repair stopped with EST-0104)
  estimate_parasitics -placement
  foreach corner $backend_corners {
    read_spef -corner $corner $spef
  }
  repair_electrical -slew_margin 10 -cap_margin 10
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  join_fences $fence_margin
  legalise_changed_cells $stage $masters
  destroy_all_wires
  route_settings
  global_route -congestion_report_file $reports/${stage}_congestion.rpt
  write_db $out_dir/${stage}_grt.odb
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  check_antennas -report_file $reports/${stage}_antenna.rpt

  filler_placement $filler_cells
  global_connect
  check_placement
  read_routed_parasitics $out_dir/$stage.spef
}
