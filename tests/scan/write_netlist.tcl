read_db $::env(ODB)
set block [ord::get_db_block]

# physical-only cells
set removed 0
foreach inst [$block getInsts] {
  set signal 0
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
    }
  }
  if {!$signal} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "physical-only cells removed: $removed"

write_verilog $::env(NETLIST)
