source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
flow_settings
set ::clock_tree_built 1
flow_constraints
set db [ord::get_db]

# Extraction drops the router's patches from the session's database, so the parasitics come
# from flow/extract.tcl, run on the same database in a session of its own.
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(ECO_OUT).spef
}
report_stage $out/$::env(ECO_OUT)_before

# The three threshold-voltage flavours of a cell share one layout, so a swap between them changes
# no wire. Adding buffers to the routed database instead made the detailed router start over.
set hold_margin 3
# The slice's port paths read about 15 ps worse in sign-off than in the flow, which counts the port
# budgets from a clock arrival of its own parasitics (run T: +5.0 ps against -10.1 ps), so the
# slice asks for more setup margin (ECO_SETUP_MARGIN).
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
# Sign-off's extraction read one SRAM address driver of run T's slice at 329.1 ps where the
# flow's read it under 320, so the slice repairs slew to a lower limit (ECO_SLEW_LIMIT).
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 320}]
set swaps {}

proc flavour_of {master} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> vt]} {
    return $vt
  }
  return ""
}

proc swap_to {inst vt} {
  set name [regsub {_(SL|L|R)$} [[$inst getMaster] getName] "_$vt"]
  set master [$::db findMaster $name]
  if {$master eq "NULL"} {
    return 0
  }
  return [$inst swapMaster $master]
}

proc worst_slack {cell kind} {
  set worst 1e9
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin $kind]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# cells of a path's data part, the capturing cell left out
proc path_cells {path_end} {
  set cells {}
  set points [get_property $path_end points]
  foreach point [lrange $points 0 end-1] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[lsearch -exact $cells $cell] < 0} {
      lappend cells $cell
    }
  }
  return $cells
}

proc db_inst {cell} {
  set pin [lindex [get_pins -of_objects $cell] 0]
  return [[sta::sta_to_db_pin $pin] getInst]
}

# hold: data cells on short paths go one flavour slower while setup keeps its margin
set slower {SL L L R}
for {set round 1} {$round <= 3} {incr round} {
  set ends [find_timing_paths -path_delay min -group_path_count 10000 -endpoint_path_count 1 \
    -slack_max $hold_margin]
  puts "hold round $round: [llength $ends] endpoints under $hold_margin ps"
  if {![llength $ends]} {
    break
  }
  # a timing query frees the path ends, so their cells are collected first
  set cells {}
  foreach path_end $ends {
    foreach cell [path_cells $path_end] {
      if {[lsearch -exact $cells $cell] < 0} {
        lappend cells $cell
      }
    }
  }
  set changed 0
  foreach cell $cells {
    set inst [db_inst $cell]
    set master [[$inst getMaster] getName]
    set vt [flavour_of $master]
    if {![dict exists $slower $vt]} {
      continue
    }
    if {![swap_to $inst [dict get $slower $vt]]} {
      continue
    }
    if {[worst_slack $cell slack_max] < $setup_margin} {
      swap_to $inst $vt
      continue
    }
    lappend swaps "[$inst getName] $master [[$inst getMaster] getName] hold"
    incr changed
  }
  puts "hold round $round: $changed cells slowed"
  if {!$changed} {
    break
  }
}

# slew: drivers of nets over the limit go one flavour faster while hold keeps its margin
set faster {R L L SL}
for {set round 1} {$round <= 2} {incr round} {
  set drivers {}
  # sign-off judges the slew at a driver's own output as well as at its loads
  foreach pin [get_pins -hierarchical *] {
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew <= $slew_limit} {
      continue
    }
    if {[get_property $pin direction] eq "output"} {
      set driven [list $pin]
    } else {
      set driven [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    }
    foreach driver $driven {
      set cell [get_cells -of_objects $driver]
      if {[lsearch -exact $drivers $cell] < 0} {
        lappend drivers $cell
      }
    }
  }
  puts "slew round $round: [llength $drivers] drivers of pins over $slew_limit ps"
  set changed 0
  foreach cell $drivers {
    set inst [db_inst $cell]
    set master [[$inst getMaster] getName]
    set vt [flavour_of $master]
    if {![dict exists $faster $vt] || ![swap_to $inst [dict get $faster $vt]]} {
      puts "  no faster flavour for [$inst getName] ($master)"
      continue
    }
    if {[worst_slack $cell slack_min] < $hold_margin} {
      swap_to $inst $vt
      puts "  [$inst getName] kept: hold"
      continue
    }
    lappend swaps "[$inst getName] $master [[$inst getMaster] getName] slew"
    incr changed
  }
  if {!$changed} {
    break
  }
}

set report [open $out/$::env(ECO_OUT).swaps w]
puts $report [join $swaps \n]
close $report
puts "cells swapped: [llength $swaps]"

# the swapped cells' pins lose their parasitics in this session, so they are read again
foreach corner {slow fast} {
  read_spef -corner $corner $out/$::env(ECO_OUT).spef
}
report_stage $out/$::env(ECO_OUT)
write_db $out/$::env(ECO_OUT).odb
