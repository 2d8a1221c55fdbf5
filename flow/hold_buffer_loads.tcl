# Counts the kit's hold buffers (HB*) of a placed database by what their chains end on: the
# master and pin of each load that is not itself a hold buffer. Prints one line for each kind.
#   ODB=... MACRO_LEFS=... PLATFORM_DIR=... openroad -exit -no_init flow/hold_buffer_loads.tcl
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]
set kinds [dict create]
set count 0
foreach inst [$block getInsts] {
  if {![string match HB* [[$inst getMaster] getName]]} {
    continue
  }
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isOutputSignal]} {
        continue
      }
      set master [[$load getInst] getMaster]
      if {[string match HB* [$master getName]]} {
        continue
      }
      if {[$master isBlock]} {
        set kind "[$master getName]/[regsub {\[.*} [[$load getMTerm] getName] {}]"
      } else {
        set kind "[regsub {x[0-9].*$} [$master getName] {}]/[[$load getMTerm] getName]"
      }
      dict incr kinds $kind
    }
  }
}
puts "hold buffers: $count"
foreach {kind n} [lsort -stride 2 -index 1 -integer -decreasing [dict get $kinds]] {
  puts [format "  %-24s %6d" $kind $n]
}
