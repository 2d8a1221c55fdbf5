# Cells in a window of the top by master, and the signal nets most often met on their pins.
# Used for runs/top_hot_spot.rst with the hot spot's window:
#   ODB=build/kv_write_scheduler/4_cts.odb WINDOW="55 805 90 850" openroad -exit -no_init spot_cells.tcl
foreach name {ODB WINDOW} {
  if {![info exists ::env($name)]} {
    error "spot_cells.tcl needs $name"
  }
}
lassign $::env(WINDOW) x0 y0 x1 y1
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
array set masters {}
array set pins {}
set cells 0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
    continue
  }
  incr cells
  set master [regsub {_ASAP7.*} [[$inst getMaster] getName] {}]
  set masters($master) [expr {([info exists masters($master)] ? $masters($master) : 0) + 1}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set pins([$net getName]) [expr {([info exists pins([$net getName])] ? $pins([$net getName]) : 0) + 1}]
  }
}
if {$cells == 0} {
  error "no cell in the window $::env(WINDOW)"
}
set list {}
foreach master [array names masters] {
  lappend list [list $master $masters($master)]
}
puts "cells in the window: $cells"
puts "by master: [lrange [lsort -integer -decreasing -index 1 $list] 0 15]"
set list {}
foreach net [array names pins] {
  lappend list [list $net $pins($net)]
}
puts "nets with the most pins in the window: [lrange [lsort -integer -decreasing -index 1 $list] 0 9]"
