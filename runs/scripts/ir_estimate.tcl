# Own estimate of the static drop of the top's own cells on a placed top, with M7 strap pairs
# optionally cut out over the center band, to compare supply grids; it is not the sign-off's
# analysis. PSM feeds the grid from a bump pattern of its own (50 um pitch, 16 um bumps), the
# power comes from the typical corner with an input activity of 0.2, and the slices draw nothing.
# CUT lists the strap pairs to cut, counted from the west edge from 0 (empty: none).
# Used for runs/top_hot_spot.rst, with the environment that the top's stages get (FLOW_DIR,
# PLATFORM_DIR, SDC, MACRO_LEFS, MACRO_LIBS_TYPICAL) and CORNER=typical:
#   ODB=build/kv_write_scheduler/3_place.odb CUT="5 6" OUT=ir openroad -exit -no_init ir_estimate.tcl
source $::env(FLOW_DIR)/load.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set center_bottom [expr {[[[$block findInst u_slice4] getBBox] yMax] / double($dbu)}]
set center_top [expr {[[[$block findInst u_slice3] getBBox] yMin] / double($dbu)}]
set ::cut_pairs $::env(CUT)
# the listed strap pairs are cut out over the band, with their vias and the stacks' pads on M3 to M6
set band_low_dbu [expr {round($center_bottom * $dbu)}]
set band_high_dbu [expr {round($center_top * $dbu)}]
set cut_vias 0
set cut_straps 0
foreach net {VDD VSS} {
  set swires [[$block findNet $net] getSWires]
  set xs {}
  foreach swire $swires {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M7"} {
        lappend xs [$wire xMin]
      }
    }
  }
  set xs [lsort -integer -unique $xs]
  set keep {}
  for {set i 0} {$i < [llength $xs]} {incr i} {
    if {$i ni $::cut_pairs} {
      lappend keep [lindex $xs $i]
    }
  }
  # the strap segments to cut, then the vias and pads on them that touch M7 or lie below it, inside
  # the band
  set straps {}
  set ranges {}
  foreach swire $swires {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7" || [$wire xMin] in $keep} {
        continue
      }
      if {[$wire yMax] <= $band_low_dbu || [$wire yMin] >= $band_high_dbu} {
        continue
      }
      lappend straps [list $swire $wire]
      lappend ranges [list [$wire xMin] [$wire xMax]]
    }
  }
  set vias {}
  foreach swire $swires {
    foreach via [$swire getWires] {
      # the stacks' pads on M3 to M6, where the top has no straps, go with their vias
      set pad [expr {![$via isVia] && [[$via getTechLayer] getName] in {M3 M4 M5 M6}}]
      if {![$via isVia] && !$pad} {
        continue
      }
      set cy [expr {([$via yMin] + [$via yMax]) / 2}]
      if {$cy <= $band_low_dbu || $cy >= $band_high_dbu} {
        continue
      }
      set cx [expr {([$via xMin] + [$via xMax]) / 2}]
      set on_cut 0
      foreach range $ranges {
        if {$cx >= [lindex $range 0] && $cx <= [lindex $range 1]} {
          set on_cut 1
          break
        }
      }
      if {!$on_cut} {
        continue
      }
      if {$pad} {
        lappend vias $via
        continue
      }
      set v [$via getTechVia]
      if {$v eq "NULL"} {
        set v [$via getBlockVia]
      }
      if {[[$v getBottomLayer] getName] in {M2 M3 M4 M5 M6 M7}} {
        lappend vias $via
      }
    }
  }
  foreach via $vias {
    odb::dbSBox_destroy $via
    incr cut_vias
  }
  foreach item $straps {
    lassign $item swire wire
    set layer [$wire getTechLayer]
    set shape [$wire getWireShapeType]
    set direction [$wire getDirection]
    lassign [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] x0 y0 x1 y1
    odb::dbSBox_destroy $wire
    if {$y0 < $band_low_dbu} {
      odb::dbSBox_create $swire $layer $x0 $y0 $x1 $band_low_dbu $shape $direction
    }
    if {$y1 > $band_high_dbu} {
      odb::dbSBox_create $swire $layer $x0 $band_high_dbu $x1 $y1 $shape $direction
    }
    incr cut_straps
  }
}
puts "cut $cut_straps straps $cut_vias vias"
if {[llength $::cut_pairs] > 0 && $cut_straps == 0} {
  error "no strap was cut"
}
flow_settings
read_sdc $::env(SDC)
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
set_power_activity -input -activity 0.2
set_pdnsim_source_settings -bump_dx 50 -bump_dy 50 -bump_size 16
foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? 0.7 : 0.0}]
  analyze_power_grid -net $net -source_type BUMPS -voltage_file $::env(OUT).$net.csv
}
# worst drop per 10 um column of the band, in mV
foreach net {VDD VSS} {
  set handle [open $::env(OUT).$net.csv]
  gets $handle
  array unset worst
  while {[gets $handle line] >= 0} {
    lassign [split $line ,] inst term layer x y v
    if {$y < $center_bottom || $y > $center_top} {
      continue
    }
    set column [expr {int($x / 10) * 10}]
    set drop [expr {$net eq "VDD" ? 0.7 - $v : $v}]
    if {![info exists worst($column)] || $drop > $worst($column)} {
      set worst($column) $drop
    }
  }
  close $handle
  set line "$net band drop (mV) by column:"
  foreach column [lsort -integer [array names worst]] {
    append line [format " %d:%.1f" $column [expr {1000 * $worst($column)}]]
  }
  puts $line
}
