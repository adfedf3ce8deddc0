source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

# Hold in capture mode, on the globally routed top, ahead of the detailed route. The flow
# repairs in func, with scan_en free so that the scan links are timed; in capture every group
# takes its own test clock, all four pulsed together, and paths from group 0's registers into
# the banks of other groups (the banks' rst_n among them, with the bank's 117.6 ps of hold at
# FF) see the skew between the group clocks, which func does not have. Sign-off read -41.6 ps
# at FF there on the top of the run record "The top on the rebuilt bank". Repair here adds hold
# buffers only, on the placement estimate inside an incremental global route, as the global
# route stage does in func.
set hold_margin 10
set clock_min_layer M4
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_grt_capture"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_grt"}]

define_corners {*}$backend_corners
foreach corner $backend_corners {
  foreach file [level_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $out_dir/$from.odb
set_cell_padding
set ::clock_tree_built 1
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
global_route -start_incremental
# wire resistance and capacitance for the estimate (the platform's, clock nets on m5)
set_timing_model
estimate_parasitics -placement
# the capture constraints as sign-off reads them: scan_en and test_mode held by case analysis;
# read after the estimate, so that the port budgets' reference registers are picked on it
read_sdc $root/constraints/mesquite_sgf/capture.sdc
set_cell_limits
set_timing_model
foreach corner $backend_corners {
  puts [format "capture: before, %s hold %.1f" $corner [sta::worst_slack -corner $corner -min]]
}
repair_hold_with_cell $hold_margin
foreach corner $backend_corners {
  puts [format "capture: repaired, %s hold %.1f" $corner [sta::worst_slack -corner $corner -min]]
}
join_fences 0.0
legalise_repairs $stage
global_route -end_incremental -congestion_report_file $reports/${stage}_congestion.rpt
estimate_parasitics -global_routing
foreach corner $backend_corners {
  puts [format "capture: routed, %s hold %.1f" $corner [sta::worst_slack -corner $corner -min]]
}
report_backend_stage $stage "global route estimate, capture constraints"
save_stage $stage
