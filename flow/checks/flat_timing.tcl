set check_name flat_timing
source [file join [file dirname [file normalize [info script]]] flat_load.tcl]

set mode $::env(CHECK_MODE)
if {$mode ni {func capture shift}} {
  puts "FAIL flat_timing: CHECK_MODE is $mode, not func, capture or shift"
  exit 1
}
read_mode $mode

# worst slack over every endpoint, then over the register endpoints inside the banks
proc worst {pins side} {
  set ends [find_timing_paths -to $pins -path_delay $side -group_path_count 1]
  if {![llength $ends]} {
    return 1e30
  }
  return [get_property [lindex $ends 0] slack]
}

set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set bank_names [lmap bank $banks {get_full_name $bank}]
set bank_pins {}
foreach pin [all_registers -data_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $bank_names} {
    lappend bank_pins $pin
  }
}
set bank_setup [worst $bank_pins max]
set bank_hold [worst $bank_pins min]

set folder $root/build/checks/flat
if {[info exists ::env(CHECK_REPORTS)]} {
  set folder $::env(CHECK_REPORTS)
}
file mkdir $folder
report_checks -path_delay max -group_path_count 3 -format full -digits 1 > $folder/${mode}_${corner}_setup.rpt
report_checks -path_delay min -group_path_count 3 -format full -digits 1 > $folder/${mode}_${corner}_hold.rpt

if {$setup > 1e20 || $hold > 1e20} {
  puts "FAIL flat_timing: $mode $corner has no constrained path"
  exit 1
}
set parasitics [expr {$top_spef eq "none" ? "no parasitics, mechanics only" : "spef [file tail $top_spef] and 8 x [file tail $bank_spef]"}]
if {!$::clock_tree_built} {
  append parasitics ", ideal clocks"
}
set figures [format "%s %s: setup %.1f ps, hold %.1f ps; bank registers setup %.1f ps, hold %.1f ps (%s)" \
  $mode $corner $setup $hold $bank_setup $bank_hold $parasitics]
if {$setup < 0 || $hold < 0} {
  puts "FAIL flat_timing: $figures"
  exit 1
}
puts "pass flat_timing: $figures"
