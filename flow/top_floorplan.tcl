source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(OUT_DIR)

read_db $out/1_link.odb
flow_settings
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
for {set s 0} {$s < 8} {incr s} {
  lappend slices [$block findInst u_slice$s]
}

# channel cells of each slice, found by their RTL names
# synthesis merges equal registers unless the RTL keeps them, so every slice must have its own
proc channel_cells {s} {
  set prefix "g_channel\\\[$s\\\]."
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [$inst getName]] == 0} {
      lappend cells $inst
    }
  }
  return $cells
}

for {set s 0} {$s < 8} {incr s} {
  set driver [[[[lindex $slices $s] findITerm rst_n] getNet] getFirstOutput]
  while {[regexp {^(INV|BUF)} [[[$driver getInst] getMaster] getName]]} {
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  if {[lsearch -exact [channel_cells $s] [$driver getInst]] < 0} {
    error "u_slice$s/rst_n comes from [[$driver getInst] getName], outside its channel"
  }
}

# the swap rebuilds every flop, so the constraints are read after it, or their exceptions would
# name cells that are gone
swap_scan_flops
read_constraints $::env(SDC)

# strip outline from the slice abstract
# north to south: north band, slices 0 to 3 with channels, center band, slices 4 to 7 with channels
set master [[lindex $slices 0] getMaster]
set slice_width [expr {[$master getWidth] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]
set site_width 0.054
set row_height 0.27
set io_column [expr {80 * $site_width}]
set channel_rows 30
set channel [expr {$channel_rows * $row_height}]
set north_band [expr {45 * $row_height}]

# the center band holds nearly all of the top's cells at the slices' utilization, and
# never less than the 2.5 tracks a pin that its 1,232 east pins need on M4 and M6
set utilization 0.54
set cell_area 0.0
foreach inst [$block getInsts] {
  set cell [$inst getMaster]
  if {![$cell isBlock]} {
    set cell_area [expr {$cell_area + [$cell getWidth] * [$cell getHeight] / double($dbu * $dbu)}]
  }
}
set margin 1.08
set slice_x [expr {ceil(($margin + $io_column) / 0.048) * 0.048}]
set core_width [expr {ceil(($slice_x - $margin + $slice_width) / $site_width) * $site_width}]
set east_pins [llength [get_ports {wr_* ack_*}]]
set pin_height [expr {2.5 * $east_pins / (1 / 0.048 + 1 / 0.064)}]
set center_band [expr {max($cell_area / ($utilization * $core_width), $pin_height)}]
set center_band [expr {ceil($center_band / $row_height) * $row_height}]
set slice_rows [expr {int(ceil($slice_height / $row_height))}]
set slice_pitch [expr {$slice_rows * $row_height + $channel}]
set core_height [expr {$north_band + 8 * $slice_rows * $row_height + 6 * $channel + $center_band}]
puts [format "strip: cells %.0f um2, center band %.2f um (pins need %.1f), core %.3f x %.3f um, aspect %.1f" \
  $cell_area $center_band $pin_height $core_width $core_height [expr {$core_height / $core_width}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# slices, flush with the east edge of the core, with their M5 pins on the top's tracks
# the northern four keep their center-facing south edge, the southern four are mirrored about x
set north_top [expr {$margin + $core_height - $north_band}]
set center_top [expr {$north_top - 4 * $slice_pitch + $channel}]
set center_bottom [expr {$center_top - $center_band}]

# No origin puts both the M4 and the M6 west pins of a mirrored slice on the top's tracks, since
# their offsets differ by 8 nm after mirroring, so the origin is chosen for the M4 pins, which are
# the more numerous.
set m4_offset [expr {round(0.012 * $dbu)}]
set m4_pitch [expr {round(0.048 * $dbu)}]
set mirrored_offset 0
foreach mterm [$master getMTerms] {
  set box [[lindex [$mterm getMPins] 0] getBBox]
  set layer [[[lindex [[lindex [$mterm getMPins] 0] getGeometry] 0] getTechLayer] getName]
  if {$layer eq "M4" && [$box xMin] == 0} {
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set mirrored_offset [expr {($m4_offset + $pin_y - [$master getHeight]) % $m4_pitch}]
    break
  }
}

for {set s 0} {$s < 8} {incr s} {
  if {$s < 4} {
    set y [expr {$north_top - ($s + 1) * $slice_pitch + $channel}]
    place_macro -macro_name u_slice$s -location [list $slice_x $y] -orientation R0
  } else {
    set y [expr {$center_bottom - ($s - 3) * $slice_pitch + $channel}]
    set y [expr {(ceil(($y * $dbu - $mirrored_offset) / $m4_pitch) * $m4_pitch + $mirrored_offset) / $dbu}]
    place_macro -macro_name u_slice$s -location [list $slice_x $y] -orientation MX -exact
  }
  [lindex $slices $s] setPlacementStatus FIRM
}
puts [format "center band %.2f to %.2f um" $center_bottom $center_top]

# every slice inside the core and apart from the others
set core [$block getCoreArea]
foreach slice $slices {
  set box [$slice getBBox]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    error "[$slice getName] lies outside the core"
  }
  foreach other $slices {
    set other_box [$other getBBox]
    if {$other ne $slice && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$slice getName] overlaps [$other getName]"
    }
  }
}

set halo 1.08
cut_rows -halo_width_x $halo -halo_width_y $halo
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# channel block of each slice
# The slice's clock gate sits outside its clock pin. The other channel cells are set in the rows
# beside the slice's center-facing edge, each level with the slice pin that it drives, so that
# every path between the center band and a slice has a register at the slice end. They stay
# fixed through global placement, which diverged with them fenced into regions, and are
# legalized with the rest.
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set halo_dbu [expr {round($halo * $dbu)}]
set channel_cell_rows [expr {$channel_rows / 2 - 4}]
set core_left [$core xMin]
set core_bottom [$core yMin]

proc slice_pin_x {slice net} {
  set xs {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$inst eq $slice} {
      set pin [$iterm getBBox]
      lappend xs [expr {([$pin xMin] + [$pin xMax]) / 2}]
    } elseif {[$iterm isInputSignal] && [regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend xs {*}[slice_pin_x $slice [$output getNet]]
        }
      }
    }
  }
  return $xs
}

