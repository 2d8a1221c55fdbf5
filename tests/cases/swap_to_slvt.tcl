read_db $::env(ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# every standard cell that has an SLVT twin takes it
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_(L|R)$} $name {_ASAP7_75t_SL} twin]} {
    set master [$db findMaster $twin]
    if {$master ne "NULL" && [$inst swapMaster $master]} {
      incr swapped
    }
  }
}
puts "cells swapped to SLVT: $swapped"

write_db $::env(DAMAGED)
