source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

# Detailed route of the ECO stage's changed nets on its global route (flow/mesquite_sgf/eco.tcl),
# the other wires kept, then fill and supplies.
# On the routed top, detailed_route can stop at its first iteration with DRT-1231 (a pin without
# an access point) on a pin whose net the ECO did not touch, even on the routed database with no
# change at all; with that net's wire destroyed in a new session the pin routes. So a DRT-1231
# ends the session with exit code 3, make adds the pin to the stage's list (FLOW_REROUTE_LIST)
# and starts the route again in a new session, which destroys the wire of each listed pin's net
# first.
set stage [expr {[info exists ::env(FLOW_STAGE)] ? $::env(FLOW_STAGE) : "5_eco"}]
set list $::env(FLOW_REROUTE_LIST)
set clock_min_layer M4

load_backend_stage ${stage}_grt
set block [ord::get_db_block]
# the list names pins as the router does (instance names with escaped brackets)
set pins {}
if {[file readable $list]} {
  set handle [open $list]
  set pins [lsearch -all -inline -not [split [read $handle] \n] {}]
  close $handle
}
foreach pin_name $pins {
  set iterm [$block findITerm $pin_name]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco_route: no connected pin $pin_name from $list"
  }
  set net [$iterm getNet]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts "eco_route: $pin_name, wire of net [$net getName] destroyed"
}
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
# The router's error carries only its code, so make reads the pin from the log.
if {[catch {detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1} message]} {
  if {$message eq "DRT-1231"} {
    puts "eco_route: a pin without an access point (DRT-1231); make puts its net on $list"
    exit 3
  }
  error $message
}
write_db $out_dir/${stage}_unfilled.odb
check_antennas -report_file $reports/${stage}_antenna.rpt
filler_placement $filler_cells
global_connect
check_placement
estimate_parasitics -placement
report_backend_stage $stage "placement estimate (the stage's extraction follows in its own session)"
save_stage $stage