for {set s 0} {$s < 8} {incr s} {
  set slice [lindex $slices $s]
  set box [$slice getBBox]
  if {$s < 4} {
    set edge [expr {$core_bottom + ([$box yMin] - $halo_dbu - $core_bottom) / $row_dbu * $row_dbu}]
    set step [expr {-$row_dbu}]
    set edge [expr {$edge - $row_dbu}]
  } else {
    set edge [expr {$core_bottom + ([$box yMax] + $halo_dbu + $row_dbu - 1 - $core_bottom) / $row_dbu * $row_dbu}]
    set step $row_dbu
  }

  set gate [[[[$slice findITerm clk] getNet] getFirstOutput] getInst]
  set pin [[$slice findITerm clk] getBBox]
  set clock_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set left [expr {$core_left + ($clock_x - [[$gate getMaster] getWidth] / 2 - $core_left) / $site_dbu * $site_dbu}]
  $gate setOrient [expr {(($edge - $core_bottom) / $row_dbu) % 2 ? "MX" : "R0"}]
  $gate setLocation $left $edge
  $gate setPlacementStatus FIRM

  set targets {}
  foreach inst [channel_cells $s] {
    if {$inst eq $gate} {
      continue
    }
    set xs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend xs {*}[slice_pin_x $slice [$iterm getNet]]
      }
    }
    set x [expr {[llength $xs] > 0 ? round([tcl::mathop::+ {*}$xs] / double([llength $xs])) : $clock_x}]
    lappend targets [list $inst $x]
  }

  # rows taken in turn, so that neighbours in x land in different rows
  set index 0
  foreach item [lsort -integer -index 1 $targets] {
    lassign $item inst x
    set y [expr {$edge + (1 + $index % ($channel_cell_rows - 1)) * $step}]
    set left [expr {$core_left + ($x - [[$inst getMaster] getWidth] / 2 - $core_left) / $site_dbu * $site_dbu}]
    $inst setOrient [expr {(($y - $core_bottom) / $row_dbu) % 2 ? "MX" : "R0"}]
    $inst setLocation $left $y
    $inst setPlacementStatus FIRM
    incr index
  }
  puts "channel $s: $index cells beside the slice pins"
}

