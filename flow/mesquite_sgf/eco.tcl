source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl
source $flow_dir/vt_swap.tcl
source [file join [file dirname [file normalize [info script]]] bank_inputs.tcl]

# ECO on the routed top, after its threshold swaps: repairs that the stages before it do not
# make, then a detailed route of the changed nets alone, every other wire kept
# (flow/mesquite_sgf/eco_route.tcl):
# - hold in the test modes, from the lists that flow/mesquite_sgf/test_hold.tcl wrote in a
#   session of each mode: hold cells at each endpoint's pin, as many as its worst corner needs;
# - slew: on two-pin nets along the strip under the banks (whose repeaters sit in the column
#   channels, so that one net takes the channel down, a bank's width of M2 under it and the next
#   channel up) a repeater at each turn in a channel; on nets with many loads, load groups; on
#   other nets over the limit with more than four loads, a larger driver; and on every net of
#   four loads or fewer whose routed slew comes near the limit and that those repairs leave, a
#   buffer beside its driver;
# - drive strength at the banks' inputs with slow transitions;
# - setup sizing on the paths under the margin, and on the paths into the banks' inputs under
#   theirs (flow/mesquite_sgf/bank_inputs.tcl);
# - hold buffer area: hold buffers become the kit's hold cell HB1xp67 (0.0583 um2 against
#   BUFx2's 0.0729, more delay), where setup allows, until the share is under the target;
# - func hold after all of these, with the hold cell.
# The session reads the routed parasitics from the extraction of the stage it starts from
# (flow/extract.tcl), since extracting here would drop the router's patches on the kept wires;
# the changed nets are estimated on placement.
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_eco"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_vt"}]
set clock_min_layer M4
set test_hold_margin 8
# Hold margin at a bank's pins in the test modes (flow/mesquite_sgf/test_hold.tcl lists them up
# to it): flat timing of the whole hierarchy reads hold into a bank worse than the views do,
# since the derates inside the bank and the transition at its pin are not in the views.
set test_hold_bank_margin 20
set setup_margin 10
# setup left after a hold cell replaces a hold buffer, against the detailed route of the
# changed nets, which can read tens of ps below their placement estimate
set swap_setup_margin 30
set hold_share_target 9.7
set hold_cell HB1xp67_ASAP7_75t_R
# buffers with less delay, for endpoints whose setup the hold cell would break
set hold_fallback_cells {BUFx2_ASAP7_75t_R BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_SL}
set repeater_cell BUFx12f_ASAP7_75t_SL
# beside a bank input's driver that is no buffer
set bank_input_buffer BUFx6f_ASAP7_75t_L
set split_cell BUFx6f_ASAP7_75t_SL
set split_group 16
# a turn this far or less from its pin gets no repeater
set short_leg 15.0
# Single routed nets: a net of slew_few_loads loads or fewer whose routed slew at a load passes
# this share of the limit at SS gets a buffer beside its driver, which takes over the loads
# farther than slew_near_um from it
set slew_limit_ps 320.0
set slew_share 0.9
set slew_near_um 12.0
set slew_buffer BUFx6f_ASAP7_75t_L
# the most loads of a net that gets the buffer beside its driver, rather than a larger driver
set slew_few_loads 4
# a repeater within this distance (um, x and y added) of its turn counts as at the turn, since
# the legaliser can move a repeater a few sites from the point that it was given
set turn_tolerance 10.0

proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# the worst slack of a kind (min or max) of paths to a pin at a corner, in ps, or "" if none
proc eco_pin_slack {pin kind corner} {
  set ends [find_timing_paths -to $pin -path_delay $kind -corner $corner -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [sta::time_sta_ui [[lindex $ends 0] slack]]
}

# func hold slack of a pin at ss and ff, "" where no path reaches it
proc eco_func_hold {sta_pin} {
  set before {}
  foreach corner {ss ff} {
    dict set before $corner [eco_pin_slack $sta_pin min $corner]
  }
  return $before
}

# func setup slack of a pin at ss; a pin that no setup path reaches has no setup limit
proc eco_setup_room {sta_pin} {
  set slack [eco_pin_slack $sta_pin max ss]
  return [expr {$slack eq "" ? 1e9 : $slack}]
}

# the least delay of a one-input cell's arc at a corner, in ps, from the delay calculator
proc eco_cell_min_delay {cell corner} {
  set name [get_full_name $cell]
  set file [file join $::reports eco_dcalc_scratch.rpt]
  report_dcalc -from [get_pins $name/A] -to [get_pins $name/Y] -corner $corner -min > $file
  set handle [open $file]
  set delays {}
  foreach line [split [read $handle] \n] {
    if {[regexp {^Delay = ([-0-9.]+)$} $line -> delay]} {
      lappend delays $delay
    }
  }
  close $handle
  file delete $file
  if {[llength $delays] == 0} {
    error "eco: no delay of $name at $corner in the delay calculator's report"
  }
  return [tcl::mathfunc::min {*}$delays]
}

proc eco_um {dbu_value} {
  return [expr {double($dbu_value) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

# The timer's net of a name from a report. An internal net whose name holds brackets is stored
# escaped (bank_req_age\[0\]), and a port's net is a bus bit (ahb_rdata[16]): the escaped
# pattern finds the first kind and the plain name the second. The database's findNet takes
# neither from the report's name (it gives NULL). A name that matches no net or several stops
# the stage.
proc eco_net {net_name} {
  set found [get_nets -quiet [vt_escape $net_name]]
  if {[llength $found] != 1} {
    set found [get_nets -quiet $net_name]
  }
  if {[llength $found] != 1} {
    error "eco: net name $net_name matches [llength $found] nets"
  }
  return $found
}

# the centre of an instance's pin in um, or of the instance where the pin has no shape
proc eco_iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[catch {set box [$iterm getBBox]}] || $box eq "NULL"} {
    set box [$inst getBBox]
  }
  return [list [eco_um [expr {([$box xMin] + [$box xMax]) / 2}]] [eco_um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# hold instances are named hold<number>, as repair_timing names them; new ones continue the count
proc eco_next_hold_index {} {
  set last 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold([0-9]+)$} [$inst getName] -> number] && $number > $last} {
      set last $number
    }
  }
  return [expr {$last + 1}]
}

proc eco_hold_share {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cell_area 0.0
  set hold_area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [is_physical_only $master]} {
      continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  return [expr {100.0 * $hold_area / $cell_area}]
}

# A pin named in a report: brackets in an instance name match only escaped, and a bus bit of a
# block's port (u_bank5/free_last[3]) only as it is
proc eco_get_pin {name} {
  set pin [get_pins -quiet [vt_escape $name]]
  if {[llength $pin] == 0} {
    set pin [get_pins -quiet $name]
  }
  return $pin
}

# the hold margin of an endpoint: larger at a bank's pin (u_bank3/rst_n)
proc eco_hold_margin {pin_name margin} {
  set inst [lindex [split $pin_name /] 0]
  if {[llength [get_cells -quiet -filter "ref_name == sgf_bank" [vt_escape $inst]]] == 1} {
    return $::test_hold_bank_margin
  }
  return $margin
}

# Test-mode hold. Each endpoint gets hold cells in front of its pin until func timing shows
# the delay that its worst corner lacked in the test mode: every path into the pin passes the
# new cells, so their delay reads the same in func as in the test modes.
proc eco_test_mode_hold {lists margin} {
  global hold_cell
  set needs {}
  foreach list $lists {
    if {![file readable $list]} {
      error "eco: no test-mode hold list $list"
    }
    set handle [open $list]
    foreach line [split [read $handle] \n] {
      if {$line eq "" || [string index $line 0] eq "#"} {
        continue
      }
      if {![regexp {^(\S+) (ss|ff) (-?[0-9.]+)$} $line -> pin corner slack]} {
        error "eco: unparsed line in $list: $line"
      }
      set need [expr {[eco_hold_margin $pin $margin] - $slack}]
      set key [list $pin $corner]
      if {![dict exists $needs $key] || [dict get $needs $key] < $need} {
        dict set needs $key $need
      }
    }
    close $handle
  }
  set pins {}
  dict for {key need} $needs {
    lassign $key pin corner
    dict set pins $pin $corner $need
  }
  set block [ord::get_db_block]
  set index [eco_next_hold_index]
  set inserted 0
  dict for {pin corners} $pins {
    # An output port that meets hold in the test mode and lacks only the margin is left: the
    # hold cells go ahead of a cell's input pin, and a port's hold comes from its budget. A port
    # that misses hold stops the stage.
    if {[llength [get_ports -quiet $pin]] == 1} {
      set port_short 0
      dict for {corner need} $corners {
        if {$need > [eco_hold_margin $pin $margin]} {
          set port_short 1
        }
      }
      if {$port_short} {
        error "eco: test-mode endpoint $pin is a port that misses hold ($corners)"
      }
      puts "eco: $pin is a port that needs $corners within the margin, left"
      continue
    }
    set sta_pin [eco_get_pin $pin]
    if {[llength $sta_pin] != 1} {
      error "eco: test-mode endpoint $pin matches [llength $sta_pin] pins"
    }
    set violating 0
    dict for {corner need} $corners {
      if {$need > [eco_hold_margin $pin $margin]} {
        set violating 1
      }
    }
    # The delay of the hold cells is read on the pin's func hold paths. A pin with none is left
    # where it meets hold in the test mode and lacks only the margin.
    # A pin that no func path reaches and that misses hold takes as its gain the sum of its hold
    # cells' least delays at each corner, wires left out. Two kinds exist: a scan-data input that
    # only a scan_in port drives (func holds scan_en low, and the port's func budget on the core
    # clock reaches no register on hclk, whose tree runs after the port registers that the shift
    # budget counts from), and the first stage of a synchroniser on hclk behind a bank's status
    # output (a crossing in func and one clock in capture).
    set by_cells 0
    set before [eco_func_hold $sta_pin]
    if {[lsearch -exact [dict values $before] ""] >= 0 && $violating} {
      set by_cells 1
      set before {ss 0.0 ff 0.0}
    }
    set unread [expr {[lsearch -exact [dict values $before] ""] >= 0}]
    if {$unread} {
      puts "eco: $pin has no hold path in func and needs $corners within the margin, left"
      continue
    }
    # an endpoint that meets hold in the test mode and lacks only the margin is left where its
    # setup has no room for the fastest buffer (about 15 ps at ss)
    set setup [eco_pin_slack $sta_pin max ss]
    if {!$violating && $setup ne "" && $setup < $::setup_margin + 15.0} {
      puts [format "eco: %s needed %s within the margin, left: func setup %.1f" $pin $corners $setup]
      continue
    }
    set count 0
    set gained {ss 0.0 ff 0.0}
    while 1 {
      set short 0
      dict for {corner need} $corners {
        if {[dict get $gained $corner] < $need} {
          set short 1
        }
      }
      if {!$short} {
        break
      }
      if {$count == 8} {
        puts "eco: $pin still short after $count hold cells: gained $gained of $corners"
        break
      }
      set iterm [sta::sta_to_db_pin $sta_pin]
      if {$iterm eq "NULL" || $iterm eq ""} {
        error "eco: no pin $pin in the database"
      }
      insert_buffer -buffer_cell $hold_cell -load_pins $sta_pin -location [eco_iterm_point $iterm] \
        -buffer_name hold$index
      eco_name_driver $iterm hold$index
      # where the hold cell takes the pin's setup slack under the margin, a buffer with less
      # delay takes its place
      set cell [get_cells hold$index]
      foreach faster $::hold_fallback_cells {
        if {[eco_setup_room $sta_pin] >= $::setup_margin} {
          break
        }
        vt_swap $cell $faster setup
      }
      incr index
      incr count
      incr inserted
      foreach corner {ss ff} {
        if {$by_cells} {
          dict set gained $corner [expr {[dict get $gained $corner] + [eco_cell_min_delay $cell $corner]}]
        } else {
          dict set gained $corner [expr {[eco_pin_slack $sta_pin min $corner] - [dict get $before $corner]}]
        }
      }
      if {[eco_setup_room $sta_pin] < $::setup_margin} {
        puts "eco: $pin short of setup with the fastest hold buffer, no further one"
        break
      }
    }
    set setup [eco_pin_slack $sta_pin max ss]
    puts [format "eco: %s needed %s, %d hold cells, func gained ss %.1f ff %.1f, func setup %s%s" $pin \
      $corners $count [dict get $gained ss] [dict get $gained ff] $setup \
      [expr {$by_cells ? " (gain from the cells' delays)" : ""}]]
  }
  puts "eco: test-mode hold, [dict size $pins] endpoints, $inserted hold cells"
}

# The new cell that drives a pin takes the given name, which the hold-buffer count matches,
# where the resizer made one of its own from it
proc eco_name_driver {iterm name} {
  set driver ""
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq ""} {
    error "eco: no driver of [[$iterm getInst] getName]/[[$iterm getMTerm] getName] after the insertion"
  }
  if {[$driver getName] ne $name} {
    if {[[ord::get_db_block] findInst $name] ne "NULL"} {
      error "eco: [$driver getName] inserted where $name exists already"
    }
    $driver rename $name
  }
}

