# A net that bears an instance's name is renamed before the routed top is extracted and written.
# Run W's enable trees (flow/top_enable_trees.tcl of commit 0651d62) gave each new inverter and
# its output net one name; Yosys then stopped on the final netlist ("Cannot add cell ... because
# a signal with the same name was already created") and OpenSTA read the SPEF's internal nodes of
# those nets as pins of the inverters (STA-1652). The rename changes no wire.
source $::env(FLOW_DIR)/load.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} {
    continue
  }
  set new ${name}_net
  if {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} {
    error "net $name: the name $new is taken"
  }
  $net rename $new
  incr renamed
}
puts "nets renamed apart from instances of the same name: $renamed"
write_db $out/$::env(ECO_OUT).odb
