source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

set hold_margin 15
set setup_margin 10
# the clock-pin slew limit at TT is 60 ps; wire sets these slews, nearly equal at ss and TT
set clock_slew 55
set clock_min_layer M4

load_backend_stage 5_route
# routing layers and the global route's capacities, as in the global route stage
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

eco_round 5_eco 0.0 $hold_margin $setup_margin $clock_slew
report_backend_stage 5_eco "extracted from the routed wires"
save_stage 5_eco
