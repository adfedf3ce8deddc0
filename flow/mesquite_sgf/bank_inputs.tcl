# Setup margin at the banks' inputs, shared by the top's ECO stage (flow/mesquite_sgf/eco.tcl)
# and its threshold swaps (flow/mesquite_sgf/vt.tcl, flow/mesquite_sgf/vt_hold_buffers.tcl).
#
# The bank's timing views hold scalar setup and hold values, taken with an ideal transition at
# each input (the views are written from an SDC without a driving cell) and without the on-chip
# variation derates inside the bank. Flat timing of the whole hierarchy (the project's own
# check, both netlists with the sign-off's SPEF files) therefore reads a path into a bank later
# than the top's timing on the views, and the difference grows with the transition at the
# bank's pin (the 5% derates on the bank's clock and data paths give about 20 ps of it, the
# first hold buffer behind the pin, slowed by the transition, the rest). A bank input's setup
# slack on the views is held over an estimate of that difference: 40 ps and 0.19 ps for each ps
# of transition at the pin, fitted to the differences measured between flat timing and the
# views on the routed top (run record "ECO on the routed top").

set bank_input_base_ps 40.0
set bank_input_per_slew 0.19
# the transition above which the ECO stage makes a bank input's driver stronger
set bank_input_slew_ps 80.0

proc bank_input_margin {slew_ps} {
  return [expr {$::bank_input_base_ps + $::bank_input_per_slew * $slew_ps}]
}

# The data inputs of every bank instance: the clock and the pins that case analysis holds in
# func (scan_en, test_mode) left out.
proc bank_input_pins {} {
  set pins {}
  foreach inst [get_cells -filter "ref_name == sgf_bank" *] {
    foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
      set port [get_property $pin lib_pin_name]
      if {$port in {clk scan_en test_mode VDD VSS}} {
        continue
      }
      lappend pins $pin
    }
  }
  if {[llength $pins] == 0} {
    error "bank_inputs: no input pin of an sgf_bank instance"
  }
  return $pins
}

# {pin slack_ps margin_ps slew_ps} of each bank input whose setup slack (worst corner) is
# under its margin, the least slack first
proc bank_inputs_short {pins} {
  set short {}
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    set slew [get_property $pin slew_max]
    if {$slack eq "" || $slack eq "INF" || $slew eq ""} {
      continue
    }
    set margin [bank_input_margin $slew]
    if {$slack < $margin} {
      lappend short [list $pin $slack $margin $slew]
    }
  }
  return [lsort -real -index 1 $short]
}

# Threshold swaps for the bank inputs under their margin (in the threshold-swap stages, which
# source flow/vt_swap.tcl): the cells of the worst path into such an input go one step faster,
# as in the setup pass; a swap that breaks hold goes back, and an input whose path has no cell
# left to swap is given up. The margin follows the pin's transition, which the swaps change, so
# it is taken again on each path.
proc vt_repair_bank_inputs {hold_margin max_iterations} {
  set pins [bank_input_pins]
  set frozen {}
  set given_up {}
  set iteration 0
  for {} {$iteration < $max_iterations} {incr iteration} {
    set worst ""
    foreach entry [bank_inputs_short $pins] {
      set name [get_full_name [lindex $entry 0]]
      if {![dict exists $given_up $name]} {
        set worst $entry
        break
      }
    }
    if {$worst eq ""} {
      break
    }
    lassign $worst pin slack margin slew
    set name [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
    if {[llength $ends] == 0} {
      dict set given_up $name 1
      continue
    }
    set swapped {}
    dict for {cell_name cell} [vt_path_cells [lindex $ends 0]] {
      if {[string match hold* $cell_name] || [dict exists $frozen $cell_name] || [dict exists $::vt_slowed $cell_name]} {
        continue
      }
      set faster [vt_neighbour [vt_master $cell] 1]
      if {$faster ne ""} {
        dict set swapped $cell_name [list $cell [vt_swap $cell $faster bank_in]]
      }
    }
    foreach cell_name [dict keys $swapped] {
      lassign [dict get $swapped $cell_name] cell old
      if {[vt_cell_slack $cell slack_min] < $hold_margin} {
        vt_swap $cell $old undo
        dict set frozen $cell_name 1
        dict unset swapped $cell_name
      }
    }
    if {[dict size $swapped] == 0} {
      puts [format "vt: %s left at %.1f ps of setup against a margin of %.1f ps (transition %.1f ps)" \
        $name $slack $margin $slew]
      dict set given_up $name 1
    }
  }
  set left [bank_inputs_short $pins]
  puts "vt: bank-input pass ended after $iteration paths, [llength $left] inputs under their margin"
  foreach entry [lrange $left 0 9] {
    lassign $entry pin slack margin slew
    puts [format "vt:   %s setup %.1f ps, margin %.1f ps, transition %.1f ps" [get_full_name $pin] $slack $margin $slew]
  }
}
