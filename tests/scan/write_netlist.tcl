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

# Verilog would read a net named like an instance, or like a port bit that it does not reach,
# as that object, so such nets are renamed in the written netlist only.
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {[$block findInst $name] ne "NULL" || ($port ne "NULL" && [$port getNet] ne $net)} {
    $net rename "${name}_net"
    puts "net $name renamed ${name}_net"
  }
}

write_verilog $::env(NETLIST)
