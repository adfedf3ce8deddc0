source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

set hold_margin 15
set clock_min_layer M4

load_backend_stage 5_route
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# parasitics of the routed wires
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# repair on the routed parasitics, then route what changed
remove_stage_fillers
global_route -start_incremental
repair_electrical -max_wire_length $max_wire_length
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin $hold_margin
# timing repair can strip the repeaters of long nets, so slew is repaired once more
repair_electrical -max_wire_length $max_wire_length
detailed_placement
global_route -end_incremental
detailed_route -output_drc $reports/5_eco_drc.rpt -verbose 1

# fill and supplies
filler_placement $filler_cells
global_connect
check_placement

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_backend_stage 5_eco "extracted from the routed wires"
save_stage 5_eco
