source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner $::env(FLOW_CORNER)
# The views come from the final database, into the folder views. The plan views
# (FLOW_BLOCK_VIEWS=plan_views, from FLOW_ABSTRACT_SOURCE=4_cts) come from estimated parasitics,
# so that the top can be placed and routed while the bank is in its ECO rounds; the top is then
# timed and repaired again on the final views.
set views $out_dir/[expr {[info exists ::env(FLOW_BLOCK_VIEWS)] ? $::env(FLOW_BLOCK_VIEWS) : "views"}]
file mkdir $views
set source [expr {[info exists ::env(FLOW_ABSTRACT_SOURCE)] ? $::env(FLOW_ABSTRACT_SOURCE) : "6_final"}]
set routed [expr {$source in {6_final 5_route 5_eco}}]

if {$corner eq "lef"} {
  read_db $out_dir/$source.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  # The obstructions cover the whole die on every layer they name. Bloated to the occupied
  # area, they followed the routed wires: the routed bank's reached 0.24 um from the die's edge
  # where the placed bank's stopped 2.0 um short, so a top routed on the early view could have
  # wires over the final bank's. Over the whole die, the view is the same from any stage.
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set box [format "RECT  %.3f %.3f %.3f %.3f ;" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  set handle [open $views/$top.lef]
  set lines [split [read $handle] \n]
  close $handle
  set in_obs 0
  set rewritten 0
  set out {}
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
      set in_obs 0
    } elseif {$in_obs && [regexp {^(\s*)RECT } $line -> indent]} {
      set line "$indent$box"
      incr rewritten
    }
    lappend out $line
  }
  if {$rewritten == 0} {
    error "abstract: no obstruction in $views/$top.lef"
  }
  set handle [open $views/$top.lef w]
  puts -nonewline $handle [join $out \n]
  close $handle
  exit
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# No driving cell either, since one on the clock port would be counted into every arc.
set ::port_driver ""
set ::clock_tree_built 1
read_libraries $corner
read_db $out_dir/$source.odb
read_sdc $::env(FLOW_SDC)
set_timing_model
if {!$routed} {
  estimate_parasitics -placement
  write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
  exit
}

# Parasitics of the routed bank, taken into the timer through a SPEF file. Handed over by
# extract_parasitics alone, the timer saw about a third of the wire capacitance (the bank's
# worst setup path read +425.8 ps against -92.5 ps through the file, as sign-off reads it).
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out_dir/6_final_$corner.spef
read_spef $out_dir/6_final_$corner.spef
write_timing_model -library_name ${top}_$corner -cell_name $top $views/${top}_$corner.lib
