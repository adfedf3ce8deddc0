create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 300 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# shift
# scan_en high forces every clock gate open, holds the register file enables low and puts
# every flop on its scan input. test_mode stays high as in capture.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

source [file join [file dirname [info script]] common.tcl]

# scan ports
set_input_delay {*}$outside -max 4500 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 4500 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
