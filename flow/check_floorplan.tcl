source [file join [file dirname [file normalize [info script]]] $::env(FLOW_LEVEL) setup.tcl]

read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures 0

proc check {name ok {detail ""}} {
  global failures
  if {$ok} {
    puts "pass $name"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc halo_of {inst} {
  set halo [$inst getHalo]
  if {$halo eq "NULL"} {
    return {0 0 0 0}
  }
  return [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# a macro's pin edge, from where its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        set sum [expr {$sum + $x}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return none
  }
  return [expr {$sum / $count < ([$box xMin] + [$box xMax]) / 2.0 ? "west" : "east"}]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set macros [lsearch -all -inline -exact -not [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? $inst : ""}
}] ""]

# routing layers
set planned_layer [dict get {sgf_bank M6 mesquite_sgf M7} $top]
check "top routing layer $max_layer" [expr {$max_layer eq $planned_layer}] "the plan routes to $planned_layer"
set top_number [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$bterm getSigType] ni {POWER GROUND} && [$layer getRoutingLevel] > $top_number} {
        lappend high [$bterm getName]
      }
    }
  }
}
check "signal pins at or below $max_layer" [expr {[llength $high] == 0}] [lrange $high 0 4]
if {$top eq "sgf_bank"} {
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          set layer [$via getTopLayer]
        } else {
          set layer [$box getTechLayer]
        }
        if {[$layer getRoutingLevel] > $top_number} {
          lappend above [$net getName]
        }
      }
    }
  }
  check "supply grid at or below $max_layer" [expr {[llength $above] == 0}] [lsort -unique $above]
}

# utilisation: cells and macros at their own area over the core (specification, Floorplan,
# Bank); halos are keep-outs and count as free area
set figures [cell_figures]
set macro_area 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + [um [$box getDX]] * [um [$box getDY]]}]
}
set used [expr {([dict get $figures cell_area] + [dict get $figures tap_area] + $macro_area) / [core_area]}]
if {$top eq "sgf_bank"} {
  # placement repair may add a few points to the starting figure
  check [format "utilisation %.1f%% within %.0f%% to %.0f%%" [expr {100 * $used}] \
    [expr {100 * ($utilisation - 0.03)}] [expr {100 * ($utilisation + 0.07)}]] \
    [expr {$used >= $utilisation - 0.03 && $used <= $utilisation + 0.07}] "plan starts at [expr {100 * $utilisation}]%"
  set aspect [expr {double([$core dx]) / [$core dy]}]
  check [format "core aspect %.3f" $aspect] [expr {abs($aspect - 1.0) < 0.05}] "the bank core is square"
}

# keep-outs: every macro haloed, and no row under a halo
foreach inst $macros {
  lassign [halo_of $inst] halo_left halo_bottom halo_right halo_top
  set planned [expr {round(($top eq "sgf_bank" ? $macro_halo : $bank_halo) * $dbu)}]
  set ok [expr {min($halo_left, $halo_bottom, $halo_right, $halo_top) >= $planned}]
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo_left}]
  set y0 [expr {[$box yMin] - $halo_bottom}]
  set x1 [expr {[$box xMax] + $halo_right}]
  set y1 [expr {[$box yMax] + $halo_top}]
  set crossing {}
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      lappend crossing [$row getName]
    }
  }
  check "keep-out of [$inst getName]" [expr {$ok && [llength $crossing] == 0}] \
    "halo [lmap value [list $halo_left $halo_bottom $halo_right $halo_top] {um $value}], rows [lrange $crossing 0 2]"
}

