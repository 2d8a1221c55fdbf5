read_db $::env(ODB)
set block [ord::get_db_block]

# walk back from the end of chain 1 to a flop in its middle
set net [[$block findBTerm {scan_out[1]}] getNet]
set flops 0
while {$flops < 100} {
  set driver [[$net getFirstOutput] getInst]
  if {[string match SDFH* [[$driver getMaster] getName]]} {
    incr flops
    set net [[$driver findITerm SI] getNet]
  } else {
    set net [[$driver findITerm A] getNet]
  }
}

# its scan input now takes the flop's own data
set data [[$driver findITerm D] getNet]
[$driver findITerm SI] connect $data
puts "[$driver getName]: SI moved to [$data getName]"

write_db $::env(DAMAGED)
