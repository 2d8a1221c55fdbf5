source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(OUT_DIR)

read_verilog $out/1_synth.v
link_design $::env(DESIGN)
flow_settings
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

swap_scan_flops

# outline from cell area at the target utilization
set utilization 0.54
set aspect 1.7
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# taps stand every 25 um along each row and at both row ends
set site_width 0.054
set row_height 0.27
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area + $macro_area) / $utilization}]
for {set i 0} {$i < 3} {incr i} {
  set width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {$aspect * $width / $row_height}]
  set taps [expr {$rows * (ceil($width / 25.0) + 2)}]
  set core_area [expr {($cell_area + $macro_area + $taps * $tap_area) / $utilization}]
}
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width) * $site_width}]
set core_height [expr {ceil($aspect * $core_width / $row_height) * $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, taps %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area [expr {$taps * $tap_area}] $core_width $core_height]

set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc place_fixed {inst x y orient} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
}

# combining buffer: one row along the north edge, two pairs facing across a pin channel
set buffers {}
set scale_rams {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x64 { lappend buffers $inst }
    fakeram7_256x32 { lappend scale_rams $inst }
  }
}
set buffers [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $buffers]
if {[llength $buffers] != 4 || [llength $scale_rams] != 1} {
  error "expected four fakeram_256x64 and one fakeram7_256x32"
}
set ram_width 16.72
set ram_height 42.0
set channel 8.5
# The SRAM pins lie 0.012 um above a multiple of the M4 pitch, as the M4 tracks do, so every
# macro stands on that pitch to put its pins on tracks.
set m4_pitch 0.048
set row_bottom [expr {floor(($core_top - $ram_height) / $m4_pitch) * $m4_pitch}]
set pair_left [list $core_left [expr {$core_right - 2 * $ram_width - $channel}]]
set channels {}
foreach pair {0 1} {
  set x [lindex $pair_left $pair]
  set x [expr {round($x / $site_width) * $site_width}]
  place_fixed [lindex $buffers [expr {2 * $pair}]] $x $row_bottom MY
  place_fixed [lindex $buffers [expr {2 * $pair + 1}]] [expr {$x + $ram_width + $channel}] $row_bottom R0
  lappend channels [list [expr {$x + $ram_width}] [expr {$x + $ram_width + $channel}]]
}
set gap [expr {[lindex $pair_left 1] - [lindex $pair_left 0] - 2 * $ram_width - $channel}]
puts [format "macro row: channels %.2f um, gap between pairs %.2f um" $channel $gap]

# scale store under the row at the east edge, pins facing west
set halo 1.08
set scale_width 8.36
set scale_bottom [expr {$row_bottom - $halo - $ram_height}]
set scale_bottom [expr {floor(($scale_bottom - $core_bottom) / $row_height) * $row_height + $core_bottom}]
set scale_bottom [expr {floor($scale_bottom / $m4_pitch) * $m4_pitch}]
place_fixed [lindex $scale_rams 0] [expr {$core_right - $scale_width}] $scale_bottom R0

