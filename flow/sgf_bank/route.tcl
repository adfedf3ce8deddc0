source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

set clock_min_layer M4
# The low layers are kept for pin access: global route used a third of the resources, but
# the detailed route of a flat 0.25 found its markers on m2 and m3.
set layer_adjustments {M2 0.6 M3 0.4 M4 0.2 M5 0.2 M6 0.2}
set hold_margin 15

load_backend_stage 4_cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, then repair on its parasitics
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
repair_electrical
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# timing repair can strip the repeaters of long nets, so slew is repaired once more
repair_electrical

# the repaired cells are legalised and their nets routed again
global_route -start_incremental
join_fences [expr {$macro_halo + 0.5}]
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_incremental.rpt
estimate_parasitics -global_routing

report_backend_stage 5_grt "global route estimate"
save_stage 5_grt
