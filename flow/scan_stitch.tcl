set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$flop getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# A net that lost its port or its last load goes, with the tie cells and buffers that only fed
# it. The RTL ties every scan_out low through a buffer, which would otherwise stay behind on a
# floating net named after the port.
proc remove_tie {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_tie $input
    }
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
  }
}

set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> port]} {
    lappend ports $port
  }
}
set ports [lsort -integer $ports]

# The chains of hardened blocks pass to the next ports, block by block. Each enters its block
# through a lockup latch on the block's own clock, open while the clock is low: a block's first
# flops are clocked through its own tree, later than the top's registers against which the scan
# inputs are timed, and the third top missed hold in capture and shift by up to 610.3 ps from
# scan_in into the banks. The latch holds the bit through the clock's high phase and passes it
# half a cycle on, within the same shift cycle. The latches stand beside the block's clock pin,
# and the clock stage moves their clock pins with the block's onto the buffer there.
set lockup_master [[ord::get_db] findMaster DLLx1_ASAP7_75t_R]
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks [list [$inst getName] $inst]
  }
}
foreach entry [lsort -dictionary -index 0 $blocks] {
  set inst [lindex $entry 1]
  for {set chain 0} {[$inst findITerm "scan_in\[$chain\]"] ne "NULL"} {incr chain} {
    set ports [lassign $ports port]
    set serial [$inst findITerm "scan_in\[$chain\]"]
    set old [$serial getNet]
    $serial disconnect
    set name scan_lockup_[$inst getName]_$chain
    set latch [odb::dbInst_create $block $lockup_master $name]
    [$latch findITerm D] connect [port_net $block "scan_in\[$port\]"]
    [$latch findITerm CLK] connect [[$inst findITerm clk] getNet]
    set latched [odb::dbNet_create $block ${name}_q]
    [$latch findITerm Q] connect $latched
    $serial connect $latched
    # beside the block's clock pin, which keeps its clock wire short
    lassign [[$inst findITerm clk] getAvgXY] found x y
    if {!$found} {
      error "scan: no pin shape at [$inst getName]/clk"
    }
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    if {$old ne "NULL"} {
      remove_tie $old
    }
    set serial [$inst findITerm "scan_out\[$chain\]"]
    set net [$serial getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $serial connect $net
    }
    set out [$block findBTerm "scan_out\[$port\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $net
    if {$old ne "NULL"} {
      remove_tie $old
    }
  }
}

# serpentine through bands of the core, so each chain covers one area
set band [expr {round($scan_band * $dbu)}]
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend flops [list $row $key $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set flops [lmap entry [lsort -integer -index 0 $flops] {lindex $entry 2}]

if {![info exists scan_ports]} {
  set scan_ports $ports
}
set chains [llength $scan_ports]
set count [llength $flops]
if {$count > $chains * $scan_max_length} {
  error "$count flops do not fit $chains chains of $scan_max_length"
}

set tie_net [$block findNet scan_tie_low]
set first 0
set lengths {}
set handle [open $reports/scan_chains.rpt w]
puts $handle "chain port length first last"
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [lindex $scan_ports $chain]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  # a chain never ends on the first stage of a synchroniser
  if {[string match *meta_reg [[lindex $members end] getName]]} {
    set members [linsert [lrange $members 0 end-1] end-1 [lindex $members end]]
  }

  set net [port_net $block "scan_in\[$port\]"]
  foreach flop $members {
    set serial [$flop findITerm SI]
    $serial disconnect
    $serial connect $net
    set net [output_net $block $flop]
  }

  set out [$block findBTerm "scan_out\[$port\]"]
  set old [$out getNet]
  $out disconnect
  $out connect $net
  if {$old ne "NULL"} {
    remove_tie $old
  }
  lappend lengths [llength $members]
  puts $handle "$chain $port [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
  set first [expr {$last + 1}]
}
close $handle
remove_tie $tie_net

puts "scan chains: $chains, lengths [lsort -integer -unique $lengths]"
