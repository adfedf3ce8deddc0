source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

set clock_min_layer M4
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_muxes {u_test_ctrl.u_clk_mux0 u_test_ctrl.u_clk_mux1 u_test_ctrl.u_clk_mux2 u_test_ctrl.u_clk_mux3
  u_test_ctrl.u_hclk_mux}
set mux_output_gate gate_8
set mux_output_master AO21x2_ASAP7_75t_L
set hold_margin 15
set delay_buffer BUFx4_ASAP7_75t_L
set clock_wire_length 100
set clock_max_slew 60
# clock-pin slew at ss above which a leaf is parted (the limit is 60 ps at TT)
set clock_leaf_slew 55
# registers on port paths clocked later than this after the registers' mean get a buffer of their own
set port_register_limit 40
set port_register_buffer BUFx8_ASAP7_75t_L

# insertion delay of a hardened block's registers behind its clock pin, from its view
proc view_insertion {view} {
  set handle [open $view]
  set text [read $handle]
  close $handle
  set values {}
  foreach {match value} [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.eE+-]+)"\)} $text] {
    lappend values $value
  }
  if {[llength $values] != 2} {
    error "clock: $view has [llength $values] rising clock tree arcs, not a min and a max"
  }
  return [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
}

# mean arrival at ss at the block clock pins under a buffer, through its repeaters
proc block_pin_arrival {buffer clock} {
  set block [ord::get_db_block]
  set nets [list [output_net $buffer]]
  foreach name [clock_net_buffers $nets] {
    lappend nets [output_net [$block findInst $name]]
  }
  set sum 0.0
  set count 0
  foreach net $nets {
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        set sum [expr {$sum + [pin_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $clock ss] * 1e12}]
        incr count
      }
    }
  }
  if {!$count} {
    error "clock: [$buffer getName] drives no block"
  }
  return [expr {$sum / $count}]
}

# one delay stage ahead of every load of the driver's net but those in skip
proc add_delay_stage {driver skip delay_master name} {
  set loads {}
  foreach iterm [[output_net $driver] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] getName] ni $skip} {
      lappend loads [get_pins -of_objects [get_cells [[$iterm getInst] getName]] \
        -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    }
  }
  insert_buffer -buffer_cell $delay_master -load_pins $loads -buffer_name $name
  estimate_parasitics -placement
}

proc align_group_clocks {core_root block_buffers clock view delay_master} {
  set inside [view_insertion $view]
  set core [expr {[register_mean_latency $clock ss] * 1e12}]
  set target [expr {$core - $inside}]
  foreach buffer $block_buffers {
    set target [expr {max($target, [block_pin_arrival $buffer $clock])}]
  }
  puts [format "clock: registers %.1f ps, banks' own insertion %.1f ps, bank pin target %.1f ps" $core $inside $target]

  set skip [lmap buffer $block_buffers {$buffer getName}]
  set stage 0
  set step 0.0
  while {$core + $step / 2 < $target + $inside} {
    add_delay_stage $core_root $skip $delay_master core_clock_delay_$stage
    set later [expr {[register_mean_latency $clock ss] * 1e12}]
    set step [expr {$later - $core}]
    set core $later
    if {[incr stage] > 40} {
      error "clock: the top's registers did not reach the banks in 40 stages"
    }
  }
  puts [format "clock: registers %.1f ps after %d stages" $core $stage]

  foreach buffer $block_buffers {
    set arrival [block_pin_arrival $buffer $clock]
    set stage 0
    set step 0.0
    while {$arrival + $step / 2 < $core - $inside} {
      insert_buffer -buffer_cell $delay_master -load_pins [get_pins -of_objects [get_cells [$buffer getName]] \
        -filter "lib_pin_name == A"] -buffer_name [$buffer getName]_delay_$stage
      estimate_parasitics -placement
      set later [block_pin_arrival $buffer $clock]
      set step [expr {$later - $arrival}]
      set arrival $later
      if {[incr stage] > 40} {
        error "clock: [$buffer getName] did not reach the target in 40 stages"
      }
    }
    puts [format "clock: %s at %.1f ps after %d stages" [$buffer getName] $arrival $stage]
  }
}

