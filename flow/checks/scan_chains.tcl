source [file join [file dirname [file normalize [info script]]] .. $::env(FLOW_LEVEL) setup.tcl]

set max_length 400
set max_spread 0.10
set database $::env(FLOW_DB)
if {![file readable $database]} {
  puts "FAIL scan_chains: no database $database"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL scan_chains: $message"
  incr failures
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "OUTPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] eq "INPUT" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      lappend found $iterm
    }
  }
  return $found
}

# Walks from a net through buffers and inverters to the next stage of a chain: a scan
# input, a lockup latch, a block's scan input or a scan output port. Other loads are the
# flop's own logic and are passed over. Returns {kind object pin inversions} per stage found.
proc next_stages {net} {
  set found {}
  set queue [list [list $net 0]]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list port $bterm [$bterm getName] $inversions]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set cell [$master getName]
      if {[$master isBlock]} {
        if {[regexp {^scan_in\[([0-9]+)\]$} $pin]} {
          lappend found [list block $inst $pin $inversions]
        }
      } elseif {[string match SDFH* $cell]} {
        if {$pin eq "SI"} {
          lappend found [list flop $inst $pin $inversions]
        }
      } elseif {[string match DLL* $cell]} {
        if {$pin eq "D"} {
          lappend found [list latch $inst $pin $inversions]
        }
      } elseif {[regexp {^(BUF|HB)} $cell]} {
        lappend queue [list [output_net $inst] $inversions]
      } elseif {[regexp {^(INV|CKINV)} $cell]} {
        lappend queue [list [output_net $inst] [expr {$inversions + 1}]]
      }
    }
  }
  return $found
}

# The loads that a scan input port reaches through buffers and inverters, other than the
# scan-data inputs of a chain (a flop's SI, a lockup latch's D, a block's scan input). The func
# mode constraints take scan_in as a false path, since scan_en low deselects every SI pin; that
# holds only while no such other load exists.
proc port_other_loads {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set cell [$master getName]
      if {[$master isBlock] && [regexp {^scan_in\[([0-9]+)\]$} $pin]} {
        continue
      } elseif {[string match SDFH* $cell] && $pin eq "SI"} {
        continue
      } elseif {[string match DLL* $cell] && $pin eq "D"} {
        continue
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
        lappend queue [output_net $inst]
      } else {
        lappend found "[$inst getName]/$pin"
      }
    }
  }
  return $found
}

# The scan group of a clock net: the group multiplexer of sgf_test_ctrl that it comes from,
# through buffers, inverters and clock gates, or the clock port where the level has no
# multiplexers. The fabric clock multiplexer passes group 0 in the test modes, so its
# inputs are traced and the one group found among them is taken.
proc clock_group {net} {
  global group_of
  if {$net eq "NULL"} {
    return "?unconnected"
  }
  set key [$net getName]
  if {[info exists group_of($key)]} {
    return $group_of($key)
  }
  set group "?undriven net $key"
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set group [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    if {[regexp {^u_test_ctrl\.u_clk_mux([0-9]+)\.} $name -> index]} {
      set group $index
    } elseif {[string match u_test_ctrl.u_hclk_mux.* $name]} {
      set groups {}
      foreach input [signal_inputs $inst] {
        set found [clock_group [$input getNet]]
        if {[string is integer -strict $found]} {
          lappend groups $found
        }
      }
      set groups [lsort -unique $groups]
      set group [expr {[llength $groups] == 1 ? [lindex $groups 0] : "?fabric multiplexer gives groups {$groups}"}]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell]} {
      set group [clock_group [[lindex [signal_inputs $inst] 0] getNet]]
    } elseif {[string match ICG* $cell]} {
      set group [clock_group [[$inst findITerm CLK] getNet]]
    } else {
      set group "?$name ($cell) drives the clock"
    }
  }
  set group_of($key) $group
  return $group
}

# multiplexers present: every group must be one of theirs
set multiplexed 0
foreach inst [$block getInsts] {
  if {[string match u_test_ctrl.u_clk_mux* [$inst getName]]} {
    set multiplexed 1
    break
  }
}

proc group_of_pin {inst pin} {
  global multiplexed
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "?[$inst getName] has no pin $pin"
  }
  set group [clock_group [$iterm getNet]]
  if {$multiplexed && ![string is integer -strict $group] && [string index $group 0] ne "?"} {
    set group "?port $group reaches [$inst getName] without a group multiplexer"
  }
  return $group
}