# Control registers of the clock domain of clk that feed every channel, set in the middle of the
# center band through global placement. In run T the placer drew them to the north band, beside
# the APB registers that load them (the step scheduler, the core copies of the configuration and
# the status synchronizers' first registers), or into a channel, and their single-cycle paths to
# the far channels and their clock-gate enables ran 1,000 to 1,500 um: 26 endpoints missed setup
# by up to 256 ps. From the middle of the band every channel lies within 650 um. The APB side
# reaches them through the transfer handshake, whose paths are bounded to one core period.
set control_patterns {
  {^u_step_scheduler\.} {^broadcast_budget\[} {^budget_latched\$} {^core_step_budget\[}
  {^core_step_period\[} {^core_scale_base\[} {^core_run\$} {^config_loaded\$} {^reload_request\$}
  {^transfer_ack\$} {^stale_dropped\$} {^query_ready\$} {^u_config_core\.} {^u_apb_reset_core\.}
  {^apb_reset_clk_n\$} {^u_apb_regs\.g_status_sync\[[0-9]+\]\.u_status_sync\.d\$}
}
set control {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  foreach pattern $control_patterns {
    if {[regexp $pattern $name]} {
      lappend control [list $name $inst]
      break
    }
  }
}
if {[llength $control] < 100} {
  error "only [llength $control] control registers found for the center band"
}
set per_row 24
set control_x [expr {$core_left + round(24.0 * $dbu) / $site_dbu * $site_dbu}]
set pitch_x [expr {round(2.16 * $dbu)}]
set band_middle [expr {$core_bottom + round(($center_bottom + $center_top) / 2.0 * $dbu - $core_bottom) / $row_dbu * $row_dbu}]
set index 0
foreach item [lsort -index 0 $control] {
  set inst [lindex $item 1]
  set row [expr {$index / $per_row}]
  set y [expr {$band_middle + (2 * $row - 6) * $row_dbu}]
  set x [expr {$control_x + ($index % $per_row) * $pitch_x}]
  $inst setOrient [expr {(($y - $core_bottom) / $row_dbu) % 2 ? "MX" : "R0"}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "center band: $index control registers set in its middle"

# pins beside the slice pin that each one feeds or is fed by
# ingress and scan of slice s sit at its west edge, so their top pins are placed level with them
proc slice_pin_of {port} {
  if {![regexp {^(chunk|append|scan)_([a-z]+)(?:\[([0-9]+)\])?$} $port -> prefix field bit]} {
    return ""
  }
  set bus [get_ports -quiet ${prefix}_${field}*]
  set width [expr {[llength $bus] > 0 ? [llength $bus] : 1}]
  if {$prefix eq "scan"} {
    if {$field ni {in out} || $bit >= 32} {
      return ""
    }
    return [list [expr {$bit / 4}] "scan_$field\[[expr {$bit % 4}]\]"]
  }
  set per_slice [expr {$width / 8}]
  if {$per_slice == 1} {
    return [list $bit ${prefix}_$field]
  }
  return [list [expr {$bit / $per_slice}] "${prefix}_$field\[[expr {$bit % $per_slice}]\]"]
}

set beside 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set target [slice_pin_of $name]
  if {$target eq ""} {
    continue
  }
  lassign $target s pin_name
  set iterm [[lindex $slices $s] findITerm $pin_name]
  set box [$iterm getBBox]
  set layer [[[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] getTechLayer]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set thickness [expr {([$box yMax] - [$box yMin]) / double($dbu)}]
  place_pin -pin_name $name -layer [$layer getName] -location [list 0.25 $y] -pin_size [list 0.5 $thickness] -force_to_die_boundary
  incr beside
}
puts "pins level with their slice pins: $beside"

# other pins: gather, clocks, resets and top scan chains at the west middle, write ports and
# acks at the east middle, apb and the pclk chain at the north end
set band_low [expr {$center_bottom + 2.0}]
set band_high [expr {$center_top - 2.0}]
set_io_pin_constraint -region left:$band_low-$band_high \
  -pin_names [get_ports {gather_* clk rst_n scan_en scan_in[32] scan_in[33] scan_in[34] scan_in[35] scan_out[32] scan_out[33] scan_out[34] scan_out[35]}]
set_io_pin_constraint -region right:$band_low-$band_high -pin_names [get_ports {wr_* ack_*}]
set_io_pin_constraint -region top:* -pin_names [get_ports {apb_* pclk presetn scan_in[36] scan_out[36]}]
# Pins on every track were packed into a 30 um stretch of the east edge, where the detailed router
# could not reach them and the write-port logic piled up behind them, so every pin keeps a free
# track to its neighbours, as the slice's do.
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks

# power grid
# In the top's rows (north band, channels, center band, I/O column) the M1 and M2 rails climb to
# M5 straps and M5 meets M6 straps, as in the slice's grid; M6 meets the M7 straps, M7 meets the
# slices' M6 pins, and M8 and M9 carry the bump current. pdngen keeps the M5 and M6 straps off the
# slices. Run T's grid stacked vias from each rail straight to M7: the stack's M5 and M6 landings
# were two overlapping rectangles of different size, which the deck reads as bends (22,192
# 'M5 may not bend' markers), and its V6 cuts stood 34 nm apart where 45 are needed (5,548).
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 12.8 -offset 6.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7: one pair in the I/O column, which feeds the column's own rails, and nine pairs over the
# slices, centred on them (first VSS at 3.6 um from a slice's west edge, last VDD 3.3 um from its
# east edge), so that no point of a slice lies more than 6.4 um from a feed. With one pattern from
# the column (offset 0.6) the last pair over a slice stopped 11.0 and 12.4 um short of its east
# edge, and the slice's own drop, fed there, read 0.659% and 0.750% against its 0.6% share.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.9 -pitch 12.8 -offset 0.6 -number_of_straps 1
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.9 -pitch 12.8 -offset 7.96
# M8 and M9 at 1.8 um (the deck allows 2.0) with 1.0 um spacing on a 5.6 um pitch, about twice
# run T's metal (1.6 um on 10 and 12.5 um): run T's static drop was 2.97% at slice 7 against
# 1.8%, where the slice alone drops 0.53%, and M9 is thin
add_pdn_stripe -grid core -layer M8 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_stripe -grid core -layer M9 -width 1.8 -spacing 1.0 -pitch 5.6 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114
define_pdn_grid -name slice -macro -cells kv_slice
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
pdngen

# M7 tracks that the straps take over a slice
set slice_box [[lindex $slices 0] getBBox]
set straps 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M7"} {
        continue
      }
      if {[$wire xMin] >= [$slice_box xMin] && [$wire xMax] <= [$slice_box xMax] &&
          [$wire yMin] <= [$slice_box yMin] && [$wire yMax] >= [$slice_box yMax]} {
        incr straps
      }
    }
  }
}
set tracks [expr {$slice_width / 0.064}]
puts [format "M7 straps over a slice: %d, %.1f%% of its tracks" $straps [expr {100.0 * $straps * (0.544 + 0.064) / 0.064 / $tracks}]]

# every supply pin on its net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}

report_stage $out/2_floorplan
write_db $out/2_floorplan.odb