# The column channels between the banks of each row, and each row's extent in y (um)
proc eco_bank_rows {} {
  set rows {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [eco_um [$box xMin]] [eco_um [$box xMax]] [eco_um [$box yMin]] [eco_um [$box yMax]]]
  }
  set result {}
  dict for {y banks} $rows {
    set banks [lsort -real -index 0 $banks]
    set channels {}
    for {set i 1} {$i < [llength $banks]} {incr i} {
      lappend channels [expr {([lindex $banks $i-1 1] + [lindex $banks $i 0]) / 2.0}]
    }
    lappend result [list [lindex $banks 0 2] [lindex $banks 0 3] $channels]
  }
  # the spine lies above the lower row and below the upper one
  set result [lsort -real -index 0 $result]
  set sides {}
  foreach row $result {
    lappend sides [linsert $row end [expr {$row eq [lindex $result 0] ? "top" : "bottom"}]]
  }
  return $sides
}

# Repeaters between a driver and its one load that both lie in one bank row, in the column
# channels or the east strip: a repeater where the route turns into the spine from the driver's
# channel, one at each channel that it passes, and one where it turns down the load's channel; a
# turn within short_leg of its pin gets none. Each new repeater goes in front of the load, from
# the driver's side on, so that the chain runs in the order of the turns. The spine is the
# corridor: a bank row's obstructions take every horizontal layer below M8, and the strips
# beyond the rows take no new route in the incremental global route.
proc eco_corner_points {driver load rows} {
  global short_leg
  lassign [eco_iterm_point $driver] xd yd
  lassign [eco_iterm_point $load] xl yl
  foreach row $rows {
    lassign $row low high channels spine_side
    if {$yd < $low || $yd > $high || $yl < $low || $yl > $high} {
      continue
    }
    set y [expr {$spine_side eq "top" ? $high - 0.5 : $low + 0.5}]
    set between {}
    foreach x $channels {
      if {$x > min($xd, $xl) + $short_leg && $x < max($xd, $xl) - $short_leg} {
        lappend between $x
      }
    }
    set between [lsort -real $between]
    if {$xd > $xl} {
      set between [lreverse $between]
    }
    # turns from the driver to the load
    set points {}
    if {abs($yd - $y) > $short_leg} {
      lappend points [list $xd $y]
    }
    foreach x $between {
      lappend points [list $x $y]
    }
    if {abs($yl - $y) > $short_leg} {
      lappend points [list $xl $y]
    }
    puts [format "eco: %s to %s, from (%.1f %.1f) to (%.1f %.1f) along the spine at y %.1f: %d turns" \
      [[$driver getInst] getName] [[$load getInst] getName] $xd $yd $xl $yl $y [llength $points]]
    return $points
  }
  return {}
}