# chains of hardened blocks, from the chain file that the block's own run wrote
set block_chains {}
set blocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm "scan_in\[0\]"] ne "NULL"} {
    lappend blocks $inst
  }
}
foreach master [lsort -unique [lmap inst $blocks {[$inst getMaster] getName}]] {
  set file $root/build/$master/reports/scan_chains_$master.txt
  set variable CHECK_CHAINS_[string toupper $master]
  if {[info exists ::env($variable)]} {
    set file $::env($variable)
  }
  if {![file readable $file]} {
    puts "FAIL scan_chains: no chain file $file of block $master"
    exit 1
  }
  set handle [open $file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  if {![string match "generated by flow/checks/scan_chains.tcl *" [lindex $lines 0]]} {
    puts "FAIL scan_chains: $file was not written by this script"
    exit 1
  }
  foreach line [lrange $lines 2 end] {
    if {[llength $line] != 7 || ![string is integer -strict [lindex $line 3]] \
        || ![string is integer -strict [lindex $line 4]]} {
      puts "FAIL scan_chains: line of $file not understood: $line"
      exit 1
    }
    lassign $line chain scan_in scan_out length inversions groups lockups
    dict set block_chains $master $scan_in [list $scan_out $length $inversions]
  }
  if {![dict exists $block_chains $master]} {
    puts "FAIL scan_chains: $file lists no chain"
    exit 1
  }
}

# walk every chain
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
if {![llength $ports]} {
  puts "FAIL scan_chains: $database has no scan_in ports"
  exit 1
}
set rows {}
set bank_lengths {}
set own_lengths {}
foreach index [lsort -integer $ports] {
  set port "scan_in\[$index\]"
  set net [[$block findBTerm $port] getNet]
  set others [port_other_loads $net]
  if {[llength $others]} {
    fail "$port reaches [llength $others] pins that are no scan-data inputs, such as [lrange $others 0 2]"
  }
  set length 0
  set inversions 0
  set stages {}
  set scan_out ""
  set own 0
  while {$scan_out eq ""} {
    set found [next_stages $net]
    set last [expr {[llength $stages] ? [lindex $stages end 1] : $port}]
    if {[llength $found] == 0} {
      fail "chain $index ends after $last without reaching a scan output"
      break
    }
    if {[llength $found] > 1} {
      fail "chain $index forks after $last into [lmap stage $found {lindex $stage 2}]"
      break
    }
    lassign [lindex $found 0] kind object pin path_inversions
    incr inversions $path_inversions
    if {$kind eq "port"} {
      set scan_out $pin
      break
    }
    set name [$object getName]
    set key [expr {$kind eq "block" ? "$name/$pin" : $name}]
    if {[info exists visited($key)]} {
      fail "chain $index comes back to $key, already on chain $visited($key)"
      break
    }
    set visited($key) $index
    switch $kind {
      flop {
        incr length
        incr own
        incr inversions
        lappend stages [list flop $name [group_of_pin $object CLK]]
        set net [[$object findITerm QN] getNet]
      }
      latch {
        lappend stages [list latch $name [group_of_pin $object CLK]]
        set net [[$object findITerm Q] getNet]
      }
      block {
        set master [[$object getMaster] getName]
        if {![dict exists $block_chains $master $pin]} {
          fail "chain $index enters $name at $pin, which the chain file of $master does not list"
          break
        }
        lassign [dict get $block_chains $master $pin] block_out block_length block_inversions
        incr length $block_length
        incr inversions $block_inversions
        lappend bank_lengths [list $name $block_length]
        lappend stages [list block "$name/$pin" [group_of_pin $object clk]]
        set net [[$object findITerm $block_out] getNet]
      }
    }
  }
  if {$scan_out eq ""} {
    continue
  }
  if {$own} {
    lappend own_lengths $own
  }

  # groups in order, and every change of group
  set groups {}
  set lockups {}
  set previous {}
  foreach stage $stages {
    lassign $stage kind name group
    if {[string index $group 0] eq "?"} {
      fail "chain $index: clock of $name not traced: [string range $group 1 end]"
      continue
    }
    if {$kind eq "latch"} {
      lappend lockups $name
    }
    if {[llength $previous] && [lindex $previous 2] ne $group} {
      lassign $previous last_kind last_name last_group
      if {$last_kind ne "latch" && $kind eq "latch"} {
        fail "chain $index leaves group $last_group at lockup latch $name, which is clocked by the group it enters"
      } elseif {$last_kind ne "latch"} {
        fail "chain $index leaves group $last_group for $group after $last_name, which is no lockup latch"
      }
      if {![string is integer -strict $last_group] || ![string is integer -strict $group] \
          || abs($last_group - $group) != 1} {
        fail "chain $index crosses from group $last_group to $group; only 0-1, 1-2 and 2-3 may meet"
      }
    }
    if {[lindex $groups end] ne $group} {
      lappend groups $group
    }
    set previous $stage
  }
  lappend rows [list $index $port $scan_out $length $inversions [join $groups ,] \
    [expr {[llength $lockups] ? [join $lockups ,] : "-"}]]
}

# every scan flop on exactly one chain
set missing {}
set flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr flops
    if {![info exists visited([$inst getName])]} {
      lappend missing [$inst getName]
    }
  }
}
if {[llength $missing]} {
  fail "[llength $missing] of $flops scan flops on no chain, such as [lrange $missing 0 2]"
}

