read_db $::env(ODB)
set block [ord::get_db_block]
set file [open $::env(BOXES) w]

proc box_line {file kind box} {
  puts $file "$kind [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}

box_line $file die [$block getDieArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    set kind tap
  } elseif {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    set kind cell_$vt
  } else {
    continue
  }
  box_line $file $kind [$inst getBBox]
}
foreach blockage [$block getBlockages] {
  box_line $file [expr {[$blockage isSoft] ? "soft" : "hard"}] [$blockage getBBox]
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      box_line $file pin $box
    }
  }
}
close $file
