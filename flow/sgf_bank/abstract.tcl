source [file join [file dirname [file normalize [info script]]] setup.tcl]

set corner $::env(FLOW_CORNER)
set views $out_dir/views
file mkdir $views

if {$corner eq "lef"} {
  read_db $out_dir/3_place.odb
  write_abstract_lef -bloat_occupied_layers $views/$top.lef
  exit
}

# One corner a session: with several loaded, every view takes the slow clock-to-output.
# No driving cell either, since one on the clock port would be counted into every arc.
set ::port_driver ""
read_libraries $corner
read_db $out_dir/3_place.odb
read_sdc $::env(FLOW_SDC)
set_timing_model
estimate_parasitics -placement
set view $views/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $view

# Until the bank has its clock tree, both levels are timed with ideal clocks, so the view
# carries no insertion delay. The unbuffered gated clocks would otherwise give the clock pin
# over a nanosecond of it, which the top subtracts from every output arc.
set handle [open $view]
set text [read $handle]
close $handle
set arcs [regexp -all {_clock_tree_path;} $text]
set zeroed [regsub -all {(timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*(")} $text {\10.00000\20.00000\3} text]
if {$zeroed != $arcs} {
  error "$view: $zeroed of $arcs clock tree arcs set to zero"
}
set handle [open $view w]
puts -nonewline $handle $text
close $handle