# Mean arrival at ss of the hclk registers in the test modes, where the multiplexer passes
# group 0's clock: the clock's arrival at the multiplexer's test input, plus the hclk tree's
# insertion from the multiplexer's hclk input, which the mission constraints time.
proc hclk_test_arrival {test_pin hclk_pin} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set sum 0.0
  set count 0
  dict for {pin corners} [dict get $latencies hclk] {
    set sum [expr {$sum + [dict get $corners ss]}]
    incr count
  }
  if {!$count} {
    error "clock: no hclk registers"
  }
  set tree [expr {($sum / $count - [pin_arrival $hclk_pin hclk ss]) * 1e12}]
  return [expr {[pin_arrival $test_pin clk ss] * 1e12 + $tree}]
}

# hclk registers within a delay stage of group 0's registers in the test modes: delay
# stages go ahead of the multiplexer's test input until their mean arrival reaches group 0's.
proc align_hclk {test_pin hclk_pin clock delay_master} {
  set core [expr {[register_mean_latency $clock ss] * 1e12}]
  set arrival [hclk_test_arrival $test_pin $hclk_pin]
  puts [format "clock: hclk registers in test %.1f ps, group 0 registers %.1f ps" $arrival $core]
  set stage 0
  set step 0.0
  while {$arrival + $step / 2 < $core} {
    insert_buffer -buffer_cell $delay_master -load_pins [get_pins $test_pin] -buffer_name hclk_test_delay_$stage
    estimate_parasitics -placement
    set later [hclk_test_arrival $test_pin $hclk_pin]
    set step [expr {$later - $arrival}]
    set arrival $later
    if {[incr stage] > 40} {
      error "clock: the hclk registers did not reach group 0 in 40 stages"
    }
  }
  puts [format "clock: hclk registers in test %.1f ps after %d stages" $arrival $stage]
}

# Repeaters on a clock wire from its driver to one load pin, along waypoints (um) between them:
# enough that no segment is longer than max_um. They are inserted from the load back, each
# driving the one before it.
proc repeat_clock_wire {load_pin waypoints max_um buffer_master name} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set cut [string last / $load_pin]
  set iterm [[$block findInst [string range $load_pin 0 [expr {$cut - 1}]]] \
    findITerm [string range $load_pin [expr {$cut + 1}] end]]
  set net [$iterm getNet]
  set start {}
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      set start [lrange [$other getAvgXY] 1 2]
    }
  }
  foreach bterm [$net getBTerms] {
    set start [lrange [$bterm getFirstPinLocation] 1 2]
  }
  if {![llength $start]} {
    error "clock: no driver on the net of $load_pin"
  }
  set points [list [lmap v $start {expr {double($v) / $dbu}}]]
  lappend points {*}$waypoints [lmap v [lrange [$iterm getAvgXY] 1 2] {expr {double($v) / $dbu}}]
  set lengths {}
  set total 0.0
  for {set i 1} {$i < [llength $points]} {incr i} {
    lassign [lindex $points [expr {$i - 1}]] x0 y0
    lassign [lindex $points $i] x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [expr {int(ceil($total / $max_um)) - 1}]
  puts [format "clock: %s wire %.1f um, %d repeaters" $load_pin $total [expr {max($count, 0)}]]
  set load [get_pins $load_pin]
  for {set k $count} {$k >= 1} {incr k -1} {
    # the point k/(count+1) of the way, along the segments (x first in each)
    set reach [expr {$total * $k / ($count + 1)}]
    foreach length $lengths a [lrange $points 0 end-1] b [lrange $points 1 end] {
      if {$reach <= $length} {
        lassign $a x0 y0
        lassign $b x1 y1
        set dx [expr {abs($x1 - $x0)}]
        if {$reach <= $dx} {
          set at [list [expr {$x0 + ($x1 > $x0 ? $reach : -$reach)}] $y0]
        } else {
          set rest [expr {$reach - $dx}]
          set at [list $x1 [expr {$y0 + ($y1 > $y0 ? $rest : -$rest)}]]
        }
        break
      }
      set reach [expr {$reach - $length}]
    }
    insert_buffer -buffer_cell $buffer_master -load_pins $load -buffer_name ${name}_$k -location $at
    estimate_parasitics -placement
    set driver ""
    foreach other [[[sta::sta_to_db_pin $load] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [[$other getInst] getName]
      }
    }
    set load [get_pins $driver/A]
  }
  return [expr {max($count, 0)}]
}