if {$top eq "sgf_bank"} {
  # arrays: data outer, tags inner, mirrored pairs facing a shared channel
  set arrays [dict create]
  foreach inst $macros {
    if {[regexp {g_way\\?\[([0-9]+)\\?\]\.u_(tag|data)\.u_macro$} [$inst getName] -> way kind]} {
      dict set arrays $kind $way $inst
    } else {
      check "macro [$inst getName] belongs to a way" 0 "no way in its path"
    }
  }
  set ways [lsort -integer [dict keys [dict get $arrays data]]]
  check "[llength $ways] ways of data and tag arrays" \
    [expr {[llength $ways] >= 2 && [llength $ways] % 2 == 0 && [lsort -integer [dict keys [dict get $arrays tag]]] eq $ways}] \
    "data $ways, tag [lsort -integer [dict keys [dict get $arrays tag]]]"
  set channels 0
  foreach way $ways {
    set data [dict get $arrays data $way]
    set tag [dict get $arrays tag $way]
    set data_box [$data getBBox]
    set tag_box [$tag getBBox]
    set orient [expr {$way % 2 ? "R0" : "MY"}]
    set side [expr {$way % 2 ? "west" : "east"}]
    foreach inst [list $data $tag] {
      check "way $way [$inst getName] $orient with pins $side" \
        [expr {[$inst getOrient] eq $orient && [pin_side $inst] eq $side}] "[$inst getOrient], pins [pin_side $inst]"
    }
    check "way $way data on the outer row" \
      [expr {[$data_box yMax] <= [$core yMax] && [$core yMax] - [$data_box yMax] < round($row_height * $dbu)}] \
      "top at [um [$data_box yMax]], core [um [$core yMax]]"
    check "way $way tag under its data" \
      [expr {[$tag_box xMin] == [$data_box xMin] && [$tag_box yMax] <= [$data_box yMin] && [$data_box yMin] - [$tag_box yMax] < $dbu}] \
      "tag at [um [$tag_box xMin]] [um [$tag_box yMax]]"
    if {$way % 2} {
      set left [[dict get $arrays data [expr {$way - 1}]] getBBox]
      set gap [um [expr {[$data_box xMin] - [$left xMax]}]]
      check [format "ways %d and %d face a %.1f um channel" [expr {$way - 1}] $way $gap] \
        [expr {abs($gap - $compare_channel) < 0.01}] "planned $compare_channel"
      # the pair's compare logic fenced into its channel
      set fenced 0
      foreach region [$block getRegions] {
        set members 0
        foreach group [$region getGroups] {
          incr members [llength [$group getInsts]]
        }
        foreach bbox [$region getBoundaries] {
          if {[$bbox xMin] >= [$left xMax] && [$bbox xMax] <= [$data_box xMin] && [$bbox yMin] >= [$tag_box yMin]} {
            set fenced $members
          }
        }
      }
      check "compare logic of channel $channels fenced in it ($fenced cells)" [expr {$fenced > 0}] "no fence with cells"
      incr channels
    }
  }
  set lefts [lmap inst $macros {[$inst getBBox] xMin}]
  set rights [lmap inst $macros {[$inst getBBox] xMax}]
  check "arrays flush with the core sides" \
    [expr {[tcl::mathfunc::min {*}$lefts] == [$core xMin] && [tcl::mathfunc::max {*}$rights] == [$core xMax]}] \
    "arrays span [um [tcl::mathfunc::min {*}$lefts]] to [um [tcl::mathfunc::max {*}$rights]]"

  # ports on the spine edge only
  set stray {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box yMin] != [$die yMin] || [[$box getTechLayer] getName] ne $pin_layer} {
          lappend stray [$bterm getName]
        }
      }
    }
  }
  check "signal ports on the south edge in $pin_layer" [expr {[llength $stray] == 0}] [lrange $stray 0 4]
} else {
  # banks in two rows facing the spine
  foreach inst $macros {
    regexp {([0-9]+)$} [$inst getName] -> index
    set orient [expr {$index < [llength $macros] / 2 ? "R0" : "MX"}]
    check "[$inst getName] $orient" [expr {[$inst getOrient] eq $orient}] [$inst getOrient]
  }
  set left_bank [[$block findInst u_bank5] getBBox]
  set right_bank [[$block findInst u_bank6] getBBox]
  set wrong {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    switch -glob $name {
      lane_* {set side west}
      commit_* - squash_* - clk - rst_n {set side south}
      VDD - VSS {continue}
      default {set side east}
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set ok [dict get [dict create \
          west [expr {[$box xMin] == [$die xMin]}] \
          east [expr {[$box xMax] == [$die xMax]}] \
          south [expr {[$box yMin] == [$die yMin] && [$box xMin] >= [$left_bank xMax] && [$box xMax] <= [$right_bank xMin]}]] $side]
        if {!$ok} {
          lappend wrong $name
        }
      }
    }
  }
  check "ports on their planned sides" [expr {[llength $wrong] == 0}] [lrange $wrong 0 4]

  # channels between neighbouring banks of each row
  set rows [dict create]
  foreach inst $macros {
    dict lappend rows [[$inst getBBox] yMin] $inst
  }
  dict for {y row} $rows {
    set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $row]
    foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
      set gap [um [expr {[[$right getBBox] xMin] - [[$left getBBox] xMax]}]]
      check [format "channel %s to %s %.3f um" [$left getName] [$right getName] $gap] \
        [expr {$gap > 0 && $gap <= $column_channel + 1e-6}] "at most $column_channel um"
    }
  }

  # fences hold exactly their planned members; repair cells that were placed inside may join
  set names [lmap inst [$block getInsts] {$inst getName}]
  foreach {name members} [list clock_muxes $clock_mux_members live_set $live_set_members] {
    set region [$block findRegion $name]
    set held {}
    if {$region ne "NULL"} {
      foreach group [$region getGroups] {
        lappend held {*}[lmap inst [$group getInsts] {$inst getName}]
      }
    }
    set expected 0
    set missing {}
    foreach {pattern count} $members {
      incr expected $count
      set present [llength [lsearch -all -regexp $names $pattern]]
      set found [llength [lsearch -all -regexp $held $pattern]]
      if {$present != $count || $found != $count} {
        lappend missing "$pattern $found of $count held, $present in the design"
      }
    }
    check "region $name holds its $expected members" [expr {[llength $missing] == 0}] $missing
  }
}

