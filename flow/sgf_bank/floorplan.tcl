source [file join [file dirname [file normalize [info script]]] setup.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_libraries ss
read_verilog $out_dir/1_synth.v
link_design $top
read_constraints

# one tie cell for each constant load, then scan flops with their own tie
repair_tie_fanout -separation 0.5 $tie_low
repair_tie_fanout -separation 0.5 $tie_high
source $flow_dir/scan_swap.tcl

# arrays by way, from the wrapper's instance path
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set arrays [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {g_way\\?\[([0-9]+)\\?\]\.u_(tag|data)\.u_macro$} [$inst getName] -> way kind]} {
    error "macro [$inst getName] belongs to no way"
  }
  dict set arrays $kind $way $inst
}
set ways [lsort -integer [dict keys [dict get $arrays data]]]
if {[llength $ways] % 2} {
  error "arrays stand in mirrored pairs, so the number of ways must be even"
}
set macro_master [[dict get $arrays data 0] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]

# core from the scan netlist and the arrays at their own area, shaped square
set figures [cell_figures]
set arrays_area [expr {2 * [llength $ways] * $macro_width * $macro_height}]
set side [expr {sqrt(([dict get $figures cell_area] + $arrays_area) / $utilisation)}]
set core_left $die_margin
set core_bottom $die_margin
set core_right [expr {$core_left + ceil($side / $site_width) * $site_width}]
set data_y [expr {$core_bottom + ceil(($side - $macro_height) / $macro_grid) * $macro_grid}]
set tag_y [expr {floor(($data_y - $macro_height) / $macro_grid) * $macro_grid}]
# rows end on whole rows, so the outer arrays stop less than a row below the core top
set core_top [expr {$core_bottom + ceil(($data_y + $macro_height - $core_bottom) / $row_height - 1e-9) * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $die_margin}] [expr {$core_top + $die_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
puts [format "bank core %.2f x %.2f um" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]

# arrays: data outer, tags inner; each pair mirrors about its compare channel
set pairs [expr {[llength $ways] / 2}]
set pair_width [expr {2 * $macro_width + $compare_channel}]
set pair_step [expr {$pairs > 1 ? ($core_right - $core_left - $pair_width) / ($pairs - 1) : 0}]
set halo [expr {round($macro_halo * $dbu)}]
set channels {}
for {set pair 0} {$pair < $pairs} {incr pair} {
  set left_x [expr {$core_left + $pair * $pair_step}]
  set right_x [expr {$left_x + $macro_width + $compare_channel}]
  lappend channels [list [expr {$left_x + $macro_width}] $right_x]
  foreach kind {data tag} y [list $data_y $tag_y] {
    foreach way [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] x [list $left_x $right_x] orient {MY R0} {
      set inst [dict get $arrays $kind $way]
      $inst setOrient $orient
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $inst setPlacementStatus FIRM
      $inst setHalo $halo $halo $halo $halo 0
      dict lappend pair_arrays $pair $inst
    }
  }
}

# Compare logic: the cone from a pair's read pins to the first registers, where no other
# pair reaches, is fenced into the pair's channel above its mouth. The mouth itself gets no
# blockage, because the global placer counts every blockage into each fence (GPL-0301).
proc read_cone {arrays} {
  set cone [dict create]
  set nets {}
  foreach inst $arrays {
    foreach iterm [$inst getITerms] {
      if {[string match rdata_out* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [[$inst getMaster] isBlock] || [dict exists $cone $inst]} {
        continue
      }
      dict set cone $inst 1
      if {[regexp {^(SDF|DFF|ICG|DLL|DHL)} [[$inst getMaster] getName]]} {
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $cone
}

set reach [dict create]
dict for {pair arrays} $pair_arrays {
  dict for {inst flag} [read_cone $arrays] {
    dict lappend reach $inst $pair
  }
}
dict for {pair arrays} $pair_arrays {
  lassign [lindex $channels $pair] left right
  set region [odb::dbRegion_create $block compare_$pair]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round(($left + $macro_halo) * $dbu)}] [expr {round(($tag_y + $mouth_depth) * $dbu)}] \
    [expr {round(($right - $macro_halo) * $dbu)}] [expr {round($core_top * $dbu)}]
  set group [odb::dbGroup_create $region compare_$pair]
  set members 0
  dict for {inst pairs} $reach {
    if {$pairs eq [list $pair]} {
      $group addInst $inst
      incr members
    }
  }
  puts "compare channel $pair: $members cells"
}

tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# ports on the spine edge; the placer refines them after the first global placement
place_ports

source [file join [file dirname [file normalize [info script]]] pdn.tcl]

report_stage 2_floorplan 0
save_stage 2_floorplan