proc eco_corner_repeaters {driver load rows index_name} {
  upvar $index_name index
  global repeater_cell
  set points [eco_corner_points $driver $load $rows]
  # the timer's name of the pin: the database escapes brackets in instance names
  set load_pin [eco_get_pin [string map {\\ {}} "[[$load getInst] getName]/[[$load getMTerm] getName]"]]
  if {[llength $load_pin] != 1} {
    error "eco: no single pin for [[$load getInst] getName]/[[$load getMTerm] getName]"
  }
  foreach point $points {
    insert_buffer -buffer_cell $repeater_cell -load_pins $load_pin -location $point \
      -buffer_name eco_slew$index
    incr index
  }
  return [llength $points]
}

# A two-pin net whose pins lie in one bank row more than a bank apart gets corner repeaters.
proc eco_strip_repeaters {net_name rows index_name} {
  upvar $index_name index
  set net [sta::sta_to_db_net [eco_net $net_name]]
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || [llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return 0
  }
  lassign [eco_iterm_point $driver] xd yd
  lassign [eco_iterm_point [lindex $loads 0]] xl yl
  if {abs($xd - $xl) < 60.0} {
    return 0
  }
  return [eco_corner_repeaters $driver [lindex $loads 0] $rows index]
}

# Repeaters of an earlier ECO round (eco_slew*) move to the turns of the chain that they form,
# from its driver to its load, in the chain's order; where a chain has more repeaters than turns,
# the rest go beside the last turn. Removing them instead stops the incremental global route
# (GRT-0703). The moved repeaters are returned, so that legalisation and the route take them as
# changed.
proc eco_rebuild_repeater_chains {rows} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set repeaters {}
  foreach inst [$block getInsts] {
    if {[string match eco_slew* [$inst getName]]} {
      dict set repeaters [$inst getName] $inst
    }
  }
  set moved {}
  set chains 0
  dict for {name inst} $repeaters {
    set driver ""
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [dict exists $repeaters [[$driver getInst] getName]]} {
      continue
    }
    # the head of a chain: follow it to the first load that is no earlier repeater
    set chain [list $inst]
    set current $inst
    while 1 {
      set loads {}
      foreach iterm [[[$current findITerm Y] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads $iterm
        }
      }
      if {[llength $loads] != 1} {
        error "eco: repeater [$current getName] drives [llength $loads] loads"
      }
      set load [lindex $loads 0]
      if {![dict exists $repeaters [[$load getInst] getName]]} {
        break
      }
      set current [$load getInst]
      lappend chain $current
    }
    set points [eco_corner_points $driver $load $rows]
    if {[llength $points] == 0} {
      continue
    }
    incr chains
    for {set k 0} {$k < [llength $chain]} {incr k} {
      set repeater [lindex $chain $k]
      lassign [lindex $points [expr {min($k, [llength $points] - 1)}]] x y
      # a repeater that an earlier round put at its turn stays, with its wires
      lassign [$repeater getLocation] old_x old_y
      if {abs($old_x / double($dbu) - $x) + abs($old_y / double($dbu) - $y) <= $::turn_tolerance} {
        continue
      }
      $repeater setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $repeater setPlacementStatus PLACED
      lappend moved [$repeater getName]
    }
  }
  puts "eco: [dict size $repeaters] earlier repeaters, [llength $moved] moved to the turns of $chains chains"
  return $moved
}

# the nets of the pins over their slew limit, with their pins; nets of the clock network are
# left to the clock stages, since a repeater or a larger driver there moves the clock's arrival
proc eco_slew_nets {} {
  set nets {}
  foreach pin [vt_slew_violators] {
    set sta_pin [eco_get_pin $pin]
    set net [get_nets -of_objects $sta_pin]
    set clock 0
    if {[catch {set clock [sta::is_clock $sta_pin]}]} {
      set clock 1
    }
    if {$clock} {
      puts "eco: $pin is on the clock network, left"
      continue
    }
    dict lappend nets [get_full_name $net] $pin
  }
  return $nets
}

# whether any pin of a net is over its slew limit
proc eco_net_over_slew {net_name} {
  set violators [vt_slew_violators]
  foreach pin [get_pins -of_objects [eco_net $net_name]] {
    if {[get_full_name $pin] in $violators} {
      return 1
    }
  }
  return 0
}

