# a flop is gated when its clock, through buffers and inverters, comes from a clock gate
proc clock_is_gated {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set name [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $name]} {
      return 1
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $name]} {
      return 0
    }
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return 0
}

proc report_stage {prefix} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 flops 0 gated_flops 0 gates 0 taps 0 macros 0 L 0 R 0 SL 0]
  set cell_area 0.0
  set tap_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
      dict incr counts macros
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[string match TAPCELL* $name]} {
      dict incr counts taps
      set tap_area [expr {$tap_area + $area}]
      continue
    }
    dict incr counts cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(DFF|SDF)} $name]} {
      dict incr counts flops
      if {[clock_is_gated $inst]} {
        dict incr counts gated_flops
      }
    }
    if {[string match ICG* $name]} {
      dict incr counts gates
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
      dict incr counts $vt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
  set metrics [dict create]
  dict set metrics instances [expr {[dict get $counts cells] + [dict get $counts taps] + [dict get $counts macros]}]
  dict for {key value} $counts {
    dict set metrics $key $value
  }
  dict set metrics slvt_pct [format %.1f [expr {100.0 * [dict get $counts SL] / max(1, [dict get $counts cells])}]]
  dict set metrics cell_area_um2 [format %.1f $cell_area]
  dict set metrics macro_area_um2 [format %.1f $macro_area]
  dict set metrics core_area_um2 [format %.1f $core_area]
  if {$core_area > 0} {
    dict set metrics utilization_pct [format %.1f [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
  }
  dict set metrics setup_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  dict set metrics setup_tns_ps [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  dict set metrics hold_wns_ps [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]

  set file [open $prefix.metrics w]
  dict for {key value} $metrics {
    puts $file "$key $value"
    puts [format "%-16s %s" $key $value]
  }
  close $file
  report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 1 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 20 -digits 1 > $prefix.hold.rpt
}
