set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $::env(NUM_THREADS)
source $platform/liberty_suppressions.tcl

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach tag {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
}
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# cell libraries first, so that the session works in ps and fF
set corners [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  set code [dict get {slow SS typical TT fast FF} $corner]
  foreach tag {L R SL} {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${tag}VT_${code}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${tag}VT_${code}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${tag}VT_${code}_nldm_220123.lib
  }
}
foreach corner $corners {
  foreach lib $::env(MACRO_LIBS_[string toupper $corner]) {
    read_liberty -corner $corner $lib
  }
}

# settings that need a linked design
proc flow_settings {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  # the stock clock estimate is for thin wires, and the tree is routed on M5
  set_wire_rc -clock -layer M5
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# The flow leaves scan_en free so that shift paths get hold repair. Its setup is judged in the
# shift mode at 10 ns, where the functional input delay does not apply.
proc flow_constraints {} {
  read_sdc $::env(SDC)
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
}