# the largest slew at the loads of a net, in ps
proc eco_net_max_slew {net} {
  set worst 0.0
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Nets with many loads, whose slew the wire sets (a driver three sizes larger left 436 ps of
# 455 on net9436's 68 loads): the loads, in order along the net's longer side, go in groups of
# at most split_group to a buffer of their own at the group's centre.
proc eco_split_loads {net_name index_name} {
  upvar $index_name index
  global split_group split_cell
  set net [eco_net $net_name]
  set loads {}
  set xs {}
  set ys {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [eco_iterm_point [sta::sta_to_db_pin $pin]] x y
    lappend loads [list $pin $x $y]
    lappend xs $x
    lappend ys $y
  }
  set count [llength $loads]
  if {$count < $split_group / 2 || [llength [get_ports -quiet -of_objects $net]] > 0} {
    return 0
  }
  set along [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set loads [lsort -real -index $along $loads]
  set groups [expr {($count + $split_group - 1) / $split_group}]
  set size [expr {($count + $groups - 1) / $groups}]
  for {set first 0} {$first < $count} {incr first $size} {
    set group [lrange $loads $first [expr {$first + $size - 1}]]
    set sx 0.0
    set sy 0.0
    set pins {}
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      set sx [expr {$sx + $x}]
      set sy [expr {$sy + $y}]
    }
    set n [llength $group]
    insert_buffer -buffer_cell $split_cell -net $net -load_pins $pins \
      -location [list [expr {$sx / $n}] [expr {$sy / $n}]] -buffer_name eco_split$index
    incr index
  }
  puts "eco: $net_name, $count loads in $groups groups"
  return $groups
}

# Multi-pin nets: the driver takes the next larger cell of its kind and threshold (the name's
# drive strength), up to three steps, while a pin of the net is over its slew limit.
proc eco_upsize_driver {net_name} {
  set net [eco_net $net_name]
  set driver ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set driver [get_cells -of_objects $pin]
  }
  if {$driver eq ""} {
    return 0
  }
  set steps 0
  while {$steps < 3 && [eco_net_over_slew $net_name]} {
    set master [get_property $driver ref_name]
    if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
      break
    }
    set area [get_property [lindex [get_lib_cells */$master] 0] area]
    set next ""
    set next_area 1e9
    foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} {
        continue
      }
      set cell_area [get_property $cell area]
      if {$cell_area > $area && $cell_area < $next_area} {
        set next $name
        set next_area $cell_area
      }
    }
    if {$next eq ""} {
      break
    }
    vt_swap $driver $next slew
    incr steps
  }
  puts "eco: $net_name driver [get_full_name $driver] [get_property $driver ref_name], $steps steps up"
  return $steps
}

# Nets of slew_few_loads loads or fewer whose routed slew at a load at SS passes share of the
# limit, read on the extraction before the stage changes anything: a dict of net name to its
# over-limit load pins. On such a net the wire sets the slew, and a buffer beside the driver
# takes it over. A net with more loads spreads them over a larger area, where one buffer would
# drive the whole spread, so the load groups and larger drivers below repair those where they
# pass the limit. Nets of the clock network and nets without one driving pin are left.
proc eco_routed_slow_nets {share} {
  set slow {}
  set threshold [expr {$share * $::slew_limit_ps}]
  foreach net [get_nets *] {
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set loads [get_pins -quiet -of_objects $net -filter "direction == input"]
    if {[llength $loads] > $::slew_few_loads} {
      continue
    }
    set over {}
    foreach load $loads {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $threshold} {
        lappend over [get_full_name $load]
      }
    }
    if {[llength $over] == 0} {
      continue
    }
    set clock 0
    if {[catch {set clock [sta::is_clock $driver]}]} {
      set clock 1
    }
    if {$clock} {
      puts "eco: [get_full_name $net] is on the clock network, left"
      continue
    }
    dict set slow [get_full_name $net] $over
  }
  return $slow
}

# A buffer beside the driver of a net takes over the loads that stand farther than
# slew_near_um from it (every load where none does), so that the buffer drives the long wire.
# The driver can be a bank's output pin, which neither sizing nor threshold swaps can change.
proc eco_buffer_beside_driver {net_name index_name} {
  upvar $index_name index
  set net [eco_net $net_name]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    error "eco: net $net_name has [llength $driver] driving pins"
  }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  lassign [eco_iterm_point [sta::sta_to_db_pin $driver]] dx dy
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set far {}
  foreach load $loads {
    lassign [eco_iterm_point [sta::sta_to_db_pin $load]] lx ly
    if {abs($lx - $dx) + abs($ly - $dy) > $::slew_near_um} {
      lappend far $load
    }
  }
  if {[llength $far] == 0} {
    set far $loads
  }
  set before [eco_net_max_slew $net]
  insert_buffer -buffer_cell $::slew_buffer -net $net -load_pins $far -location [list $dx $dy] \
    -buffer_name eco_beside$index
  puts [format "eco: net %s, driver %s (%s), %d of %d loads on eco_beside%d, routed slew %.1f ps" \
    $net_name [get_full_name $driver] [get_property [get_cells -of_objects $driver] ref_name] \
    [llength $far] [llength $loads] $index $before]
  incr index
  return 1
}

