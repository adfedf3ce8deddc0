# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical timing view, so it is derated 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# drivers and loads
# The bank's timing views are written with port_driver set to "", because a driving cell
# on the clock port would be counted into every arc of the view.
if {![info exists ::port_driver]} {
  set ::port_driver BUFx4_ASAP7_75t_R
}
if {$::port_driver ne ""} {
  set_driving_cell -lib_cell $::port_driver -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# requests, cycle 1
set requests [get_ports {req_valid req_store req_waited req_set req_key req_mask req_data req_age req_lane req_lane_tag}]
set_input_delay {*}$outside -max 900 $requests
set_input_delay {*}$outside -min 0 $requests

# live set broadcast
set broadcast [get_ports {live_vec live_head free_valid free_first free_last}]
set_input_delay {*}$outside -max 700 $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# reset
set_input_delay {*}$outside -max 600 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# responses, cycle 6
set responses [get_ports {rsp_valid rsp_lane rsp_lane_tag rsp_data rsp_mask rsp_replay}]
set_output_delay {*}$outside -max 850 $responses
set_output_delay {*}$outside -min 0 $responses

# mbist
set_input_delay {*}$outside -max 700 [get_ports mbist_start]
set_input_delay {*}$outside -min 0 [get_ports mbist_start]
set_output_delay {*}$outside -max 800 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$outside -min 0 [get_ports {mbist_done mbist_fail}]
