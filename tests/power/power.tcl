set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out $::env(OUT)
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

# typical corner
foreach vt {L R SL} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}

read_db $::env(ODB)
read_sdc $::env(SDC)

# parasitics
set file [open $out/parasitics.txt w]
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  puts $file "extracted $::env(SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts $file "estimated placement"
}
close $file

# every SAIF of a level names the same pins, so each read replaces the one before
foreach {name saif scope} $::env(ACTIVITY) {
  read_saif -scope $scope $saif
  report_activity_annotation > $out/$name.annotation
  report_power -format json -digits 6 > $out/$name.power.json
}
