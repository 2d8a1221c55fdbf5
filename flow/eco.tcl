source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
set out $::env(OUT_DIR)

read_db $out/$::env(ECO_IN).odb
flow_settings
set ::clock_tree_built 1
flow_constraints
set block [ord::get_db_block]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

proc extract {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(OUT_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OUT_DIR)/$name.spef
  }
}

# pins of every net, to find the nets that the repair touches
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

extract $::env(ECO_OUT)_before
report_stage $out/$::env(ECO_OUT)_before

# Hold is repaired on the extracted parasitics with 10 ps of setup kept. Only the repaired nets
# lose their wires and are routed again, with the rest of the routing kept.
set before [net_pins]
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -hold -hold_margin 2 -setup_margin 10
repair_timing -setup -setup_margin 0 -skip_pin_swap

# only new and resized cells move in legalization
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set rerouted 0
dict for {name pins} [net_pins] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
puts "nets routed again: $rerouted"
global_route -end_incremental
detailed_route -output_drc $out/$::env(ECO_OUT)_drc.rpt -droute_end_iter 64 -verbose 1
write_db $out/$::env(ECO_OUT).odb

extract $::env(ECO_OUT)
report_stage $out/$::env(ECO_OUT)
