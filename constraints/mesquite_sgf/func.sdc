create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

create_clock -name hclk -period 2000 [get_ports hclk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# mission mode
# test_mode low selects clk for all four groups and hclk for the register block. scan_en low
# leaves the clock gates to their enables and every flop on its functional input.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

set core_clock clk
set fabric_clock hclk
source [file join [file dirname [info script]] common.tcl]

# clk and hclk crossings
# clk and hclk are asynchronous. Every path between them ends in a two-flop synchroniser (the
# mbist request one way, the status bits the other), so it is bounded to one clk period and
# has no hold check.
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

# scan ports, idle in mission mode
set_input_delay {*}$core -max 200 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
# scan_en is held low in mission mode, so every chain's first flop takes its functional input
# and no scan_in bit reaches a register. The banks are timed by their Liberty views, which keep
# the setup arcs of their scan inputs in every mode; those paths are false here (on the first
# routed top they missed setup by 125.4 ps across the die). The scan chain check shows that each
# scan_in port reaches scan-data inputs only: flops' SI pins, lockup latches and the banks' scan inputs.
# Before the chains are stitched the ports drive nothing, and an exception must match a path,
# so it stands only once they have loads. It leaves the hold check: the flow repairs hold
# through these constraints alone, and the same wires carry shift data in capture and shift,
# where a top routed with the hold check cut too missed hold by up to 630 ps into the banks.
# The exception ends at the core clock's endpoints: a chain that starts at a register of the
# register block (on hclk) keeps the crossing's bound above, set_max_delay from clk to hclk,
# which a false path would override (scan_in[96] into u_regs.waiting[1]_reg/SI).
if {[llength [get_pins -quiet -of_objects [get_nets -quiet scan_in*]]]} {
  # setup only: scan_en low deselects every scan-data input in mission mode
  set_false_path -setup -from [get_ports scan_in] -to [get_clocks clk]
}
set_output_delay {*}$core -max 200 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]
