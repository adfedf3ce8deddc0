# common.tcl is written for openroad. In sta the thread count comes from the command line,
# and the kit's message filter has another name.
if {[info commands set_thread_count] eq ""} {
  proc set_thread_count {count} {}
  proc suppress_message {tool id} {
    suppress_msg $id
  }
}
set ::env(FLOW_LEVEL) mesquite_sgf
if {![info exists ::env(FLOW_THREADS)]} {
  set ::env(FLOW_THREADS) 1
}
source [file join [file dirname [file normalize [info script]]] .. mesquite_sgf setup.tcl]

proc flat_input {variable default} {
  set path [expr {[info exists ::env($variable)] ? $::env($variable) : $default}]
  if {$path ne "none" && ![file readable $path]} {
    puts "FAIL $::check_name: no file $path ($variable)"
    exit 1
  }
  return $path
}

# one signoff run per level gives the final netlist and one SPEF per corner
proc signoff_spef {level corner} {
  set folder $::root/build/signoff/$level/parasitics
  set found [lsearch -all -inline -glob -nocase [glob -nocomplain -tails -directory $folder *.spef] *$corner*]
  if {[llength $found] != 1} {
    puts "FAIL $::check_name: no single $corner SPEF in $folder (found: $found)"
    exit 1
  }
  return $folder/[lindex $found 0]
}

set corner $::env(CHECK_CORNER)
if {$corner ni {ss ff}} {
  puts "FAIL $check_name: CHECK_CORNER is $corner, not ss or ff"
  exit 1
}
set top_netlist [flat_input CHECK_TOP_NETLIST $root/build/signoff/mesquite_sgf/layout/final.v]
set bank_netlist [flat_input CHECK_BANK_NETLIST $root/build/signoff/sgf_bank/layout/final.v]
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) eq "none"} {
  set top_spef none
  set bank_spef none
} else {
  foreach {variable level} {CHECK_TOP_SPEF mesquite_sgf CHECK_BANK_SPEF sgf_bank} {
    if {![info exists ::env($variable)]} {
      set ::env($variable) [signoff_spef $level $corner]
    }
  }
  set top_spef [flat_input CHECK_TOP_SPEF ""]
  set bank_spef [flat_input CHECK_BANK_SPEF ""]
}

# the bank is linked as logic from its own netlist, never from its timing view
foreach file [liberty_files $corner] {
  read_liberty $file
}
read_verilog $top_netlist
read_verilog $bank_netlist
link_design mesquite_sgf

# The bank instances are the cells of the bank's module: the clock stage's buffer beside each
# bank's clock pin is named after its bank (u_bank0_clock), so a name pattern counts 16.
set banks [get_cells -filter "ref_name == sgf_bank" *]
if {[llength $banks] != 8} {
  puts "FAIL $check_name: [llength $banks] bank instances, not 8"
  exit 1
}
foreach bank $banks {
  set name [get_full_name $bank]
  if {[get_property $bank is_hierarchical] ne "1" || [llength [get_cells $name/*]] == 0} {
    puts "FAIL $check_name: $name is not linked as logic"
    exit 1
  }
}

if {$top_spef ne "none"} {
  read_spef $top_spef
  foreach bank $banks {
    read_spef -path [get_full_name $bank] $bank_spef
  }
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially} $annotation -> count listed partial]} {
    puts "FAIL $check_name: parasitic annotation report not understood"
    exit 1
  }
  # unread inputs drive nothing and have no parasitics; a driver with loads must have them
  set loaded {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    if {[get_ports -quiet $name] ne ""} {
      set net [get_nets -quiet $name]
    } elseif {[get_pins -quiet $name] ne ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    } else {
      lappend loaded $name
      continue
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend loaded $name
    }
  }
  puts "parasitics: $count unannotated drivers, [llength $loaded] of them with loads; $partial partially annotated"
  if {[llength $loaded]} {
    puts "FAIL $check_name: [llength $loaded] drivers with loads have no parasitics, such as [lrange $loaded 0 2]"
    exit 1
  }
}

# The SDC picks the registers nearest the mean arrival once the tree is built, as sign-off
# reads it, among the top's registers alone (port_budget_skip_instances, read by the SDC): with
# the banks' registers in the mean, the reference moved 15 ps later and the port paths read
# budgets that are not the top's. Netlists from before the tree can be read with ideal clocks (CHECK_CLOCKS=ideal),
# which proves the mechanics only. The top's SDC has no register file of its own, so the
# banks' 10% derate on the typical-only macro is added here.
set ::clock_tree_built [expr {!([info exists ::env(CHECK_CLOCKS)] && $::env(CHECK_CLOCKS) eq "ideal")}]
set ::port_budget_skip_instances [lmap bank $banks {get_full_name $bank}]
proc read_mode {mode} {
  read_sdc $::root/constraints/mesquite_sgf/$mode.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]
}
