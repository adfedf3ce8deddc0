source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

set hold_margin 15
set setup_margin 10
# the clock-pin slew limit at TT is 60 ps; wire sets these slews, nearly equal at ss and TT
set clock_slew 55
set clock_min_layer M4

# the stage and the database it starts from (a second round starts from the first)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_eco"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_route"}]
set resume [expr {[info exists ::env(FLOW_ECO_RESUME)] && $::env(FLOW_ECO_RESUME) eq "unfilled"}]
load_backend_stage [expr {$resume ? "${stage}_unfilled" : $from}]
# routing layers and the global route's capacities, as in the global route stage
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  set_global_routing_layer_adjustment $min_layer-$max_layer 0.25
}

# eco_round saves the stage's database before extraction; FLOW_ECO_RESUME=unfilled takes the
# routed database of an earlier run and redoes only fill and the rest
if {$resume} {
  eco_finish $stage
} else {
  eco_round $stage 0.0 $hold_margin $setup_margin $clock_slew
}
report_backend_stage $stage "extracted from the routed wires"
