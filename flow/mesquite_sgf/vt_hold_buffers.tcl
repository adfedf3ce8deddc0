source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/vt_swap.tcl

# Threshold swaps of hold buffers on the setup paths that the other passes leave short, on the
# routed top after its ECO round: no cell moves and no wire changes. The setup pass of
# flow/vt_swap.tcl leaves every hold buffer as it is, and a lane-port input path can carry
# several hold buffers that the input's hold budget at FF put there, into registers whose clocks
# already arrive late, so that a later clock (flow/mesquite_sgf/eco_push.tcl) is not open to them.
#
# For each endpoint under the setup margin, every hold buffer on its worst path goes one step
# faster; a swap stays only where the buffer keeps hold_buffer_margin ps of hold slack at every
# corner. That margin is larger than the stage's own, since this session times func alone and
# the test modes' hold comes from the other clock trees. An endpoint where no swap stays is left.
set setup_margin 5
set hold_margin 3
set hold_buffer_margin 10
set port_window_ps 45
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_hbuf_vt"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_eco_vt"}]

proc vt_repair_hold_buffers {setup_margin hold_buffer_margin max_iterations} {
  set frozen {}
  set given_up {}
  set kept 0
  for {set iteration 0} {$iteration < $max_iterations} {incr iteration} {
    set path_end [vt_worst_path max $setup_margin $given_up]
    if {$path_end eq ""} {
      break
    }
    # the path's own figures first: a timer query that brings timing up to date frees the path
    set endpoint [get_full_name [$path_end pin]]
    set before [sta::time_sta_ui [$path_end slack]]
    set cells [vt_path_cells $path_end]
    set swapped {}
    dict for {name cell} $cells {
      if {![regexp {^hold[0-9]+$} $name] || [dict exists $frozen $name]} {
        continue
      }
      set faster [vt_neighbour [vt_master $cell] 1]
      if {$faster ne ""} {
        dict set swapped $name [list $cell [vt_swap $cell $faster hold_buf]]
      }
    }
    foreach name [dict keys $swapped] {
      lassign [dict get $swapped $name] cell old
      if {[vt_cell_slack $cell slack_min] < $hold_buffer_margin} {
        vt_swap $cell $old undo
        dict set frozen $name 1
        dict unset swapped $name
      }
    }
    if {[dict size $swapped] == 0} {
      dict set given_up $endpoint 1
      puts [format "vt: %s left at %.1f ps of setup, no hold buffer on its path can go faster" $endpoint $before]
    } else {
      incr kept [dict size $swapped]
    }
  }
  puts "vt: hold-buffer pass kept $kept swaps after $iteration paths, [dict size $given_up] endpoints left"
}

# the hold buffers first, then the banks' inputs, as in the other threshold-swap stages
source [file join [file dirname [file normalize [info script]]] bank_inputs.tcl]
proc vt_stage_extra {hold_margin} {
  vt_repair_hold_buffers $::setup_margin $::hold_buffer_margin 500
  vt_report_slack hold-buffer
  vt_repair_bank_inputs $hold_margin 400
  vt_report_slack bank-input
}
vt_stage $stage $from $setup_margin $hold_margin
