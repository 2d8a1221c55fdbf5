# Where the write-port crossbar lies in the top's center band: the combinational cells in the
# fan-in of the write ports' registers (walked back from their D pins to the first register, slice
# or port), the write ports' registers, and the queue-head registers that feed them, counted in
# 8 by 10 um bins by their centre, north row first. Used for runs/run_ab.rst:
#   ODB=build/kv_write_scheduler/3_place.odb openroad -exit -no_init crossbar_map.tcl
if {![info exists ::env(ODB)]} {
  error "crossbar_map.tcl needs ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($dbu) - 10}]
set y1 [expr {[[[$block findInst u_slice3] getBBox] yMin] / double($dbu) + 10}]

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match DFF* $master] || [string match SDF* $master] || [string match ICG* $master]}]
}

set ports {}
foreach inst [$block getInsts] {
  if {[regexp {^g_port\[[0-9]+\]\.u_write_port\.} [plain [$inst getName]]] && [is_register $inst]} {
    lappend ports $inst
  }
}
if {![llength $ports]} {
  error "no write-port register found"
}
# backward walk from the D pins
array set seen {}
array set heads {}
set queue {}
foreach inst $ports {
  set d [$inst findITerm D]
  if {$d ne "NULL" && [$d getNet] ne "NULL"} {
    lappend queue [$d getNet]
  }
}
set cone {}
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[info exists seen([$inst getName])]} {
      continue
    }
    set seen([$inst getName]) 1
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[is_register $inst]} {
      set heads([$inst getName]) $inst
      continue
    }
    lappend cone $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend queue [$input getNet]
      }
    }
  }
}
puts "write-port registers: [llength $ports], crossbar cells: [llength $cone], registers feeding them: [array size heads]"

proc map {title insts y0 y1} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  array set count {}
  set outside 0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$y < $y0 || $y > $y1} {
      incr outside
      continue
    }
    set key "[expr {int($x / 8) * 8}],[expr {int($y / 10) * 10}]"
    set count($key) [expr {([info exists count($key)] ? $count($key) : 0) + 1}]
  }
  puts "$title: [llength $insts], $outside outside the band; per 8 x 10 um bin, rows y (um), columns x from 0 um"
  for {set y [expr {int($y1 / 10) * 10}]} {$y >= int($y0 / 10) * 10} {incr y -10} {
    set line [format "%5d" $y]
    for {set x 0} {$x * $dbu < [[$block getDieArea] xMax]} {incr x 8} {
      append line [format " %4d" [expr {[info exists count($x,$y)] ? $count($x,$y) : 0}]]
    }
    puts $line
  }
}
map "crossbar cells" $cone $y0 $y1
map "write-port registers" $ports $y0 $y1
set head_list {}
foreach name [array names heads] {
  lappend head_list $heads($name)
}
map "registers feeding the crossbar" $head_list $y0 $y1
