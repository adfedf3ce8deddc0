# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# drivers and loads
# Timing views for the next level are written with port_driver set to "", because a driving
# cell on a clock port would be counted into every arc of the view.
if {![info exists ::port_driver]} {
  set ::port_driver BUFx4_ASAP7_75t_R
}
if {$::port_driver ne ""} {
  set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# asynchronous resets
# rst_n and hresetn are asynchronous and each enters a two-flop synchroniser, so they have no
# hold check and their delay is bounded to one mission period of the synchroniser's clock.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]
set_false_path -hold -from [get_ports {rst_n hresetn}]

source /opt/signoff/sdc.tcl
# The port budgets are the top's: sign-off measures the mean clock arrival on the top's registers,
# the banks being blocks there. Flat timing of the whole hierarchy (the project's own check) links
# the banks as logic, and names their instances in port_budget_skip_instances, so that the same
# registers, and no bank register, set the budgets' reference there too.
if {[info exists ::port_budget_skip_instances]} {
  if {[info commands ::clock_arrival::latencies_all] ne ""} {
    rename ::clock_arrival::latencies_all ""
  }
  rename ::clock_arrival::latencies ::clock_arrival::latencies_all
  proc ::clock_arrival::latencies {{skip {}}} {
    set kept {}
    dict for {clock pins} [::clock_arrival::latencies_all $skip] {
      dict for {pin corners} $pins {
        set name [sta::get_full_name $pin]
        if {[lindex [split $name /] 0] ni $::port_budget_skip_instances} {
          dict set kept $clock $pin $corners
        }
      }
    }
    return $kept
  }
}
set core [at_mean_arrival $core_clock]
set fabric [at_mean_arrival $fabric_clock]

# lanes
set lane_inputs [get_ports {lane_req_valid lane_req_store lane_req_addr lane_req_mask lane_req_data lane_req_age lane_req_tag}]
set lane_outputs [get_ports {lane_req_ready lane_rsp_valid lane_rsp_data lane_rsp_mask lane_rsp_replay lane_rsp_tag}]
set_input_delay {*}$core -max 810 $lane_inputs
set_input_delay {*}$core -min 0 $lane_inputs
set_output_delay {*}$core -max 810 $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs

# commit and squash
set retire [get_ports {commit_valid commit_ssn squash_valid squash_ssn}]
set_input_delay {*}$core -max 550 $retire
set_input_delay {*}$core -min 0 $retire

# ahb-lite
set ahb_inputs [get_ports {ahb_sel ahb_addr ahb_trans ahb_write ahb_size ahb_burst ahb_prot ahb_wdata ahb_ready}]
set ahb_outputs [get_ports {ahb_readyout ahb_rdata ahb_resp}]
set_input_delay {*}$fabric -max 900 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs
set_output_delay {*}$fabric -max 900 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs
