create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# mission mode
# test_mode low lets the register files drive their read data, and scan_en low leaves the
# clock gates to their enables and every flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# scan ports, idle in mission mode
set_input_delay {*}$outside -max 850 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 850 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
