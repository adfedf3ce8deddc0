source [file join [file dirname [file normalize [info script]]] .. $::env(FLOW_LEVEL) setup.tcl]

set mode [expr {[info exists ::env(IR_MODE)] ? $::env(IR_MODE) : "shift"}]
set database $::env(FLOW_DB)
set ir_dir [expr {[info exists ::env(IR_OUT)] ? $::env(IR_OUT) : "build/ir"}]
set out $ir_dir/$level
file mkdir $out
set report [open $out/ir_$mode.rpt w]

proc note {text} {
  puts $::report $text
  puts $text
}

proc fail {text} {
  note "FAIL ir_$::mode $::level: $text"
  close $::report
  exit 1
}

# inputs
if {$mode ni {shift func}} {
  fail "mode $mode is neither shift nor func"
}
set limits_file $root/signoff/$level.limits.toml
set sdc $root/constraints/$level/$mode.sdc
foreach file [list $database $limits_file $sdc] {
  if {![file readable $file]} {
    fail "no $file"
  }
}
set limits [read [open $limits_file]]
if {![regexp -line {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $limits -> limit_pct]} {
  fail "$limits_file has no ir_drop_pct"
}

# feed points: the bumps at the top, the top's vias over each place of a bank
if {[info exists ::env(IR_SOURCES)]} {
  set feeds [list given $::env(IR_SOURCES)]
} elseif {$level eq "mesquite_sgf"} {
  set feeds [list bumps $ir_dir/sources/mesquite_sgf.points]
} else {
  set positions_file $ir_dir/sources/sgf_bank.positions
  if {![file readable $positions_file]} {
    fail "no $positions_file (make ir-sources)"
  }
  set feeds {}
  foreach copies [split [string trim [read [open $positions_file]]] \n] {
    lappend feeds [join $copies ,] $ir_dir/sources/sgf_bank.[lindex $copies 0].points
  }
}
foreach {place file} $feeds {
  if {![file readable $file]} {
    fail "no feed points $file (make ir-sources)"
  }
}

# the banks' own power, from the bank's run in the same mode
if {$level eq "mesquite_sgf"} {
  set bank_power_file $ir_dir/sgf_bank/power_$mode.txt
  if {![file readable $bank_power_file]} {
    fail "no $bank_power_file (run the bank first)"
  }
  set bank_power [read [open $bank_power_file]]
  if {![regexp -line {^total_w\s+(\S+)} $bank_power -> bank_watts] || ![regexp -line {^database\s+(\S+)} $bank_power -> bank_database]} {
    fail "$bank_power_file has no total_w or database"
  }
  if {[info exists ::env(IR_BANK_DB)] && ([file normalize $bank_database] ne [file normalize $::env(IR_BANK_DB)] \
      || [file mtime $bank_power_file] < [file mtime $::env(IR_BANK_DB)])} {
    fail "$bank_power_file is not from $::env(IR_BANK_DB) as it stands (run the bank first)"
  }
}

# the specification takes the limit as a share of 0.63 V, the slow corner's supply
set corner ss
set seq_lib [lindex [lsearch -all -inline [liberty_files $corner] *SEQ_RVT*] 0]
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} [read [open $seq_lib]] -> supply]} {
  fail "no nom_voltage in $seq_lib"
}
note "level $level, mode $mode, corner $corner at $supply V, database $database"
note "limit $limit_pct% of the supply from $limits_file"

read_libraries $corner
read_db $database
read_sdc $sdc
set_timing_model
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Repair buffers added after the floorplan have their supply pins on no net until the flow
# runs global_connect again, and the solver leaves their current out. They are joined here.
proc open_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}
set open_pins [open_supply_pins]
if {$open_pins > 0} {
  global_connect
  note "note: $open_pins supply pins were on no net in the database; global_connect joined [expr {$open_pins - [open_supply_pins]}] of them here"
  if {[open_supply_pins] > 0} {
    fail "[open_supply_pins] supply pins are on no net, so their current cannot be counted"
  }
}

foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    fail "no net $net"
  }
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# parasitics
set spef $root/build/signoff/$level/parasitics/SS.spef
if {[string match *6_final.odb $database] && [file readable $spef]} {
  read_spef $spef
  note "parasitics from $spef"
} else {
  estimate_parasitics -placement
  note "parasitics estimated from placement"
}

# activity
set flops [get_cells -quiet -filter "ref_name =~ SDF*"]
set clocks [all_clocks]
if {$mode eq "shift"} {
  # Random fill: each scan flop takes a new random bit every shift cycle, so its output
  # changes in half of the cycles. The rest follows by propagation.
  if {[llength $flops] == 0} {
    fail "no scan flops in $database"
  }
  if {[llength $clocks] == 0} {
    fail "$sdc defines no clock"
  }
  set shift_clock [lindex [lsort -real -index 1 [lmap clock $clocks {list $clock [get_property $clock period]}]] 0 0]
  set_power_activity -pins [get_pins -of_objects $flops -filter "direction == output"] -activity 0.5 -clock $shift_clock
  set data_inputs {}
  foreach port [all_inputs -no_clocks] {
    if {[get_full_name $port] ni {scan_en test_mode rst_n hresetn}} {
      lappend data_inputs $port
    }
  }
  set_power_activity -input_ports $data_inputs -activity 0.5 -clock $shift_clock
  note "activity: [llength $flops] scan flops and [llength $data_inputs] data inputs at 0.5 a cycle of [get_full_name $shift_clock], resets held"
} else {
  set workload $root/build/signoff/$level/activity/activity.tcl
  if {[file readable $workload]} {
    # the sign-off's activity file fills an array in its own namespace
    namespace eval ::so {}
    source $workload
    note "activity: the workload of the sign-off's power run, $workload"
  } else {
    set_power_activity -input -activity 0.2
    note "activity: ESTIMATE, 0.2 a cycle on every input and propagated, until the sign-off's power run exists"
  }
}

# power
report_power -digits 5 > $out/power_$mode.rpt
set cell_watts 0.0
set instance_watts [dict create]
foreach inst [sta::network_leaf_instances] {
  set watts [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  set cell_watts [expr {$cell_watts + $watts}]
  dict set instance_watts [[sta::sta_to_db_inst $inst] getName] $watts
}
set added_watts 0.0
if {$level eq "mesquite_sgf"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sgf_bank"} {
      # the solver adds this to whatever power the bank's timing view carries
      set view_watts [dict get $instance_watts [$inst getName]]
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$bank_watts - $view_watts}]
      set added_watts [expr {$added_watts + $bank_watts - $view_watts}]
    }
  }
  note [format "banks: %.3f mW each from %s" [expr {1e3 * $bank_watts}] $bank_power_file]
} elseif {$mode eq "func"} {
  # The sign-off adds the specification's figure for an accessed array to its Liberty power.
  # The solver adds a given power to the instance's own as well, so only the figure is given.
  if {![regexp -line {^\s*macro_mw\.fakeregfile_64x64\s*=\s*([0-9.]+)} $limits -> array_mw]} {
    fail "$limits_file has no macro_mw.fakeregfile_64x64"
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
      set_pdnsim_inst_power -inst [$inst getName] -power [expr {$array_mw / 1e3}]
      set added_watts [expr {$added_watts + $array_mw / 1e3}]
    }
  }
  note "arrays: $array_mw mW each added to their Liberty power"
}
set total_watts [expr {$cell_watts + $added_watts}]
note [format "power: %.3f mW (cells and Liberty views %.3f mW, added %.3f mW)" \
  [expr {1e3 * $total_watts}] [expr {1e3 * $cell_watts}] [expr {1e3 * $added_watts}]]
set power_file [open $out/power_$mode.txt w]
puts $power_file "total_w $total_watts"
puts $power_file "database $database"
close $power_file

# static drop of each net from each set of feed points
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

proc net_boxes {net layer} {
  set boxes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

proc write_sources {points_file net voltage vsrc_file} {
  set net_object [[ord::get_db_block] findNet $net]
  set boxes [dict create]
  set vsrc [open $vsrc_file w]
  set count 0
  foreach line [split [string trim [read [open $points_file]]] \n] {
    lassign $line name layer x y
    if {$name ne $net} {
      continue
    }
    if {![dict exists $boxes $layer]} {
      dict set boxes $layer [net_boxes $net_object $layer]
    }
    set px [expr {round($x * $::dbu)}]
    set py [expr {round($y * $::dbu)}]
    set size 0
    foreach box [dict get $boxes $layer] {
      lassign $box x0 y0 x1 y1
      if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1} {
        set size [expr {min($x1 - $x0, $y1 - $y0)}]
        break
      }
    }
    if {$size == 0} {
      close $vsrc
      fail "feed point $layer ($x, $y) lies on no wire of $net"
    }
    puts $vsrc [format "%.4f,%.4f,%.4f,%s" $x $y [expr {double($size) / $::dbu}] $voltage]
    incr count
  }
  close $vsrc
  if {$count == 0} {
    fail "$points_file has no feed point on $net"
  }
  return $count
}

# worst row of the voltage file, and the worst among the given instances
proc worst_drop {voltage_file net voltage {instances {}}} {
  set worst {0.0 none 0 0}
  set worst_of_instances {0.0 none 0 0}
  set stream [open $voltage_file]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    set drop [expr {$net eq "VSS" ? $volts : $voltage - $volts}]
    if {$drop > [lindex $worst 0]} {
      set worst [list $drop $inst $x $y]
    }
    if {$inst in $instances && $drop > [lindex $worst_of_instances 0]} {
      set worst_of_instances [list $drop $inst $x $y]
    }
  }
  close $stream
  return [list $worst $worst_of_instances]
}

