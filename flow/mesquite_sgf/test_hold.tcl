source [file join [file dirname [file normalize [info script]]] setup.tcl]
source $flow_dir/backend.tcl

# Hold endpoints of one test mode (FLOW_MODE: capture or shift) on a routed database and its
# extraction, for the ECO stage, which repairs them in a session timed in func (one session
# holds one set of constraints: the port budgets' reference pins cannot be read twice).
# In capture every group takes its own test clock, all four pulsed together, so paths from
# group 0's registers into the banks of other groups see the skew between the group trees;
# in both test modes the port budgets are taken on test_clk0's registers. The func stages see
# neither. Each line gives an endpoint, a corner and its hold slack in ps, for every endpoint
# with less than the margin.
set mode $::env(FLOW_MODE)
set from $::env(FLOW_FROM)
set stage $::env(FLOW_STAGE)
set margin 8
# a bank's pins up to the larger margin of flow/mesquite_sgf/eco.tcl (test_hold_bank_margin)
set bank_margin 20

define_corners {*}$backend_corners
foreach corner $backend_corners {
  foreach file [level_liberty_files $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $out_dir/$from.odb
set ::clock_tree_built 1
foreach corner $backend_corners {
  read_spef -corner $corner $out_dir/$from.spef
}
# the mode's constraints as sign-off reads them, scan_en and test_mode held by case analysis
read_sdc $root/constraints/mesquite_sgf/$mode.sdc
set_cell_limits
set_timing_model

set list $reports/${stage}_${mode}_hold.txt
set handle [open $list.new w]
puts $handle "# hold endpoints of mode $mode on $from with less than $margin ps, at a bank's pins\
  $bank_margin ps: pin corner slack_ps"
set count 0
foreach corner $backend_corners {
  set worst [sta::worst_slack -corner $corner -min]
  puts [format "test_hold: %s %s hold %.1f" $mode $corner $worst]
  puts $handle [format "# %s worst %.1f" $corner $worst]
  foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                      -endpoint_path_count 1 -slack_max [expr {max($margin, $bank_margin)}]] {
    set slack [sta::time_sta_ui [$path_end slack]]
    set pin [$path_end pin]
    set on_bank [expr {[get_property [get_cells -of_objects $pin] ref_name] eq "sgf_bank"}]
    if {$slack >= ($on_bank ? $bank_margin : $margin)} {
      continue
    }
    puts $handle [format "%s %s %.2f" [get_full_name $pin] $corner $slack]
    incr count
  }
}
close $handle
file rename -force $list.new $list
puts "test_hold: $count endpoint corners under $margin ps ($bank_margin ps at a bank) written to $list"
