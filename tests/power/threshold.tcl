read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set limit 35.0

# physical-only cells (taps, fill) have no signal pin and are not counted
set counts [dict create L 0 R 0 SL 0]
set other 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set logic 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  } else {
    incr other
  }
}

set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL] + $other}]
set share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
puts [format "%-20s cells %6d  LVT %6d  RVT %6d  SLVT %6d  other %d" $level $cells \
  [dict get $counts L] [dict get $counts R] [dict get $counts SL] $other]
puts [format "%-20s SLVT %5.1f%%  limit %.0f%%" $level $share $limit]
if {$cells == 0 || $share > $limit} {
  puts "SLVT FAIL $level"
  exit 1
}
puts "SLVT PASS $level"
