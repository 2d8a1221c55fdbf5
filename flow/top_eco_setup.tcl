# Setup repair on the routed top, and on the routed slice, by threshold-voltage swaps, after
# flow/eco.tcl's hold and slew swaps: the cells of each path under the setup target, its launching flop included, go one
# flavour faster, and a swap that leaves a hold slack under the margin at the cell is undone.
# A swap changes no wire. The parasitics are those that flow/extract.tcl wrote for the same
# wiring; they are read again after each round of swaps, since the swapped pins lose them.
source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)
set spef $out/$::env(ECO_SPEF).spef

read_db $out/$::env(ECO_IN).odb
flow_settings
set ::clock_tree_built 1
flow_constraints
set db [ord::get_db]

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::spef
  }
}
read_parasitics
puts [format "before: worst setup slack %.1f ps, worst hold slack %.1f ps" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

set setup_target [expr {[info exists ::env(SETUP_TARGET)] ? $::env(SETUP_TARGET) : 2}]
set hold_margin 3
set faster {R L L SL}
set swaps {}

proc swap_to {inst vt} {
  set name [regsub {_(SL|L|R)$} [[$inst getMaster] getName] "_$vt"]
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  return [$inst swapMaster $master]
}

proc db_inst {cell} {
  set pin [lindex [get_pins -of_objects $cell] 0]
  return [[sta::sta_to_db_pin $pin] getInst]
}

proc worst_hold {inst} {
  set worst 1e9
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $setup_target]
  puts "setup round $round: [llength $ends] endpoints under $setup_target ps"
  if {![llength $ends]} {
    break
  }
  # the launching flop and the data cells; the capturing flop is left out, since its clock pin
  # also launches other paths
  set insts {}
  foreach path_end $ends {
    foreach point [lrange [get_property $path_end points] 0 end-1] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} {
        continue
      }
      set inst [[sta::sta_to_db_pin $pin] getInst]
      if {[lsearch -exact $insts $inst] < 0} {
        lappend insts $inst
      }
    }
  }
  set changed {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt] || ![dict exists $faster $vt]} {
      continue
    }
    set to [dict get $faster $vt]
    if {$to eq $vt || ![swap_to $inst $to]} {
      continue
    }
    lappend changed [list $inst $master $vt]
  }
  puts "setup round $round: [llength $changed] cells made faster"
  if {![llength $changed]} {
    break
  }
  read_parasitics
  set undone 0
  foreach entry $changed {
    lassign $entry inst master vt
    if {[worst_hold $inst] < $hold_margin} {
      swap_to $inst $vt
      incr undone
    } else {
      lappend swaps "[$inst getName] $master [[$inst getMaster] getName] setup"
    }
  }
  puts "setup round $round: $undone swaps undone for hold"
  read_parasitics
  puts [format "setup round %d: worst setup slack %.1f ps, worst hold slack %.1f ps" $round \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

set report [open $out/$::env(ECO_OUT).setup_swaps w]
puts $report [join $swaps \n]
close $report
puts "cells swapped for setup: [llength $swaps]"

report_stage $out/$::env(ECO_OUT)
write_db $out/$::env(ECO_OUT).odb