# Registers on the lane, commit and squash port paths, by database name, each with its name in
# the timer (which leaves out the escapes of the database's bus brackets).
proc port_registers {} {
  set ports [get_ports {lane_* commit_* squash_*}]
  set cells {}
  foreach path [find_timing_paths -from $ports -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to $ports -group_path_count 100000 -endpoint_path_count 1] {
    set pin [get_property $path startpoint]
    if {![get_property $pin is_port]} {
      lappend cells [get_cells -of_objects $pin]
    }
  }
  set registers {}
  foreach cell $cells {
    dict set registers [[sta::sta_to_db_inst $cell] getName] [get_full_name $cell]
  }
  return $registers
}

proc mean_pin_arrival {pins clock} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [pin_arrival $pin $clock ss] * 1e12}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of the mean, and
# a register at the far end of a leaf behind a wire repeater of the tree can lie beyond it.
# Registers on port paths that arrive more than limit_ps after the mean leave their leaf, a leaf's at a time,
# for a buffer of their own beside them, fed from the leaf buffer's input net or one further up
# (buffers only, so the same clock and the same gate): whichever brings their mean arrival
# nearest the registers' mean, or none if none does better.
proc pull_late_port_registers {clock limit_ps buffer_master} {
  set block [ord::get_db_block]
  estimate_parasitics -placement
  set mean [expr {[register_mean_latency $clock ss] * 1e12}]
  set late {}
  set timer_names [port_registers]
  dict for {name timer_name} $timer_names {
    set iterm [[$block findInst $name] findITerm CLK]
    if {$iterm eq "NULL" || [catch {set arrival [expr {[pin_arrival $timer_name/CLK $clock ss] * 1e12}]}]} {
      continue
    }
    if {$arrival > $mean + $limit_ps} {
      dict lappend late [[$iterm getNet] getName] $name
    }
  }
  puts [format "clock: port registers %.1f ps after the mean %.1f ps: %d on %d leaves" $limit_ps $mean \
    [llength [concat {*}[dict values $late]]] [dict size $late]]
  set index 0
  dict for {net_name names} $late {
    set net [$block findNet $net_name]
    set pins [lmap name $names {expr {"[dict get $timer_names $name]/CLK"}}]
    set before [mean_pin_arrival $pins $clock]
    # taps: input nets of the buffers above the leaf, up to a gate or the clock port
    set taps {}
    set node $net
    while {[llength $taps] < 3} {
      set driver NULL
      foreach iterm [$node getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
        }
      }
      if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
        break
      }
      set node [[$driver findITerm A] getNet]
      lappend taps $node
    }
    if {![llength $taps]} {
      continue
    }
    set copy [odb::dbInst_create $block [[ord::get_db] findMaster $buffer_master] port_clock_pull_$index]
    set copy_net [odb::dbNet_create $block port_clock_pull_${index}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm Y] connect $copy_net
    set sum_x 0
    set sum_y 0
    foreach name $names {
      set iterm [[$block findInst $name] findITerm CLK]
      $iterm disconnect
      $iterm connect $copy_net
      lassign [[$block findInst $name] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $names]}] [expr {$sum_y / [llength $names]}]
    $copy setPlacementStatus PLACED
    set best_tap ""
    set best_error [expr {abs($before - $mean)}]
    foreach tap $taps {
      [$copy findITerm A] connect $tap
      estimate_parasitics -placement
      set after [mean_pin_arrival $pins $clock]
      if {abs($after - $mean) < $best_error} {
        set best_error [expr {abs($after - $mean)}]
        set best_tap $tap
        set best_after $after
      }
      [$copy findITerm A] disconnect
    }
    if {$best_tap eq ""} {
      foreach name $names {
        set iterm [[$block findInst $name] findITerm CLK]
        $iterm disconnect
        $iterm connect $net
      }
      odb::dbInst_destroy $copy
      odb::dbNet_destroy $copy_net
      puts [format "clock: %d port registers on %s left at %+.1f ps" [llength $names] $net_name [expr {$before - $mean}]]
    } else {
      [$copy findITerm A] connect $best_tap
      puts [format "clock: %d port registers on %s from %+.1f to %+.1f ps, fed from %s" [llength $names] \
        $net_name [expr {$before - $mean}] [expr {$best_after - $mean}] [$best_tap getName]]
      incr index
    }
  }
  estimate_parasitics -placement
  return $index
}