# Hold area: hold buffers (BUFx2) become the hold cell where the setup slack through them stays
# over swap_setup_margin and their loads' slew stays under 250 ps (the limit is 320 ps), in order of setup slack, the
# largest first, until the share of hold area is under the target.
proc eco_hold_cells {target margin} {
  global hold_cell
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^hold[0-9]+$} [$inst getName]] && [[$inst getMaster] getName] eq "BUFx2_ASAP7_75t_R"} {
      set cell [get_cells [$inst getName]]
      set slack [get_property [get_pins [$inst getName]/Y] slack_max]
      if {$slack ne "" && $slack ne "INF" && $slack > $margin} {
        lappend candidates [list [$inst getName] $slack]
      }
    }
  }
  set candidates [lsort -real -decreasing -index 1 $candidates]
  puts [format "eco: hold share %.2f%%, %d hold buffers with more than %.0f ps of setup slack" \
    [eco_hold_share] [llength $candidates] $margin]
  set swapped 0
  set refused 0
  set share [eco_hold_share]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  foreach candidate $candidates {
    if {$share < $target} {
      break
    }
    set name [lindex $candidate 0]
    set cell [get_cells $name]
    set old [vt_swap $cell $hold_cell area]
    set slack [get_property [get_pins $name/Y] slack_max]
    set slew [eco_net_max_slew [get_nets -of_objects [get_pins $name/Y]]]
    if {$slack < $margin || $slew > 250.0} {
      vt_swap $cell $old undo
      incr refused
      continue
    }
    incr swapped
    # 0.0146 um2 less hold area and cell area per swap
    if {$swapped % 50 == 0} {
      set share [eco_hold_share]
    }
  }
  set share [eco_hold_share]
  puts [format "eco: %d hold buffers became %s, %d refused; hold share %.2f%%" $swapped $hold_cell $refused $share]
}

# Bank inputs short of their setup margin (flow/mesquite_sgf/bank_inputs.tcl) whose transition
# is over bank_input_slew_ps: a buffer or inverter that drives the net goes up in size, up to
# three steps, while the pin's transition stays over it and its setup slack gains; another
# driver gets a buffer beside it that drives the net's loads. A change that takes hold at any
# load of the net under the margin, or the pin's setup slack down, goes back.
proc eco_bank_input_drive {hold_margin index_name} {
  upvar $index_name index
  set pins [bank_input_pins]
  set upsized 0
  set buffered 0
  set left 0
  foreach entry [bank_inputs_short $pins] {
    lassign $entry pin slack margin slew
    if {$slew <= $::bank_input_slew_ps} {
      continue
    }
    set name [get_full_name $pin]
    set net [get_nets -of_objects $pin]
    set driver ""
    foreach other [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set driver [get_cells -of_objects $other]
    }
    if {$driver eq ""} {
      continue
    }
    set steps 0
    set master [get_property $driver ref_name]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      while {$steps < 3 && [get_property $pin slew_max] > $::bank_input_slew_ps} {
        set master [get_property $driver ref_name]
        set next [eco_next_size $master]
        if {$next eq ""} {
          break
        }
        set before [get_property $pin slack_max]
        vt_swap $driver $next bank_in
        if {[get_property $pin slack_max] <= $before || [eco_net_hold $net] < $hold_margin} {
          vt_swap $driver $master undo
          break
        }
        incr steps
      }
      incr upsized $steps
    } else {
      set before [get_property $pin slack_max]
      set loads [get_pins -of_objects $net -filter "direction == input"]
      set iterm [sta::sta_to_db_pin [lindex [get_pins -of_objects $net -filter "direction == output"] 0]]
      insert_buffer -buffer_cell $::bank_input_buffer -net [get_full_name $net] -load_pins $loads \
        -location [eco_iterm_point $iterm] -buffer_name eco_bank_in$index
      incr index
      if {[get_property $pin slack_max] <= $before} {
        puts [format "eco: %s, a buffer beside %s gained no setup, kept for the transition" $name [get_full_name $driver]]
      }
      incr buffered
    }
    set after [get_property $pin slack_max]
    puts [format "eco: bank input %s setup %.1f -> %.1f ps (margin %.1f), transition %.1f -> %.1f ps, driver %s %s" \
      $name $slack $after $margin $slew [get_property $pin slew_max] [get_full_name $driver] [get_property $driver ref_name]]
    if {$after < [bank_input_margin [get_property $pin slew_max]]} {
      incr left
    }
  }
  puts "eco: bank inputs, $upsized driver steps, $buffered buffers; $left inputs still under their margin"
}

