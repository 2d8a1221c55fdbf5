# Repair and the tree builder put buffers on the straight line over a slice, where there are no
# rows and the legalizer's search does not reach. Each is moved to the channel on the nearer side
# of its slice first.
proc move_off_slices {} {
  set block [ord::get_db_block]
  set clearance [expr {round(1.35 * [$block getDbUnitsPerMicron])}]
  set slices {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend slices [$inst getBBox]
    }
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach slice $slices {
      if {$x > [$slice xMin] && $x < [$slice xMax] && $y > [$slice yMin] && $y < [$slice yMax]} {
        if {$y - [$slice yMin] < [$slice yMax] - $y} {
          $inst setLocation [$box xMin] [expr {[$slice yMin] - $clearance}]
        } else {
          $inst setLocation [$box xMin] [expr {[$slice yMax] + $clearance}]
        }
        incr moved
        break
      }
    }
  }
  puts "cells moved off the slices: $moved"
}
