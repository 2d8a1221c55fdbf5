read_db $::env(ODB)
set block [ord::get_db_block]
set level [$block getName]
set limit 90.0

# a clock pin is gated when its net, through buffers and inverters, comes from a clock gate
proc behind_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[$driver getInst] getMaster]
    if {[string match ICG* [$master getName]]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      return 0
    }
    set net NULL
    foreach input [[$driver getInst] getITerms] {
      if {[$input isInputSignal]} {
        set net [$input getNet]
      }
    }
  }
  return 0
}

# own flops
set flops 0
set gated 0
set slices {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    if {[$master getName] eq "kv_slice"} {
      lappend slices $inst
    }
    continue
  }
  if {![regexp {^(DFF|SDF|ASYNC_DFF)} [$master getName]]} {
    continue
  }
  incr flops
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [behind_gate $clock]} {
    incr gated
  }
}
set file [open $::env(OUT)/gating_$level.txt w]
puts $file "$flops $gated"
close $file

# a slice's flops count as gated when its clock pin comes from one of the top's gates
set slice_flops 0
set slice_gated 0
if {[llength $slices] > 0} {
  set counts [open $::env(SLICE_COUNTS)]
  set per_slice [lindex [read $counts] 0]
  close $counts
  foreach slice $slices {
    incr slice_flops $per_slice
    if {[behind_gate [$slice findITerm clk]]} {
      incr slice_gated $per_slice
    } else {
      puts "[$slice getName]: clock pin not behind a clock gate"
    }
  }
  puts [format "%-20s flops %6d  behind a clock gate %6d  %5.1f%%" "$level own" $flops $gated [expr {100.0 * $gated / max(1, $flops)}]]
  puts [format "%-20s flops %6d  behind a clock gate %6d  (%d slices)" "$level slices" $slice_flops $slice_gated [llength $slices]]
}

set total [expr {$flops + $slice_flops}]
set share [expr {100.0 * ($gated + $slice_gated) / max(1, $total)}]
puts [format "%-20s flops %6d  behind a clock gate %6d  %5.1f%%  limit %.0f%%" $level $total [expr {$gated + $slice_gated}] $share $limit]
if {$total == 0 || $share < $limit} {
  puts "GATING FAIL $level"
  exit 1
}
puts "GATING PASS $level"
