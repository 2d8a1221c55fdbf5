# The legalizer moves any placed cell, the clock tree's too, and the incremental router then routes
# the moved cells' nets again. In the first run of this stage the legalizations after design repair
# moved the delay buffers on slice 2's clock feed, and their new routes made the slice's clock
# 124 ps later at SS; its input ports then missed hold by 98 ps, and 1,056 hold buffers crowded
# the I/O column until legalization failed. The cells that drive a clock net are locked while
# the repairs legalize. The tree stage's repairs now legalize the same way: in run U, after that
# stage's repairs and legalizations (3,642 hold buffers, 13,000 um of displacement), the delay
# buffers on channel 2's feed ran up to 16 ps slower each, that channel's flops came 118 ps later
# than in the tree as built, and its input ports missed hold by 70.9 ps.
proc clock_drivers {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        lappend cells $inst
        break
      }
    }
  }
  return $cells
}

proc legalize {{failed_db ""}} {
  set locked [clock_drivers]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  move_off_slices
  set failed [catch {detailed_placement -max_displacement {60 30}} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$failed} {
    if {$failed_db ne ""} {
      write_db $failed_db
    }
    error "legalization after repair failed: $message"
  }
  puts "legalized with [llength $locked] clock drivers locked"
}
