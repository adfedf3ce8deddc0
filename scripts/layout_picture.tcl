# dumps rows, cells, SRAMs, other macros, blockages and pins of a database for scripts/layout_picture.py
# usage: DB=... OUT=... openroad -exit -no_init scripts/layout_picture.tcl
read_db $::env(DB)
set block [ord::get_db_block]
set out [open $::env(OUT) w]

set die [$block getDieArea]
puts $out "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"

foreach row [$block getRows] {
  set box [$row getBBox]
  puts $out "row [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  set box [$inst getBBox]
  set master [$inst getMaster]
  if {[string match fakeregfile* [$master getName]]} {
    set kind sram
  } elseif {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAP* [$master getName]]} {
    set kind tap
  } else {
    set kind cell
  }
  puts $out "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]"
}

foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out "blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      puts $out "pin [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
}
close $out
