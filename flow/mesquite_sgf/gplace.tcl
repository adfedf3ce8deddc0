source [file join [file dirname [file normalize [info script]]] setup.tcl]

load_stage 2_floorplan
set_routing_layers -signal $min_layer-$max_layer -clock M4-$max_layer
# Port budgets count from the registers' mean clock arrival, and a port path gets no common-path
# credit between its reference register and its own register: with the 5% early and late derates
# on the registers' latency at ss, a lane_req_addr path into a head_bank register loses about
# 10% of the latency (a reference clocked late, the register early). Before the tree the clock
# is ideal and that loss is not seen, so timing-driven placement weighs the port paths with
# their maximum delays raised by it, as placement repair does (place.tcl). The lane ports' head and tail registers, which capture a
# hash of the request address, stay in the spine by the request crossbar.
set port_latency_margin 75
# Every reading of the constraints in this stage (repair reads them again) takes the margin.
rename ::read_constraints ::read_constraints_as_signed
proc ::read_constraints {} {
  foreach command {set_input_delay set_output_delay} {
    rename ::$command ::flow_$command
    proc ::$command {args} "port_margin_delay ::flow_$command $::port_latency_margin \$args"
  }
  set failed [catch {read_constraints_as_signed} message]
  foreach command {set_input_delay set_output_delay} {
    rename ::$command {}
    rename ::flow_$command ::$command
  }
  if {$failed} {
    error $message
  }
}
# the delay is the one argument that is neither an option nor an option's value
proc port_margin_delay {command margin arguments} {
  if {"-max" in $arguments} {
    set skip 0
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {$skip} {
        set skip 0
      } elseif {$word in {-clock -reference_pin}} {
        set skip 1
      } elseif {[string is double -strict $word]} {
        lset arguments $i [expr {$word + $margin}]
        break
      } elseif {![string match -* $word]} {
        error "place: no delay in $command $arguments"
      }
    }
  }
  $command {*}$arguments
}
read_constraints

# cells first, then the ports beside them
global_placement -skip_io -density $place_density
place_ports
global_placement -density $place_density -timing_driven

# scan stitching and the report read the budgets as signed off
rename ::read_constraints {}
rename ::read_constraints_as_signed ::read_constraints
read_constraints
source $flow_dir/scan_stitch.tcl

# supplies of the repair buffers
global_connect

report_stage 3_gplace
save_stage 3_gplace
