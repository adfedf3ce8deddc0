source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl
source $flow_dir/eco.tcl

set hold_margin 15
set setup_margin 10
# The nets that repair changes are timed on placement estimates: the first round repaired to
# +11.1 ps and its extraction read -44.4 ps. The second round repairs with that gap as margin.
if {[info exists ::env(FLOW_STAGE)] && $::env(FLOW_STAGE) eq "5_eco2"} {
  set setup_margin 55
}
# the clock-pin slew limit at TT is 60 ps; wire sets these slews, nearly equal at ss and TT
set clock_slew 55
set clock_min_layer M4

# The bank's rounds reroute only the nets that repair touched, around the kept wires of the
# others, and read the routed stage's extraction from its own session (the bank's 5_route.spef
# stage), so the kept wires keep the router's patches. At 53% starting utilisation the default
# of flow/eco.tcl, every wire routed again on the kept guides, went from 16,216 markers to 1,756
# and stood there in its ninth pass (about 85 minutes; run record "Register-block repair and
# the 53% bank").
if {![info exists ::env(FLOW_ECO_REROUTE)]} {
  set ::env(FLOW_ECO_REROUTE) touched
}

# the stage and the database it starts from (a second round starts from the first)
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_eco"}]
set from [expr {[info exists ::env(FLOW_FROM)] ? $::env(FLOW_FROM) : "5_route"}]
set resume [expr {[info exists ::env(FLOW_ECO_RESUME)] && $::env(FLOW_ECO_RESUME) eq "unfilled"}]
load_backend_stage [expr {$resume ? "${stage}_unfilled" : $from}]
# routing layers and the global route's capacities, as in the global route stage
proc route_settings {} {
  global min_layer max_layer clock_min_layer
  set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
  foreach {layer adjustment} {M2 0.6 M3 0.35 M4 0.2 M5 0.1 M6 0.2} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

# eco_round saves the stage's database before extraction; FLOW_ECO_RESUME=unfilled takes the
# routed database of an earlier run and redoes only fill and the rest
if {$resume} {
  eco_finish $stage
} else {
  eco_round $stage [expr {$macro_halo + 0.5}] $hold_margin $setup_margin $clock_slew
}
report_backend_stage $stage "extracted from the routed wires"