proc get_buffer_masters {} {
  set names {}
  foreach cell [get_lib_cells */BUF*] {
    lappend names [get_name $cell]
  }
  return $names
}

load_backend_stage 3_place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Placement repair buffered the long clock nets as if they were data. Those buffers go, so
# that the tree builder sees the real sinks.
set mux_nets {}
foreach mux $clock_muxes {
  set gate [$block findInst $mux.$mux_output_gate]
  if {$gate eq "NULL"} {
    error "clock: no output gate in $mux"
  }
  lappend mux_nets [[$gate findITerm Y] getNet]
}
set start_nets $mux_nets
foreach port {clk hclk} {
  lappend start_nets [[$block findBTerm $port] getNet]
}
set found [clock_net_buffers $start_nets]
puts "clock: [llength $found] placement buffers on clock nets"
if {[llength $found]} {
  remove_buffers {*}$found
}

# The hclk multiplexer's test input comes off group 0's net while the trees are built: as a
# sink of group 0's tree the tree builder would give it a string of delay buffers, and in shift
# the hclk registers would be clocked far after group 0's (group spacing check). It goes back on
# group 0's register tree root once the groups are aligned.
set hclk_test_pins {}
foreach iterm [[lindex $mux_nets 0] getITerms] {
  if {[$iterm isInputSignal] && [string match u_test_ctrl.u_hclk_mux.* [[$iterm getInst] getName]]} {
    lappend hclk_test_pins $iterm
  }
}
if {[llength $hclk_test_pins] != 1} {
  error "clock: [llength $hclk_test_pins] hclk multiplexer pins on group 0's net, not one"
}
set hclk_test_pin [lindex $hclk_test_pins 0]
set hclk_test_pin_name [[$hclk_test_pin getInst] getName]/[[$hclk_test_pin getMTerm] getName]
$hclk_test_pin disconnect

# The banks' clock pins come off the group nets while the trees are built, as the register
# files do in the bank, so that the tree builder balances the top's own registers alone.
set mux_of_net {}
foreach mux $clock_muxes net $mux_nets {
  dict set mux_of_net [$net getName] $mux
}
set detached [detach_macro_clocks sgf_bank clk]
# the lockup latches at the banks' scan inputs (scan_stitch.tcl) go with their banks' clock pins
set lockups {}
foreach inst [$block getInsts] {
  if {[regexp {^scan_lockup_(u_bank[0-9]+)_[0-9]+$} [$inst getName] -> bank]} {
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] eq "NULL"} {
      error "clock: [$inst getName] has no clock"
    }
    $iterm disconnect
    lappend lockups [list $bank $iterm]
  }
}
puts "clock: [llength $lockups] lockup latches detached with the banks"

# One tree after each multiplexer. Level balancing keeps the lane ports' gated subtrees
# level with the free branches, which would otherwise spread the top's register arrivals widely.
# The tree builder takes the Liberty's 320 ps as its slew limit; the clock-pin limit is 60 ps at
# TT, so the tree is held to that figure at SS, which leaves TT below it.
configure_cts_characterization -max_slew $clock_max_slew
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable -balance_levels \
  -repair_clock_nets
set_propagated_clock [all_clocks]


