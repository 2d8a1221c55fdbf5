source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/4_place.odb
flow_settings
flow_constraints
set block [ord::get_db_block]

# The tree builder would put the SRAMs on a macro tree of their own, clocked well before the
# flops. Their clock pins are taken off the net here and joined to the register tree below.
set sram_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend sram_pins [list $pin [$pin getNet]]
    $pin disconnect
  }
}

clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -root_buf BUFx12f_ASAP7_75t_L

# Nets of the tree above the clock gates, with the place of their driver. Almost every flop sits
# behind a gate, so the nets that feed the gates are the ungated tree near the SRAMs.
proc ungated_nets {root} {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      lappend found [list $net {*}[[$driver getInst] getLocation]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return $found
}

foreach item $sram_pins {
  lassign $item pin root
  set leaves [ungated_nets $root]
  if {![llength $leaves]} {
    error "no buffered net of [$root getName] for [[$pin getInst] getName]"
  }
  set box [$pin getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  $pin connect $best
  puts [format "%s clk on %s, driver %.1f um away" [[$pin getInst] getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# port budgets now count from the built tree
set ::clock_tree_built 1
flow_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

# setup binds at the slow corner, hold at both
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_iterations 100
repair_timing -hold -hold_margin 15 -max_buffer_percent 30

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/5_cts
write_db $out/5_cts.odb
