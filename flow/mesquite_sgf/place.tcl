source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 3_gplace
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# ports get their own buffers, then repair at ss with placement parasitics
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_electrical -max_wire_length $max_wire_length
join_fences 0.0
detailed_placement
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
# timing repair leaves a few slew misses behind
repair_electrical -max_wire_length $max_wire_length
join_fences 0.0
detailed_placement
optimize_mirroring
check_placement

report_stage 3_place
save_stage 3_place