# the multiplexer gates drive their trees through a strong buffer beside them
foreach mux $clock_muxes {
  set gate [$block findInst $mux.$mux_output_gate]
  $gate swapMaster [[ord::get_db] findMaster $mux_output_master]
  lassign [$gate getLocation] x y
  insert_buffer -buffer_cell $clock_root_buffer -net [[[$gate findITerm Y] getNet] getName] -buffer_name ${mux}_root
  # insert_buffer puts the buffer among the loads; it belongs beside the multiplexer
  set buffer [mux_root $block $mux $mux_output_gate]
  $buffer setLocation $x $y
  if {[$gate getGroup] ne "NULL"} {
    [$gate getGroup] addInst $buffer
  }
}

# The tree builder also strings delay buffers ahead of the multiplexers of groups 1 to 3,
# whose nets have no sinks while the banks are detached. They go.
set delays [lsearch -all -inline [clock_net_buffers [list [[$block findBTerm clk] getNet]]] delaybuf*]
puts "clock: [llength $delays] delay buffers ahead of the multiplexers"
if {[llength $delays]} {
  remove_buffers {*}$delays
}

# each group's banks on a buffer at its root, with repeaters along the way
set group_pins {}
foreach entry $detached {
  lassign $entry name pin net
  dict lappend group_pins [dict get $mux_of_net $net] [list $name $pin]
}
set block_buffers {}
dict for {mux pins} $group_pins {
  lappend block_buffers [attach_block_clocks [mux_root $block $mux $mux_output_gate] $pins $clock_root_buffer]
}
repair_clock_nets -max_wire_length $clock_wire_length