# rows end under the macro row, except between the pairs where a wide outline leaves room
set gap_left [expr {[lindex $channels 0 1] + $ram_width + $halo}]
set gap_right [expr {[lindex $channels 1 0] - $ram_width - $halo}]
set gap_sites [expr {int(($gap_right - $gap_left) / $site_width)}]
set row_limit [expr {round(($row_bottom - $halo) * $dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= $row_limit} {
    continue
  }
  if {$gap_sites >= 100} {
    set x [expr {round(ceil($gap_left / $site_width) * $site_width * $dbu)}]
    odb::dbRow_create $block [$row getName]_gap [$row getSite] $x [$box yMin] [$row getOrient] \
      HORIZONTAL $gap_sites [expr {round($site_width * $dbu)}]
  }
  odb::dbRow_destroy $row
}
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo

proc add_blockage {x0 y0 x1 y1 soft} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set blockage [odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
  if {$soft} {
    $blockage setSoft
  }
}

# the pairs and their channels hold no cells, and room for hold buffers is kept at the channel
# mouths and beside the scale store
set band_bottom [expr {$row_bottom - $halo}]
if {$gap_sites >= 100} {
  add_blockage $core_left $band_bottom $gap_left $core_top 0
  add_blockage $gap_right $band_bottom $core_right $core_top 0
} else {
  add_blockage $core_left $band_bottom $core_right $core_top 0
}
add_blockage [expr {$core_right - $scale_width - $halo}] [expr {$scale_bottom - $halo}] $core_right $row_bottom 0
foreach span $channels {
  lassign $span x0 x1
  add_blockage [expr {$x0 - 2.0}] [expr {$row_bottom - $halo - 4.0}] [expr {$x1 + 2.0}] [expr {$row_bottom - $halo}] 1
}
add_blockage [expr {$core_right - $scale_width - $halo - 3.0}] $scale_bottom \
  [expr {$core_right - $scale_width - $halo}] [expr {$scale_bottom + $ram_height}] 1

# pins: ingress and scan on the west edge, the rest on the south edge facing the center band
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set west_top [expr {$row_bottom - $halo}]
set west_middle [expr {($core_bottom + $west_top) / 2.0}]
set_io_pin_constraint -region left:[expr {$west_middle + 1.0}]-$west_top -pin_names [get_ports {chunk_*}]
set_io_pin_constraint -region left:$core_bottom-[expr {$west_middle - 1.0}] -pin_names [get_ports {append_*}]
set_io_pin_constraint -region left:[expr {$west_middle - 1.0}]-[expr {$west_middle + 1.0}] -pin_names [get_ports {scan_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {egress_* credit ack_valid* ack_entry* gather_* step_* scale_base* idle *_dropped rst_n}]
place_pin -pin_name clk -layer M5 -location [list [expr {$die_width / 2.0}] 0] -pin_size {0.024 0.5} \
  -force_to_die_boundary

# west pins on M4 alone, because M4 and M6 tracks never both line up on a slice that the top mirrors
place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# With SOUTH_PINS=spread the south pins are spread evenly over the middle 80% of the edge, in the
# order that place_pins gave them; with "packed", the flow's setting, they stay where place_pins
# put them, within 25 um of the edge beside the slice's egress logic. Spread, they cut the top's
# global-route wirelength by 7% and its demand on M2 to M6 by 8 to 26%, but the slice then missed
# timing on its input-port paths after its route (runs/top_hot_spot.rst, run S).
set south_pins [expr {[info exists ::env(SOUTH_PINS)] ? $::env(SOUTH_PINS) : "packed"}]
if {$south_pins ni {packed spread}} {
  error "SOUTH_PINS is $south_pins, not packed or spread"
}
if {$south_pins eq "spread"} {
  set pitch_m5 [expr {round(0.048 * $dbu)}]
  set south {}
  set clk_x 0
  foreach bterm [$block getBTerms] {
    set bpin [lindex [$bterm getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    if {[$box yMin] != [[$block getDieArea] yMin]} {
      continue
    }
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$bterm getName] eq "clk"} {
      set clk_x $x
      continue
    }
    lappend south [list $x [$bterm getName] [[$box getTechLayer] getName] [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
}
set south [lsort -integer -index 0 $south]
set count [llength $south]
set track_offset [expr {[lindex $south 0 0] % $pitch_m5}]
set low [expr {round(0.10 * $die_width * $dbu)}]
set high [expr {round(0.90 * $die_width * $dbu)}]
set step [expr {max(2, ($high - $low) / $pitch_m5 / $count)}]
set x [expr {($low / $pitch_m5) * $pitch_m5 + $track_offset}]
foreach pin $south {
  lassign $pin old name layer width height
  if {abs($x - $clk_x) < 4 * $pitch_m5} {
    set x [expr {$clk_x + 4 * $pitch_m5}]
  }
  place_pin -pin_name $name -layer $layer -location [list [expr {$x / double($dbu)}] [expr {$height / 2.0 / $dbu}]] \
    -pin_size [list [expr {$width / double($dbu)}] [expr {$height / double($dbu)}]] -force_to_die_boundary
  set x [expr {$x + $step * $pitch_m5}]
}
puts [format "south pins: %d spread from %.3f to %.3f um, %d tracks apart" $count [expr {$low / double($dbu)}] \
  [expr {($x - $step * $pitch_m5) / double($dbu)}] $step]
}

# power grid: rails on M1 and M2, straps on M5 and M6, pins on the M6 straps
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
define_pdn_grid -name sram -macro -cells {fakeram_256x64 fakeram7_256x32} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
pdngen

report_stage $out/2_floorplan
write_db $out/2_floorplan.odb
