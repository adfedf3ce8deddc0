source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_floorplan
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer

# cells first, then the ports beside them
global_placement -skip_io -density $place_density
place_ports
global_placement -density $place_density

source $flow_dir/scan_stitch.tcl

report_stage 3_gplace
save_stage 3_gplace
