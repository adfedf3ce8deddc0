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
# and the detailed route then found 365,203 markers at 30% of its first pass. The cells that
# repair added join the fences they land in once the others are locked: joined before, 16
# unchanged repeaters beside the register files' fences became members outside their regions,
# and the placement check after the first full ECO route failed on them.
proc legalise_changed_cells {stage before fence_margin} {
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
  join_fences $fence_margin
  legalise_repairs $stage
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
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

# The place of every placed cell, to find the cells that legalisation moved
proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# The wires of every signal net on a cell that repair added, resized or moved go; the router
# then routes those nets again and keeps the others.
proc destroy_touched_wires {masters places} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] \
        && [dict get $places $name] eq [$inst getLocation]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  set destroyed 0
  foreach net [dict values $nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "eco: [dict size $nets] nets touched by repair, $destroyed routed wires destroyed"
}

# One round: repair on the routed parasitics, legalise, route again, fill. The level's
# route_settings procedure sets its routing layers and global route capacities.
# With FLOW_ECO_REROUTE=touched, only the nets on added, resized or moved cells lose their
# wires, inside an incremental global route, and the router keeps every other wire. Started by
# extracting the routed database, which drops the router's patches on every kept wire, it drew
# 401,082 markers at 30% of its first pass on the bank, as the earlier incremental runs did;
# reading the earlier round's SPEF instead, a third round on the bank (37 nets touched) routed
# to 0 markers in 40 minutes, but its extraction read -30.7 ps where its repair had estimated
# +10.8 ps (-30.8 ps before), so it is not part of the flow.
# With FLOW_ECO_REROUTE=guides, the default, the incremental global route gives the touched
# nets new guides, every net keeps the guides it has, and every wire is routed again on them:
# the bank then routed to 0 markers in 53 minutes, and its extracted setup went from -51.6 ps
# to -44.4 ps and hold from +4.3 ps to +13.2 ps (run record "Rebuild on a new machine").
# FLOW_ECO_REROUTE=all routes from a fresh global route, which cost the bank 34 ps of setup.
# Repair reads the extraction of the routed wires through a SPEF file; the nets that it changes
# are estimated on placement. Every wire is then routed again. Routed over the old wires of the
# nets that it kept, the detailed route drew 345,507 to 470,530 markers at 30% of its first pass
# in three runs, whether the global route was fresh or incremental on the kept guides; with
# the old wires gone it routes the design as the routed stage did.
proc eco_round {stage fence_margin hold_margin setup_margin clock_slew_ps} {
  global out_dir reports filler_cells backend_corners
  # The database it starts from keeps the router's patches only if it is not extracted again:
  # an earlier round's extraction, written after its database, is read instead where it exists.
  global from
  if {[info exists from] && [file readable $out_dir/$from.spef]} {
    set spef $out_dir/$from.spef
    foreach corner $backend_corners {
      read_spef -corner $corner $spef
    }
  } else {
    set spef $out_dir/${stage}_before.spef
    read_routed_parasitics $spef
  }
  remove_stage_fillers
  set masters [cell_masters]
  set places [cell_places]
  set reroute [expr {[info exists ::env(FLOW_ECO_REROUTE)] ? $::env(FLOW_ECO_REROUTE) : "guides"}]
  if {$reroute ni {all touched guides}} {
    error "eco: FLOW_ECO_REROUTE is $reroute, not all, touched or guides"
  }
  if {$reroute in {touched guides}} {
    route_settings
    global_route -start_incremental
  }
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  split_slow_clock_leaves $clock_slew_ps median

  # nets that repair changes are estimated on placement, the others keep their extraction
  # (with the leaves split after the first reading, repair stopped with EST-0104). An estimate
  # from the incremental global route stopped repair (RSZ-0074: the guides loaded with the
  # database reach 8 of a net's 9 pins).
  estimate_parasitics -placement
  foreach corner $backend_corners {
    read_spef -corner $corner $spef
  }
  repair_electrical -slew_margin 10 -cap_margin 10
  # No buffer removal inside the incremental global route: removing a buffer there stopped the
  # route with GRT-0703 (the top's earlier repeaters in a trial of its third round, and the
  # bank's first round on a rebuild from a clean checkout, in its first setup pass).
  repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
  repair_timing -hold -hold_margin $hold_margin
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1

  legalise_changed_cells $stage $masters $fence_margin
  check_placement
  route_settings
  if {$reroute eq "touched"} {
    destroy_touched_wires $masters $places
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
  } elseif {$reroute eq "guides"} {
    # the touched nets get new guides and every other net keeps its own; every wire goes
    destroy_touched_wires $masters $places
    global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
    destroy_all_wires
  } else {
    destroy_all_wires
    # a handful of gcells beside the register files overflowed by one track in an earlier run,
    # which stopped the stage (GRT-0116); the detailed route takes such a remainder
    global_route -congestion_iterations 100 -allow_congestion -verbose \
      -congestion_report_file $reports/${stage}_congestion.rpt
  }
  write_db $out_dir/${stage}_grt.odb
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  # the routed wires are kept before fill and the checks after it
  write_db $out_dir/${stage}_unfilled.odb
  eco_finish $stage
}

# Antenna check, fill, supplies and the stage's database, which is written before extraction:
# extract_parasitics drops the router's patches, and the bank's first ECO database saved after
# it showed 7,466 minimum-area markers on m2 and 7,767 v1 enclosure faults at sign-off. Also
# the restart point from the unfilled database (FLOW_ECO_RESUME=unfilled in the stage scripts).
proc eco_finish {stage} {
  global out_dir reports filler_cells
  check_antennas -report_file $reports/${stage}_antenna.rpt
  filler_placement $filler_cells
  global_connect
  check_placement
  save_stage $stage
  read_routed_parasitics $out_dir/$stage.spef
}
