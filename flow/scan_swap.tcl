set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# serial inputs stay low until the chains are stitched after placement
set tie [odb::dbInst_create $block [$db findMaster TIELOx1_ASAP7_75t_L] scan_tie_low]
set tie_net [odb::dbNet_create $block scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
  error "$left flops have no scan twin"
}
puts "scan swap: $swapped flops"
