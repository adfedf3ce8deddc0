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

# The pins of every signal net with their cells' places, to find the nets that repair and
# legalisation changed.
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set list {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend list "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,],[$inst getOrient]"
    }
    foreach bterm [$net getBTerms] {
      lappend list [$bterm getName]
    }
    dict set pins [$net getName] [lsort $list]
  }
  return $pins
}

# The wires of each changed net go, so that the detailed route draws it again on the
# guides of the incremental global route.
proc destroy_changed_wires {names} {
  set block [ord::get_db_block]
  set destroyed 0
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [llength $names] nets changed, $destroyed routed wires destroyed"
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

# The incremental global route marks a net for routing when one of its pins is connected
# while it runs. Each changed net gets one pin taken off and put back for that.
proc mark_changed_nets {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [$block findNet $name]
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
}

# The nets whose pins changed or moved since the snapshot "before", and the nets of every
# cell that was resized, whose pin shapes may differ from those that the wires reach
proc changed_nets {before masters} {
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      dict set names $name 1
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    # a change of threshold flavour alone keeps the layout of every pin
    set base_before [regsub {_ASAP7_75t_[A-Z]+$} [expr {[dict exists $masters $name] ? [dict get $masters $name] : ""}] {}]
    set base_after [regsub {_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] {}]
    if {![dict exists $masters $name] || $base_before eq $base_after} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set names [$net getName] 1
      }
    }
  }
  return [dict keys $names]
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

# One round: repair on the routed parasitics, legalise, route what changed, fill. The level's
# route_settings procedure sets its routing layers and global route capacities.
# Repair runs before the incremental global route: inside it the resizer estimates each net
# that it changes from global routes, and on the guides of a routed database it stopped with
# RSZ-0074 (a net whose guides reach one of its two pins). Outside it, the changed nets are
# estimated on placement and the rest keep their extracted parasitics.
proc eco_round {stage fence_margin hold_margin} {
  global out_dir reports filler_cells backend_corners
  set spef $out_dir/${stage}_before.spef
  read_routed_parasitics $spef
  remove_stage_fillers
  set before [net_pins]
  set masters [cell_masters]

  # Repair runs inside the incremental global route, which loads the guides that the routed
  # database keeps, so that the detailed route redraws only the nets that change. Outside it,
  # the router's database callbacks crashed on the first cell that repair swapped; with a
  # fresh global route of the whole design, the detailed route drew every net again over its
  # old wires (345,507 markers at 30% of its first pass). On the kept guides the resizer's
  # estimate of a rebuffered net stopped with RSZ-0074 (guides that reach one of its two
  # pins), so setup repair sizes and swaps cells and inserts no buffers; hold repair inserts
  # its delay cells beside the pins.
  route_settings
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $backend_corners {
    read_spef -corner $corner $spef
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  repair_timing -setup -repair_tns 100 -skip_buffering -skip_buffer_removal -skip_gate_cloning
  repair_timing -hold -hold_margin $hold_margin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  join_fences $fence_margin
  legalise_changed_cells $stage $masters
  set changed [changed_nets $before $masters]
  mark_changed_nets $changed
  destroy_changed_wires $changed
  global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  check_antennas -report_file $reports/${stage}_antenna.rpt

  filler_placement $filler_cells
  global_connect
  check_placement
  read_routed_parasitics $out_dir/$stage.spef
}