# Each bank's clock pin gets a strong buffer of its own beside it, since one repeater that
# drives both banks of a group across the spine leaves their clock pins over the 60 ps limit.
# The two banks of a group get equal stages, so their balance stays; the alignment below reads
# the arrivals through them.
foreach entry $detached {
  lassign $entry name pin net
  lassign [[[$block findInst $name] findITerm $pin] getAvgXY] found x y
  if {!$found} {
    error "clock: no pin shape at $name/$pin"
  }
  insert_buffer -buffer_cell $clock_root_buffer -load_pins [get_pins $name/$pin] -buffer_name ${name}_clock \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $lockups {
  lassign $entry bank iterm
  $iterm connect [[[$block findInst $bank] findITerm clk] getNet]
}
join_fences 0.0
detailed_placement

# budgets follow the tree from here on
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Leaves of the lane ports' gated trees reach both the ports' entries and the spine's head and
# tail registers, up to 135 um apart, and their clock pins read over the limit. Each leaf whose
# registers read more than the limit at ss is parted at its widest gap, with a copy of its
# buffer for the far part. The copies' nets are estimated again before the next buffer
# insertion (EST-0104 otherwise).
split_slow_clock_leaves $clock_leaf_slew gap
estimate_parasitics -placement

# A copy stands at the centre of its far sinks and takes its input from the net that fed the
# leaf, so that net runs out to the copy and every sink behind it sees that net's slew. The
# input of each copy that stands farther than the clock wire length from its net's driver gets
# repeaters along the way, as the other long clock wires do. The copies' input slews are
# reported after it.
proc feed_split_leaves {max_um buffer_master} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set fed 0
  foreach inst [$block getInsts] {
    if {![string match *_split [$inst getName]]} {
      continue
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach other [[$input getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      error "clock: no driver on the input net of [$inst getName]"
    }
    lassign [$driver getAvgXY] found dx dy
    lassign [$input getAvgXY] found ix iy
    if {(abs($dx - $ix) + abs($dy - $iy)) / double($dbu) <= $max_um} {
      continue
    }
    incr fed [repeat_clock_wire "[$inst getName]/A" {} $max_um $buffer_master [$inst getName]_feed]
  }
  estimate_parasitics -placement
  foreach inst [$block getInsts] {
    if {[string match *_split [$inst getName]]} {
      set pin [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "direction == input"]
      puts [format "clock: %s input slew %.1f ps at ss" [$inst getName] [get_property $pin slew_max]]
    }
  }
  puts "clock: $fed repeaters ahead of parted leaves"
}
feed_split_leaves $clock_wire_length $clock_root_buffer

# Every bank's registers and the top's own registers are brought to one mean arrival at ss:
# the later of the top's registers and the latest bank, each less the banks' own insertion.
# Delay stages go ahead of the group 0 root for the top's registers, and ahead of each
# group's bank buffer for its banks.
align_group_clocks [mux_root $block u_test_ctrl.u_clk_mux0 $mux_output_gate] $block_buffers clk \
  [bank_view sgf_bank_ss.lib] $delay_buffer

# The hclk multiplexer's test input on the net that feeds group 0's registers: after the
# last delay stage ahead of them, or the group 0 root where there is none.
set tap [mux_root $block u_test_ctrl.u_clk_mux0 $mux_output_gate]
foreach inst [$block getInsts] {
  if {[string match core_clock_delay_0* [$inst getName]]} {
    set tap $inst
  }
}
$hclk_test_pin connect [output_net $tap]
puts "clock: hclk multiplexer test input $hclk_test_pin_name on [[output_net $tap] getName]"
# the multiplexer's hclk input, behind the port's input buffer
set hclk_pin {}
set nets [list [[$block findBTerm hclk] getNet]]
while {[llength $nets] && ![llength $hclk_pin]} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match u_test_ctrl.u_hclk_mux.* [$inst getName]]} {
        lappend hclk_pin [$inst getName]/[[$iterm getMTerm] getName]
      } elseif {[[$inst getMaster] getName] in [get_buffer_masters]} {
        lappend next [output_net $inst]
      }
    }
  }
  set nets $next
}
if {[llength $hclk_pin] != 1} {
  error "clock: [llength $hclk_pin] hclk multiplexer pins on the hclk port's net, not one"
}
# The hclk multiplexer stands beside the clk entry at the south edge, the hclk port and
# registers at the east end of the spine, so its hclk input and the hclk tree's root each sit at
# the end of one wire across the banks, and the clock nets are not repaired as data. Both wires get repeaters along the east strip, the
# spine and the column channel at the entry, no more than the clock wire length apart.
set dbu_um [expr {double($dbu)}]
set channel_x [expr {([[[$block findInst u_bank5] getBBox] xMax] + [[[$block findInst u_bank6] getBBox] xMin]) / 2.0 / $dbu_um}]
set spine_y [expr {([[[$block findInst u_bank5] getBBox] yMax] + [[[$block findInst u_bank1] getBBox] yMin]) / 2.0 / $dbu_um}]
set east_x [expr {([[[$block findInst u_bank7] getBBox] xMax] + [[$block getDieArea] xMax]) / 2.0 / $dbu_um}]
# parasitics of the edits above, before the next buffer insertion (EST-0104 without)
estimate_parasitics -placement
repeat_clock_wire [lindex $hclk_pin 0] [list [list $east_x $spine_y] [list $channel_x $spine_y]] \
  $clock_wire_length $clock_root_buffer hclk_mux_input
set hclk_root_loads {}
foreach iterm [[output_net [mux_root $block u_test_ctrl.u_hclk_mux $mux_output_gate]] getITerms] {
  if {[$iterm isInputSignal]} {
    lappend hclk_root_loads [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
}
foreach load $hclk_root_loads {
  repeat_clock_wire $load [list [list $channel_x $spine_y]] $clock_wire_length $clock_root_buffer hclk_tree_root
}

estimate_parasitics -placement
align_hclk $hclk_test_pin_name [lindex $hclk_pin 0] clk $delay_buffer
join_fences 0.0
detailed_placement

estimate_parasitics -placement
pull_late_port_registers clk $port_register_limit $port_register_buffer
join_fences 0.0
detailed_placement

# The port budgets' reference register is picked again on the finished tree, as sign-off picks
# it: the group alignment, the leaf splits and the port-register pulls above all move the
# registers' arrivals after the first pick.
read_constraints
estimate_parasitics -placement
report_clock_latency > $reports/4_cts_tree.rpt
repair_timing -setup -repair_tns 100
repair_hold_with_cell $hold_margin
join_fences 0.0
detailed_placement
check_placement

estimate_parasitics -placement
report_backend_stage 4_cts "placement estimate"
save_stage 4_cts
