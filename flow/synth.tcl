yosys -import

set top $::env(FLOW_LEVEL)
set out_dir $::env(FLOW_OUT)
set reports $out_dir/reports
file mkdir $reports
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries at ss, low vt first: it gives the flops
set vt_tags {LVT RVT SLVT}
set liberty {}
foreach vt $vt_tags {
  lappend liberty {*}[glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${vt}_SS_nldm_2*.lib.gz]
  lappend liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set liberty [lsearch -all -inline -not $liberty *SIMPLE_RVT_SS_nldm_250407*]
set macro_liberty $lib_dir/fakeregfile_64x64.lib
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# cell views for instances in the rtl and for the checks after mapping
foreach lib [concat $liberty $macro_liberty] {
  read_liberty -lib $lib
}

# rtl
set sources {}
set list [open $::env(FLOW_RTL_LIST)]
foreach line [split [read $list] \n] {
  set line [string trim $line]
  if {$line ne "" && ![string match #* $line]} {
    lappend sources $::env(FLOW_ROOT)/$line
  }
}
close $list

# the hardened bank is a black box at the top
set blackboxes [expr {$top eq "mesquite_sgf" ? "sgf_bank" : ""}]
set slang_args {}
foreach module $blackboxes {
  lappend slang_args --blackboxed-module $module
}
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$slang_args {*}$sources
setattr -unset init
hierarchy -check -top $top

# Clock multiplexers keep their own gates, named after their instance, so that the
# floorplan can find and place them; flattened, abc shares their terms.
set clock_muxes [tee -q -s result.string select -list-mod sgf_clock_mux$*]
if {[string trim $clock_muxes] ne ""} {
  setattr -mod -set keep_hierarchy 1 sgf_clock_mux$*
}

# Copies of the free range are equal registers, which the generic passes would merge back
# into one; they stay apart as modules until mapping is done.
set register_copies [tee -q -s result.string select -list-mod sgf_free_copy$*]
if {[string trim $register_copies] ne ""} {
  setattr -mod -set keep_hierarchy 1 sgf_free_copy$*
}

# generic synthesis
synth -flatten -top $top -noabc
opt -purge

# flops: only those with a scan twin
set flop_dont_use {}
foreach pattern {*DFFHQx4* *DFFLQ* *DFFASRHQN* *DHL* *DLL* *SDF* *ICG*} {
  lappend flop_dont_use -dont_use $pattern
}
dfflegalize -cell {$_DFF_P_} 01
yosys rename -wire -suffix _reg
dfflibmap -liberty $flop_liberty {*}$flop_dont_use
opt

# logic at ss across three vt; no adder map, so carries stay in plain gates
set abc_args {}
foreach lib $liberty {
  lappend abc_args -liberty $lib
}
# At the top, four complex gates are left out for pin access: in the bank's detailed route
# they carried 0.2 to 1.2 markers each on m2, against 0.06 for AO21x1. The bank keeps them.
# Without them its netlist grew by 5% and m4 overflowed in global route beside the register
# files' pin edges (707 gcell edges before the congestion iterations, GRT-0232 after repair);
# with them its detailed route had converged in five passes.
set pin_access_gates {AO221x1_* AO222x2_* OA222x2_* OA33x2_*}
if {$top eq "sgf_bank"} {
  set pin_access_gates {}
}
foreach pattern [concat {*x1p*_ASAP7* *xp*_ASAP7* *SDF* *ICG* *DFF* *DHL* *DLL*} $pin_access_gates] {
  lappend abc_args -dont_use $pattern
}
setundef -zero
# without a constraint file abc adds no buffer chains of its own; placement repair buffers by distance
abc -D $::env(FLOW_CLOCK_PS) {*}$abc_args

# slang hands the black box its local parameters, which the netlist must not carry
foreach module $blackboxes {
  set dump [tee -q -s result.string dump t:$module]
  foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}

if {[string trim $clock_muxes] ne ""} {
  yosys rename -enumerate -pattern gate_% sgf_clock_mux$*
  setattr -mod -unset keep_hierarchy sgf_clock_mux$*
  flatten
}
if {[string trim $register_copies] ne ""} {
  setattr -mod -unset keep_hierarchy sgf_free_copy$*
  flatten
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# cell count before anything else
set stat_args {}
foreach lib [concat $liberty $macro_liberty] {
  lappend stat_args -liberty $lib
}
tee -q -o $reports/1_synth_stat.txt stat {*}$stat_args
set cells [llength [split [string trim [tee -q -s result.string select -list t:* t:fakeregfile_64x64 t:sgf_bank %d]] \n]]
set macros [llength [split [string trim [tee -q -s result.string select -list t:fakeregfile_64x64 t:sgf_bank]] \n]]
set flops [llength [split [string trim [tee -q -s result.string select -list t:DFFHQN*]] \n]]
set others [string trim [tee -q -s result.string select -list t:DFF* t:DFFHQN* %d]]
if {$others ne ""} {
  error "flops without a scan twin: $others"
}
set handle [open $reports/1_synth.rpt w]
puts $handle "cells $cells"
puts $handle "flops $flops"
puts $handle "macros $macros"
close $handle
puts "synthesised $top: $cells cells, $flops flops, $macros macros"

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
