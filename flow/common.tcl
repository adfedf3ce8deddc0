set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set flow_dir [file dirname [file normalize [info script]]]
set root [file dirname $flow_dir]
set level $::env(FLOW_LEVEL)
set out_dir $root/build/$level
if {[info exists ::env(FLOW_OUT)]} {
  set out_dir [file normalize $::env(FLOW_OUT)]
}
set reports $out_dir/reports
file mkdir $reports

set_thread_count $::env(FLOW_THREADS)
source $platform/liberty_suppressions.tcl

# cell views
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeregfile_64x64.lef]
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_cell TAPCELL_ASAP7_75t_L
set tie_low TIELOx1_ASAP7_75t_L/L
set tie_high TIEHIx1_ASAP7_75t_L/H

# corner names follow the kit's file names; the macro has only a typical view
proc liberty_files {corner} {
  global lib_dir
  set code [dict get {ss SS ff FF tt TT} $corner]
  set files {}
  foreach vt {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
      lappend files {*}[lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${code}_nldm_2?????.lib.gz]]
    }
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${code}_nldm_220123.lib
  }
  set files [lsearch -all -inline -not $files *_250407.lib.gz]
  lappend files $lib_dir/fakeregfile_64x64.lib
  return $files
}

# hardened blocks add their own view of the corner (block_views in the level's setup)
proc read_libraries {corner} {
  set files [liberty_files $corner]
  if {[info exists ::block_views]} {
    foreach block $::block_views {
      lappend files [file join $::root build $block views ${block}_$corner.lib]
    }
  }
  foreach file $files {
    read_liberty $file
  }
}

# kept out of synthesis and repair, as the platform does; scan flops stay legal for sizing
proc set_cell_limits {} {
  set_dont_use [get_lib_cells {*/*x1p*_ASAP7* */*xp*_ASAP7* */ICG* */DFFHQx4* */DFFLQ* */DFFASRHQN*}]
  # kept out of synthesis for pin access, and of repair too
  set_dont_use [get_lib_cells {*/AO221x1_* */AO222x2_* */OA222x2_* */OA33x2_*}]
}

proc set_timing_model {} {
  global platform
  source $platform/setRC.tcl
  # clock nets are routed on m5, far below the platform's clock estimate
  set_wire_rc -clock -layer M5

  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  # the macro has only a typical view: 218 ps becomes 196 early and 240 late
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

  if {[info exists ::power_layer_rc]} {
    foreach {layer resistance} $::power_layer_rc {
      set_layer_rc -layer $layer -resistance $resistance -capacitance 0
    }
  }
}

# The mission-mode sdc holds scan_en and test_mode at 0. The flow frees scan_en again, so that
# the links between scan flops are timed and get hold repair. test_mode stays at 0, because
# the test multiplexers of the register files would otherwise be timed as mission paths.
proc read_constraints {} {
  read_sdc $::env(FLOW_SDC)
  if {[get_ports -quiet scan_en] ne ""} {
    unset_case_analysis [get_ports scan_en]
  }
  set_cell_limits
  set_timing_model
}

# The func constraints hold test_mode at 0, and repair passes over the nets of a constant, so
# slew and load are repaired with test_mode free: one inverter had driven 505 bypass muxes.
proc repair_electrical {args} {
  set test_mode [get_ports -quiet test_mode]
  if {$test_mode ne ""} {
    unset_case_analysis $test_mode
  }
  repair_design {*}$args
  if {$test_mode ne ""} {
    read_constraints
  }
}

proc load_stage {stage} {
  global out_dir
  read_libraries ss
  read_db $out_dir/$stage.odb
  set_cell_padding
  read_constraints
}

proc set_cell_padding {} {
  if {[info exists ::cell_padding]} {
    set_placement_padding -global -left $::cell_padding -right $::cell_padding
  }
}

proc save_stage {stage} {
  global out_dir
  write_db $out_dir/$stage.odb
}

# Repair buffers join no fence. Those that land in one, or in the keep-out beside it where
# they sit on a macro pin, join its group before legalisation, or the detailed placer finds
# no site for them.
proc join_fences {margin} {
  set block [ord::get_db_block]
  set reach [expr {round($margin * [[ord::get_db_tech] getDbUnitsPerMicron])}]
  set fences {}
  foreach region [$block getRegions] {
    set group [lindex [$region getGroups] 0]
    if {$group eq ""} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
        [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}] $group]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    lassign [$inst getLocation] x y
    foreach fence $fences {
      lassign $fence x0 y0 x1 y1 group
      if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  puts "fences: $joined repair cells joined"
}

proc core_area {} {
  set core [[ord::get_db_block] getCoreArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
}

proc is_physical_only {master} {
  return [expr {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* [$master getName]]}]
}

# cell count, area and vt split of the current block
proc cell_figures {} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set figures [dict create cells 0 cell_area 0.0 taps 0 tap_area 0.0 macros 0 macro_area 0.0 \
    flops 0 scan_flops 0 buffers 0 LVT 0 RVT 0 SLVT 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$master getName]
    if {[$master isBlock]} {
      dict incr figures macros
      dict set figures macro_area [expr {[dict get $figures macro_area] + $area}]
    } elseif {[is_physical_only $master]} {
      dict incr figures taps
      dict set figures tap_area [expr {[dict get $figures tap_area] + $area}]
    } else {
      dict incr figures cells
      dict set figures cell_area [expr {[dict get $figures cell_area] + $area}]
      switch -glob $name {
        *_75t_L {dict incr figures LVT}
        *_75t_R {dict incr figures RVT}
        *_75t_SL {dict incr figures SLVT}
      }
      switch -glob $name {
        DFF* {dict incr figures flops}
        SDF* {dict incr figures flops; dict incr figures scan_flops}
        BUFx* {dict incr figures buffers}
      }
    }
  }
  return $figures
}

# short stage report: cells, utilisation, slack at ss, worst paths
proc report_stage {stage {placed 1}} {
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
  puts $handle [format "%-22s %.1f" macro_area_um2 [dict get $figures macro_area]]
  puts $handle [format "%-22s %.1f" core_area_um2 $core]
  puts $handle [format "%-22s %.1f" utilisation_pct [expr {100.0 * $used / $core}]]
  set cells [dict get $figures cells]
  foreach vt {LVT RVT SLVT} {
    puts $handle [format "%-22s %d (%.1f%%)" "cells_$vt" [dict get $figures $vt] \
      [expr {$cells ? 100.0 * [dict get $figures $vt] / $cells : 0}]]
  }
  if {$placed} {
    estimate_parasitics -placement
    set parasitics "placement estimate"
  } else {
    set parasitics "none, unplaced"
  }
  puts $handle "parasitics             $parasitics (ss, set_wire_rc)"
  puts $handle [format "%-22s %.1f" wns_ps [sta::worst_slack -max]]
  puts $handle [format "%-22s %.1f" tns_ps [sta::total_negative_slack -max]]
  puts $handle [format "%-22s %d" failing_endpoints [sta::endpoint_violation_count max]]
  close $handle
  report_checks -path_delay max -group_path_count 5 -format full -fields {fanout capacitance slew} \
    -digits 1 > $reports/${stage}_paths.rpt
  # the worst paths between registers, apart from port budgets
  report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
    -format full -fields {fanout capacitance slew} -digits 1 >> $reports/${stage}_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
}
