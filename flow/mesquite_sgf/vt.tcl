source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/vt_swap.tcl

# Threshold swaps on the routed top (flow/vt_swap.tcl): no cell moves and no wire changes.
set setup_margin 5
set hold_margin 3
# Sign-off holds the registers on port paths within 5% of the period (62.5 ps) of their mean at
# every corner; clock-leaf swaps keep them within this window at ss. The flow's arrival at each
# register equals sign-off's, but the mean of the flow's set of port registers reads later than
# sign-off's, so the window is narrower than the limit by that difference and a margin.
set port_window_ps 45
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_vt"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_route"}]

# Setup margin at the banks' inputs (flow/mesquite_sgf/bank_inputs.tcl), in every threshold-swap
# stage of the top, after its own passes.
source [file join [file dirname [file normalize [info script]]] bank_inputs.tcl]
proc vt_stage_extra {hold_margin} {
  vt_repair_bank_inputs $hold_margin 400
  vt_report_slack bank-input
}
vt_stage $stage $from $setup_margin $hold_margin
