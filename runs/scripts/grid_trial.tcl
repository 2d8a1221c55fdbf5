# Grid trial of run U: rebuilds the power grid of a top floorplan database (OUT_DIR/2_floorplan.odb)
# with the grid that flow/top_floorplan.tcl now builds, and writes grid2.def for flow/gds.py.
# Run in a scratch folder with the environment of the top flow (flow/top.mk TOP_RUN).
source $::env(FLOW_DIR)/load.tcl
read_db $::env(OUT_DIR)/2_floorplan.odb
set block [ord::get_db_block]
foreach net {VDD VSS} {
  foreach sw [[$block findNet $net] getSWires] { odb::dbSWire_destroy $sw }
}
pdngen -reset
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 12.8 -offset 6.4
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.9 -pitch 12.8 -offset 0.6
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
# count M5/M6 shapes over slices
set n 0
foreach net {VDD VSS} {
  foreach sw [[$block findNet $net] getSWires] {
    foreach box [$sw getWires] {
      if {[$box isVia]} continue
      set l [[$box getTechLayer] getName]
      if {$l ni {M5 M6}} continue
      foreach s {0 1 2 3 4 5 6 7} {
        set sb [[$block findInst u_slice$s] getBBox]
        if {[$box xMax] > [$sb xMin] && [$box xMin] < [$sb xMax] && [$box yMax] > [$sb yMin] && [$box yMin] < [$sb yMax]} { incr n }
      }
    }
  }
}
puts "M5/M6 grid shapes over slices: $n"
write_db grid2.odb
write_def grid2.def