# every chain of every block entered once
foreach inst $blocks {
  set master [[$inst getMaster] getName]
  foreach pin [dict keys [dict get $block_chains $master]] {
    if {![info exists visited([$inst getName]/$pin)]} {
      fail "the chain of [$inst getName] at $pin is on no chain of this level"
    }
  }
}

# lengths and balance inside a bank, the block's own chains at its level
proc spread {lengths} {
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  return [list $shortest $longest [expr {$shortest ? double($longest - $shortest) / $shortest : 1.0}]]
}
if {[llength $blocks]} {
  set bank_figures {}
  foreach entry $bank_lengths {
    dict lappend bank_figures {*}$entry
  }
  dict for {name lengths} $bank_figures {
    lassign [spread $lengths] shortest longest ratio
    if {$longest > $max_length || $ratio > $max_spread} {
      fail [format "%s chains of %d to %d flops (limit %d, spread %.1f%% against %.0f%%)" \
        $name $shortest $longest $max_length [expr {100 * $ratio}] [expr {100 * $max_spread}]]
    }
  }
  set judged "bank chains from the chain file"
} else {
  set judged "chains of this block"
  if {[llength $own_lengths] == [llength $rows] && [llength $rows]} {
    lassign [spread $own_lengths] shortest longest ratio
    if {$longest > $max_length || $ratio > $max_spread} {
      fail [format "chains of %d to %d flops (limit %d, spread %.1f%% against %.0f%%)" \
        $shortest $longest $max_length [expr {100 * $ratio}] [expr {100 * $max_spread}]]
    }
  }
}

# chain and group description for integration, written only when every rule holds
set output $reports/scan_chains_$top.txt
if {[info exists ::env(CHECK_CHAINS_OUT)]} {
  set output $::env(CHECK_CHAINS_OUT)
}
file delete $output
if {!$failures} {
  file mkdir [file dirname $output]
  set handle [open $output w]
  puts $handle "generated by flow/checks/scan_chains.tcl from $database"
  puts $handle "chain scan_in scan_out length inversions groups lockups"
  foreach row $rows {
    puts $handle [join $row " "]
  }
  close $handle
}

set lengths [lmap row $rows {lindex $row 3}]
if {![llength $lengths]} {
  set lengths 0
}
set latches [llength [lsearch -all -not -exact [lmap row $rows {lindex $row 6}] -]]
set summary [format "%d chains, %d scan flops of this level, %d to %d flops a chain, %d chains with lockup latches (%s judged for length and balance); description %s" \
  [llength $rows] $flops [tcl::mathfunc::min {*}$lengths] [tcl::mathfunc::max {*}$lengths] $latches $judged [expr {$failures ? "not written" : "in $output"}]]
if {[llength $own_lengths] && [llength $blocks]} {
  lassign [spread $own_lengths] shortest longest ratio
  append summary [format "; the top's own flops take %d to %d a chain" $shortest $longest]
}
if {$failures} {
  puts "FAIL scan_chains: failed items $failures; $summary"
  exit 1
}
puts "pass scan_chains: $summary"
