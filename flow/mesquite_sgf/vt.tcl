source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/vt_swap.tcl

# Threshold swaps on the routed top (flow/vt_swap.tcl): no cell moves and no wire changes.
set setup_margin 5
set hold_margin 3
# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of their mean at
# every corner; clock-leaf swaps keep them within this window at ss. The flow's arrival at each
# register equals sign-off's (tail_bank[29]_reg 743.0 ps in both), but the mean of the flow's
# set of port registers read 690.5 ps where sign-off gives 676.8 ps, so the window is narrower
# than the limit by that difference and a margin.
set port_window_ps 45
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_vt"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_route"}]

# Setup margin at the banks' inputs (flow/mesquite_sgf/bank_inputs.tcl), from the third ECO
# round on: the cells of the worst path into a bank input that is short of its margin go one
# step faster, as in the setup pass; a swap that breaks hold goes back, and an input whose path
# has no cell left to swap is given up. The margin follows the pin's transition, which the swaps
# change, so it is taken again on each path.
source [file join [file dirname [file normalize [info script]]] bank_inputs.tcl]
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
if {[regexp {^5_eco([0-9]+)_vt$} $stage -> round] && $round >= 3} {
  proc vt_stage_extra {hold_margin} {
    vt_repair_bank_inputs $hold_margin 400
    vt_report_slack bank-input
  }
}
vt_stage $stage $from $setup_margin $hold_margin