# the next larger cell of a master's kind and threshold, or ""
proc eco_next_size {master} {
  if {![regexp {^(.+?)x[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> kind vt]} {
    return ""
  }
  set area [get_property [lindex [get_lib_cells */$master] 0] area]
  set next ""
  set next_area 1e9
  foreach cell [get_lib_cells */${kind}x*_ASAP7_75t_$vt] {
    set name [get_name $cell]
    if {![regexp "^${kind}x\[0-9\]+f?_ASAP7_75t_$vt\$" $name]} {
      continue
    }
    set cell_area [get_property $cell area]
    if {$cell_area > $area && $cell_area < $next_area} {
      set next $name
      set next_area $cell_area
    }
  }
  return $next
}

# the least hold slack at the loads of a net
proc eco_net_hold {net} {
  set least 1e9
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack ne "INF" && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

# The next larger cell for setup sizing, or "": registers, clock cells, banks and macros stay;
# a hold cell HB1xp67 that a stage before this one placed may become the faster BUFx2 of its
# threshold (the caller keeps hold over the margin), and this stage's test-mode hold cells stay.
proc eco_size_up {name master} {
  if {[regexp {^(ICG|DFF|SDF|DLL|DHL|sgf_bank|fakeregfile)} $master]} {
    return ""
  }
  if {[string match hold* $name]} {
    if {[dict exists $::eco_earlier_holds $name] && [regexp {^HB1xp67_ASAP7_75t_(R|L|SL)$} $master -> vt]} {
      return BUFx2_ASAP7_75t_$vt
    }
    return ""
  }
  return [eco_next_size $master]
}

# Func setup at ss: on each endpoint under the margin, a cell of its worst path goes one size up
# where that gains the endpoint's slack and keeps hold at the cell's loads over the margin (a
# hold cell HB1xp67 of an earlier stage becomes BUFx2, whose drive suits a routed wire better);
# registers, clock cells and this stage's hold cells stay. The threshold swaps leave such endpoints where
# every cell of the path is already of the fastest threshold.
proc eco_setup_resize {setup_margin hold_margin max_rounds} {
  set resized 0
  set corner [lindex $::backend_corners 0]
  set given_up {}
  for {set round 0} {$round < $max_rounds} {incr round} {
    set ends [find_timing_paths -path_delay max -corner $corner -group_path_count 200 \
      -endpoint_path_count 1 -slack_max $setup_margin -sort_by_slack]
    set path_end ""
    foreach candidate $ends {
      if {![dict exists $given_up [get_full_name [$candidate pin]]]} {
        set path_end $candidate
        break
      }
    }
    if {$path_end eq ""} {
      break
    }
    set endpoint [$path_end pin]
    set endpoint_name [get_full_name $endpoint]
    set best_gain 0.0
    set best ""
    set start [sta::time_sta_ui [$path_end slack]]
    dict for {name cell} [vt_path_cells $path_end] {
      set master [get_property $cell ref_name]
      set next [eco_size_up $name $master]
      if {$next eq ""} {
        continue
      }
      vt_swap $cell $next try
      set gain [expr {[eco_pin_slack $endpoint max $corner] - $start}]
      set hold [vt_cell_slack $cell slack_min]
      vt_swap $cell $master undo
      if {$gain > $best_gain && $hold >= $hold_margin} {
        set best_gain $gain
        set best [list $cell $next]
      }
    }
    if {$best eq ""} {
      puts [format "eco: %s at %.1f ps of setup, no cell of its path gains by a size" $endpoint_name $start]
      dict set given_up $endpoint_name 1
      continue
    }
    lassign $best cell next
    vt_swap $cell $next setup
    incr resized
    puts [format "eco: %s %.1f -> %.1f ps, %s to %s" $endpoint_name $start \
      [eco_pin_slack $endpoint max $corner] [get_full_name $cell] $next]
  }
  puts "eco: setup sizing, $resized cells one size up, [dict size $given_up] endpoints left"
}

# The banks' inputs under their setup margin (flow/mesquite_sgf/bank_inputs.tcl), which follows
# the transition at the pin: on the input with the least slack over its margin, a cell of its
# worst path goes one size up where that gains the most of that surplus (the larger driver of
# the pin's net also brings the transition, and so the margin, down) and keeps hold at the
# cell's loads over the margin (eco_size_up names the cells that may change). An input whose
# path has no such cell is given up.
proc eco_bank_input_surplus {pin} {
  set slack [get_property $pin slack_max]
  set slew [get_property $pin slew_max]
  if {$slack eq "" || $slack eq "INF" || $slew eq ""} {
    return 1e9
  }
  return [expr {$slack - [bank_input_margin $slew]}]
}
proc eco_bank_input_resize {hold_margin max_rounds} {
  set pins [bank_input_pins]
  set corner [lindex $::backend_corners 0]
  set given_up {}
  set resized 0
  for {set round 0} {$round < $max_rounds} {incr round} {
    set worst ""
    foreach entry [bank_inputs_short $pins] {
      if {![dict exists $given_up [get_full_name [lindex $entry 0]]]} {
        set worst $entry
        break
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst pin slack margin slew
    set name [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay max -corner $corner -group_path_count 1 \
      -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      dict set given_up $name 1
      continue
    }
    # the path's cells first: a timer query that brings timing up to date frees the path
    set cells [vt_path_cells [lindex $ends 0]]
    set start [eco_bank_input_surplus $pin]
    set best_gain 0.0
    set best ""
    dict for {cell_name cell} $cells {
      set master [get_property $cell ref_name]
      set next [eco_size_up $cell_name $master]
      if {$next eq ""} {
        continue
      }
      vt_swap $cell $next try
      set gain [expr {[eco_bank_input_surplus $pin] - $start}]
      set hold [vt_cell_slack $cell slack_min]
      vt_swap $cell $master undo
      if {$gain > $best_gain && $hold >= $hold_margin} {
        set best_gain $gain
        set best [list $cell $next]
      }
    }
    if {$best eq ""} {
      puts [format "eco: bank input %s left %.1f ps under its margin (transition %.1f ps), no size gains" \
        $name [expr {$margin - $slack}] $slew]
      dict set given_up $name 1
      continue
    }
    lassign $best cell next
    vt_swap $cell $next bank_in
    incr resized
  }
  set left [bank_inputs_short $pins]
  puts "eco: bank-input sizing, $resized cells one size up, [llength $left] inputs under their margin"
  foreach entry [lrange $left 0 9] {
    lassign $entry pin slack margin slew
    puts [format "eco:   %s setup %.1f ps, margin %.1f ps, transition %.1f ps" [get_full_name $pin] $slack $margin $slew]
  }
}

proc eco_report {step} {
  foreach corner $::backend_corners {
    puts [format "eco: after %s, %s setup %.1f hold %.1f" $step $corner \
      [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
  }
}

# --- the stage ---
load_backend_stage $from
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
# the port budgets' reference registers are picked again on the extraction, as in vt_stage
read_constraints
set ::vt_swap_count 0
set ::vt_log [open $reports/${stage}_changes.rpt w]
puts $::vt_log "# cell changes of stage $stage on $from (reason, instance, from -> to)"
eco_report start
remove_stage_fillers
set masters [cell_masters]
set places [cell_places]
route_settings
global_route -start_incremental
# nets that the stage changes are estimated on placement, the others keep their extraction
estimate_parasitics -placement
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
eco_report extraction
# the single nets near the slew limit, read on the routed wires before any change
set routed_slow [eco_routed_slow_nets $slew_share]
puts "eco: [dict size $routed_slow] nets with a routed load over [expr {$slew_share * $slew_limit_ps}] ps at ss"

# the hold cells that the stages before this one placed, which setup sizing may speed up
set ::eco_earlier_holds {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set ::eco_earlier_holds [$inst getName] 1
  }
}
eco_test_mode_hold [list $reports/${stage}_capture_hold.txt $reports/${stage}_shift_hold.txt] $test_hold_margin
eco_report "test-mode hold"

set rows [eco_bank_rows]
set index 0
set repeaters 0
# moved repeaters count as changed cells for legalisation and the route; their nets, whose
# extraction no longer holds, are left out of the slew repair below
set moved [eco_rebuild_repeater_chains $rows]
foreach name $moved {
  dict unset masters $name
}
set slew_nets [eco_slew_nets]
puts "eco: [dict size $slew_nets] nets with pins over their slew limit"
set upsized 0
set split 0
# nets that the repairs below rebuild or whose driver they change
set rebuilt {}
proc eco_on_moved {net_name moved} {
  foreach pin [get_pins -of_objects [eco_net $net_name]] {
    if {[get_full_name [get_cells -of_objects $pin]] in $moved} {
      return 1
    }
  }
  return 0
}
dict for {net_name pins} $slew_nets {
  if {[eco_on_moved $net_name $moved]} {
    continue
  }
  dict set rebuilt $net_name 1
  set added [eco_strip_repeaters $net_name $rows index]
  if {$added > 0} {
    incr repeaters $added
    continue
  }
  set added [eco_split_loads $net_name index]
  if {$added > 0} {
    incr split $added
    continue
  }
  if {[dict exists $routed_slow $net_name] && \
    [llength [get_pins -of_objects [eco_net $net_name] -filter "direction == input"]] <= $slew_few_loads} {
    dict unset rebuilt $net_name
    continue
  }
  set steps [eco_upsize_driver $net_name]
  incr upsized $steps
  # a driver that no size can make stronger (a bank's output, a cell at its largest size)
  if {$steps == 0} {
    dict unset rebuilt $net_name
  }
}
# Single nets near the limit on the routed wires, which the repairs above did not rebuild: a
# buffer beside the driver. As the extraction is read only for the nets that the stage leaves,
# this reading is taken before any change.
set beside 0
dict for {net_name pins} $routed_slow {
  if {[dict exists $rebuilt $net_name] || [eco_on_moved $net_name $moved]} {
    continue
  }
  incr beside [eco_buffer_beside_driver $net_name index]
}
puts "eco: $repeaters strip repeaters, $split load-group buffers, $upsized driver steps, $beside buffers\
  beside drivers; [llength [vt_slew_violators]] slew pins left on the estimate"
eco_report slew

eco_bank_input_drive $test_hold_margin index
eco_report "bank inputs"

# the margin covers the route, which reads the changed nets slower than their estimate
eco_setup_resize 15.0 $test_hold_margin 150
eco_report "setup sizing"
eco_bank_input_resize $test_hold_margin 300
eco_report "bank-input sizing"

eco_hold_cells $hold_share_target $swap_setup_margin
eco_report "hold cells"

# Func hold after every repair above, whose buffers, larger drivers and hold-cell swaps make
# some paths faster (the changed nets are estimated on placement), with the hold cell
repair_hold_with_cell $test_hold_margin
eco_report "func hold"
close $::vt_log
report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical_estimate.rpt

if {[info exists ::env(FLOW_ECO_DRY)]} {
  puts "eco: dry run, no legalisation or routing"
  exit
}

# new cells keep a site from their neighbours, whose pin access the router then finds as before
set new_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![dict exists $masters [$inst getName]]} {
    lappend new_cells [$inst getName]
  }
}
puts "eco: [llength $new_cells] new cells"
set_placement_padding -instances [get_cells $new_cells] -left 1 -right 1
legalise_changed_cells $stage $masters 0.0
check_placement
route_settings
destroy_touched_wires $masters $places
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
write_db $out_dir/${stage}_grt.odb
# the detailed route of the changed nets follows in flow/mesquite_sgf/eco_route.tcl
