source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

# Legalisation after repair. Where the diamond search leaves a cell unplaced (DPL-0036), the
# database before legalisation is kept for diagnosis and the search runs again over a wider
# window.
proc legalise_repairs {stage} {
  global out_dir
  if {![catch {detailed_placement} message]} {
    return
  }
  write_db $out_dir/${stage}_unlegalised.odb
  puts "legalise: $message; kept $out_dir/${stage}_unlegalised.odb, searching again over a wider window"
  detailed_placement -max_displacement {2000 400}
}

set clock_min_layer M4
set layer_adjustment 0.25
set hold_margin 15
set setup_margin 10
set slew_margin 20

load_backend_stage 4_cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set_global_routing_layer_adjustment $min_layer-$max_layer $layer_adjustment

# Slew, load and long wires are repaired on the placement estimate, ahead of the global route
# and with margins against the detailed route, whose detours the estimate does not see. On the
# global-route parasitics repair_design legalises the design and routes the changed nets again
# after each buffer that it places, which takes hours at the top.
estimate_parasitics -placement
repair_electrical -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
join_fences 0.0
legalise_repairs 5_grt_electrical

# global route, then timing repair on its parasitics
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
# the port budgets' reference registers are picked at the mean arrival with these parasitics
read_constraints
estimate_parasitics -global_routing
repair_timing -setup -repair_tns 100 -setup_margin $setup_margin

# Hold repair and a second slew repair (timing repair can strip the repeaters of long nets) on
# the placement estimate, inside an incremental route that keeps track of the changed nets; on
# the global-route parasitics hold repair, too, legalises and routes again after each buffer.
global_route -start_incremental
estimate_parasitics -placement
repair_hold_with_cell $hold_margin
repair_electrical -max_wire_length $max_wire_length -slew_margin $slew_margin -cap_margin $slew_margin
# the repaired cells are legalised and their nets routed again
join_fences 0.0
legalise_repairs 5_grt
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_incremental.rpt
estimate_parasitics -global_routing

# A second hold pass on the legalised cells, since legalisation moves the first pass's cells and
# their neighbours and takes part of the margin.
global_route -start_incremental
estimate_parasitics -placement
repair_hold_with_cell $hold_margin
join_fences 0.0
legalise_repairs 5_grt_hold
global_route -end_incremental -congestion_report_file $reports/5_grt_congestion_hold.rpt
estimate_parasitics -global_routing

report_backend_stage 5_grt "global route estimate"
save_stage 5_grt
