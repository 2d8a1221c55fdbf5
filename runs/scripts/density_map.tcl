# Cell area of the standard cells (taps aside) by their centre, in 8 by 10 um bins over the top's
# center band, in percent of the bin, north row first. Used for runs/top_hot_spot.rst:
#   ODB=build/kv_write_scheduler/4_cts.odb openroad -exit -no_init density_map.tcl
if {![info exists ::env(ODB)]} {
  error "density_map.tcl needs ODB"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set y0 [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($dbu) - 10}]
set y1 [expr {[[[$block findInst u_slice3] getBBox] yMin] / double($dbu) + 10}]
array set area {}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAP* [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  if {$y < $y0 || $y > $y1} {
    continue
  }
  incr cells
  set key "[expr {int($x / 8) * 8}],[expr {int($y / 10) * 10}]"
  set area($key) [expr {([info exists area($key)] ? $area($key) : 0) + \
    [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {$cells == 0} {
  error "no placed cell in the band"
}
puts "cell area in percent of 8 x 10 um bins; rows y (um), columns x from 0 um"
for {set y [expr {int($y1 / 10) * 10}]} {$y >= int($y0 / 10) * 10} {incr y -10} {
  set line [format "%5d" $y]
  for {set x 0} {$x * $dbu < [[$block getDieArea] xMax]} {incr x 8} {
    set value [expr {[info exists area($x,$y)] ? $area($x,$y) : 0}]
    append line [format " %3.0f" [expr {100 * $value / 80.0}]]
  }
  puts $line
}