# macros legal: placed and fixed, inside the core, on the manufacturing grid, apart from each other
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
foreach inst $macros {
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && \
    [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  set on_grid [expr {[$box xMin] % $grid == 0 && [$box yMin] % $grid == 0}]
  set fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}]
  check "macro [$inst getName] legal" [expr {$inside && $on_grid && $fixed}] \
    "inside core $inside, on grid $on_grid, status [$inst getPlacementStatus]"
}
set overlaps 0
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      incr overlaps
    }
  }
}
check "macros apart" [expr {$overlaps == 0}] "$overlaps overlapping pairs"

# supplies: every supply pin of every instance on a supply net, and both nets in the grid
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
check "every supply pin on its supply net" [expr {[llength $open_supplies] == 0}] \
  "[llength $open_supplies] open, first [lrange $open_supplies 0 4]"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wired [expr {$net ne "NULL" && [llength [$net getSWires]] > 0}]
  check "supply net $name has grid wires" $wired "no special wires on $name"
}

# scan chains, traced from each scan input through the serial pins and any repair buffers
proc next_link {net port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    if {"scan_out\[$port\]" in [lmap out [$net getBTerms] {$out getName}]} {
      return [list end $net]
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return [list flop [[$inst findITerm QN] getNet]]
      }
      if {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [list open NULL]
}

set chains {}
set chained 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    continue
  }
  set net [$bterm getNet]
  set length 0
  set kind open
  while {$net ne "NULL" && $length <= 10000} {
    lassign [next_link $net $port] kind net
    if {$kind ne "flop"} {
      break
    }
    incr length
  }
  if {$length > 0} {
    lappend chains $length
    incr chained $length
    check "chain $port of $length flops ends on scan_out\[$port\]" [expr {$kind eq "end" && $length <= $scan_max_length}] \
      "at most $scan_max_length, ending on its own port"
  }
}
if {$top eq "sgf_bank"} {
  check "every scan flop on a chain" [expr {$chained == [dict get $figures scan_flops] && $chained > 0}] \
    "$chained of [dict get $figures scan_flops]"
  if {[llength $chains]} {
    set longest [tcl::mathfunc::max {*}$chains]
    set shortest [tcl::mathfunc::min {*}$chains]
    check "chains balanced, $shortest to $longest" [expr {$longest - $shortest <= 0.1 * $longest}] "more than 10% apart"
  }
}

puts "check_floorplan: $failures failed"
if {$failures} {
  exit 1
}