set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sgf_bank"} {
    lappend banks [$inst getName]
  }
}
set results [dict create]
foreach net {VDD VSS} {
  set voltage [expr {$net eq "VDD" ? $supply : 0}]
  dict set results $net {-1}
  foreach {place points_file} $feeds {
    set vsrc_file $out/${mode}_${net}_[string map {, _} $place].vsrc
    set voltage_file $out/${mode}_${net}_[string map {, _} $place].csv
    set count [write_sources $points_file $net $voltage $vsrc_file]
    if {[catch {analyze_power_grid -net $net -vsrc $vsrc_file -voltage_file $voltage_file} message]} {
      fail "analyze_power_grid $net: $message"
    }
    if {![file readable $voltage_file]} {
      fail "analyze_power_grid wrote no voltages for $net"
    }
    lassign [worst_drop $voltage_file $net $supply $banks] worst at_banks
    lassign $worst drop inst x y
    set pct [expr {100.0 * $drop / $supply}]
    set line [format "%s %s fed at %d points (%s): worst %.2f mV, %.3f%%, at %s (%s, %s)" \
      $mode $net $count $place [expr {1e3 * $drop}] $pct $inst $x $y]
    if {[llength $banks] > 0} {
      append line [format ", at the bank pins %.2f mV, %.3f%%" [expr {1e3 * [lindex $at_banks 0]}] \
        [expr {100.0 * [lindex $at_banks 0] / $supply}]]
    }
    note $line
    if {$pct > [lindex [dict get $results $net] 0]} {
      dict set results $net [list $pct $place $vsrc_file]
    }
  }
}

# the bank's proposal for the sign-off is the place that drops most
if {$level eq "sgf_bank" && ![info exists ::env(IR_SOURCES)] && $mode eq "shift"} {
  set worst_place [lindex [lsort -real -decreasing -index 0 [dict values $results]] 0 1]
  set toml [open $ir_dir/sgf_bank.sources.toml w]
  puts $toml "# generated by flow/checks/ir_shift.tcl from the feed points of flow/checks/ir_sources.tcl: the top's v6"
  puts $toml "# arrays over [string map {, {, }} $worst_place], whose drop in shift is the largest of the bank's places"
  puts $toml "\[power\]"
  foreach net {VDD VSS} {
    set entries {}
    foreach line [split [string trim [read [open [dict get $feeds $worst_place]]]] \n] {
      lassign $line name layer x y
      if {$name eq $net} {
        lappend entries [format {["%s", %s, %s]} $layer $x $y]
      }
    }
    puts $toml "sources.$net = \[\n  [join $entries ",\n  "],\n\]"
  }
  close $toml
}

# maps, drawn from the place that drops most
if {[info exists ::env(IR_MAPS)] && $::env(IR_MAPS)} {
  if {![ord::openroad_gui_compiled]} {
    fail "this OpenROAD has no gui, so no map can be drawn"
  }
  set map_layer [expr {$level eq "sgf_bank" ? "M1" : "M7"}]
  set grid [expr {$level eq "sgf_bank" ? 2 : 11}]
  set draw [open $out/draw_maps.tcl w]
  foreach net {VDD VSS} {
    lassign [dict get $results $net] pct place vsrc_file
    analyze_power_grid -net $net -vsrc $vsrc_file
    puts $draw [list gui::set_display_controls * visible false]
    puts $draw [list gui::set_display_controls "Instances/Macro" visible true]
    puts $draw [list gui::set_display_controls "Misc/Scale bar" visible true]
    puts $draw [list gui::set_display_controls "Heat Maps/IR Drop" visible true]
    puts $draw [list gui::set_heatmap IRDrop Net $net]
    puts $draw [list gui::set_heatmap IRDrop Layer $map_layer]
    puts $draw [list gui::set_heatmap IRDrop GridX $grid]
    puts $draw [list gui::set_heatmap IRDrop GridY $grid]
    puts $draw [list gui::set_heatmap IRDrop ShowLegend 1]
    puts $draw [list gui::set_heatmap IRDrop rebuild]
    puts $draw "gui::fit"
    puts $draw [list save_image -width 900 $out/ir_${mode}_$net.png]
  }
  close $draw
  gui::show "source $out/draw_maps.tcl" false
  foreach net {VDD VSS} {
    if {![file exists $out/ir_${mode}_$net.png]} {
      fail "no map $out/ir_${mode}_$net.png"
    }
    note "map $out/ir_${mode}_$net.png ($map_layer)"
  }
}

# verdict
set failed {}
foreach net {VDD VSS} {
  lassign [dict get $results $net] pct place
  if {$pct > $limit_pct} {
    lappend failed [format "%s %.3f%% (%s)" $net $pct $place]
  }
}
if {[llength $failed]} {
  fail "drop over $limit_pct%: [join $failed {, }]"
}
note [format "pass ir_%s %s: VDD %.3f%%, VSS %.3f%%, limit %s%%" $mode $level \
  [lindex [dict get $results VDD] 0] [lindex [dict get $results VSS] 0] $limit_pct]
close $report
