source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/report.tcl
source $::env(FLOW_DIR)/top_checks.tcl
source $::env(FLOW_DIR)/scan.tcl
set out $::env(OUT_DIR)

read_db $out/2_floorplan.odb
flow_settings
read_constraints $::env(SDC)
# scan_en stays free in the flow so that shift paths get hold repair, and its setup is judged in
# the shift mode at 10 ns, where the functional input delay does not apply
unset_case_analysis [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# signals on M2 to M7, and only M7 over the slices, whose abstract blocks M1 to M6
set_routing_layers -signal M2-M7 -clock M2-M7

# placed for wirelength alone, because the timing-driven placer diverged on this strip in every
# run, and the repairs after it buffer the long wires; congestion is judged at global routing
global_placement -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# scan chains: four clk chains and the pclk chain of the top's own flops
stitch_scan_chains clk {32 33 34 35}
stitch_scan_chains pclk {36}

# a chain that ends on the first stage of a synchronizer fails the crossing check, because that
# stage then drives a port, so the nearest other flop moves behind the synchronizer stages
proc end_chain_off_synchronizer {port_name} {
  set port [[ord::get_db_block] findBTerm $port_name]
  set port_net [$port getNet]
  set last [[$port_net getFirstOutput] getInst]
  set first $last
  set flop $last
  while {[string match *.meta* [$flop getName]]} {
    set first $flop
    set driver [[[$flop findITerm SI] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
      error "$port_name: the chain holds synchronizer stages only"
    }
    set flop [$driver getInst]
  }
  if {$flop eq $last} {
    return
  }
  [$first findITerm SI] connect [[$flop findITerm SI] getNet]
  [$flop findITerm SI] connect $port_net
  $port disconnect
  $port connect [[$flop findITerm QN] getNet]
}
foreach chain {32 33 34 35 36} {
  end_chain_off_synchronizer "scan_out\[$chain\]"
}

# slice chains leave through the top's scan outputs beside each slice
for {set s 0} {$s < 8} {incr s} {
  set slice [$block findInst u_slice$s]
  for {set chain 0} {$chain < 4} {incr chain} {
    set output [$slice findITerm "scan_out\[$chain\]"]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "u_slice${s}_scan_out_$chain"]
      $output connect $net
    }
    set port [$block findBTerm "scan_out\[[expr {4 * $s + $chain}]\]"]
    $port disconnect
    $port connect $net
  }
}

# the RTL ties scan_out low, and the tie goes once nothing else reads it
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm L] getNet]
    if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# one buffer at every port, then electrical and setup repair at the slow corner
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage $out/3_place
report_checks -path_delay max -through [get_pins u_slice*/*] -group_path_count 10 -digits 1 > $out/3_place.slice.rpt
write_db $out/3_place.odb

# the shift constraints must match this netlist as well
read_constraints $::env(SHIFT_SDC)
report_checks -path_delay min_max -group_path_count 10 -digits 1 > $out/3_place.shift.rpt
