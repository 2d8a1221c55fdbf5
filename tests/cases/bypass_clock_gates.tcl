read_db $::env(ODB)
set block [ord::get_db_block]

# every load of a gated clock takes the gate's own clock instead
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set source [[$inst findITerm CLK] getNet]
  set gated [[$inst findITerm GCLK] getNet]
  if {$source eq "NULL" || $gated eq "NULL"} {
    continue
  }
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm connect $source
      incr moved
    }
  }
}
puts "clock gate loads moved to the ungated clock: $moved"

write_db $::env(DAMAGED)
