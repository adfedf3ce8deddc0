# group g shifts 2.5 ns after group g-1
create_clock -name test_clk0 -period 10000 -waveform {0 5000} [get_ports test_clk0]
create_clock -name test_clk1 -period 10000 -waveform {2500 7500} [get_ports test_clk1]
create_clock -name test_clk2 -period 10000 -waveform {5000 10000} [get_ports test_clk2]
create_clock -name test_clk3 -period 10000 -waveform {7500 12500} [get_ports test_clk3]
set_clock_uncertainty -setup 300 [get_clocks test_clk*]
set_clock_uncertainty -hold 8 [get_clocks test_clk*]

# shift
# test_mode high puts every group on its test clock and the register block on group 0.
# scan_en high forces the clock gates open and puts every flop on its scan input.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

set core_clock test_clk0
set fabric_clock test_clk0
source [file join [file dirname [info script]] common.tcl]

# scan ports
# Chains 12b to 12b+11 run through bank b, which is in group b mod 4, and chains 96 to 103
# through the top's own flops in group 0.
for {set group 0} {$group < 4} {incr group} {
  set chains {}
  foreach bank [list $group [expr {$group + 4}]] {
    for {set chain [expr {12 * $bank}]} {$chain < 12 * ($bank + 1)} {incr chain} {
      lappend chains $chain
    }
  }
  if {$group == 0} {
    lappend chains 96 97 98 99 100 101 102 103
  }
  set group_clock [at_mean_arrival test_clk$group]
  set inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$group_clock -max 4000 $inputs
  set_input_delay {*}$group_clock -min 0 $inputs
  set_output_delay {*}$group_clock -max 4000 $outputs
  set_output_delay {*}$group_clock -min 0 $outputs
}
