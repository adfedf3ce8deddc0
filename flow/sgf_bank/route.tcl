source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

# Legalisation after repair. Where the diamond search leaves a cell unplaced (DPL-0036, two
# wire repeaters after the bank's global-route repair), the database before legalisation is
# kept for diagnosis and the search runs again over a wider window.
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
# The low layers are kept for pin access: global route used a third of the resources, but
# the detailed route of a flat 0.25 found its markers on m2 and m3. At 53% starting
# utilisation the repaired route overflowed by one track in 46 vertical gcells, along the tag
# arrays and in the compare channels, where m5 is the only vertical layer over the arrays, so
# m3 and m5 give up less.
set layer_adjustments {M2 0.6 M3 0.35 M4 0.2 M5 0.1 M6 0.2}
set hold_margin 15
# margins of the repairs on the global route, against its gap to the routed extraction
set setup_margin 25
set slew_margin 15

load_backend_stage 4_cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route, then repair on its parasitics
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion.rpt
estimate_parasitics -global_routing
repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# timing repair can strip the repeaters of long nets, so slew is repaired once more
repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin

# The repaired cells are legalised and every net is routed again: at 53% starting
# utilisation the incremental route of the repaired nets ran maze iterations for 40 minutes
# without an end.
join_fences [expr {$macro_halo + 0.5}]
legalise_repairs 5_grt
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion_repaired.rpt
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# A second repair on the new route, and the route again. In the bank's first run at 53% the
# repair had reached +0.5 ps on its estimate, the new route read -63.1 ps, and the routed
# bank's extraction -119.9 ps; its first ECO round then changed 776 nets and its detailed
# route did not converge (run record "Register-block repair and the 53% bank"). The margins
# take up part of the gap from the global route to the extraction, so that the ECO rounds
# change fewer nets.
repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
repair_electrical -slew_margin $slew_margin -cap_margin $slew_margin
join_fences [expr {$macro_halo + 0.5}]
legalise_repairs 5_grt
global_route -congestion_iterations 50 -congestion_report_file $reports/5_grt_congestion_repaired2.rpt
estimate_parasitics -global_routing

report_backend_stage 5_grt "global route estimate"
save_stage 5_grt
