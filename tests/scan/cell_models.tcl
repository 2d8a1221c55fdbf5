set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# the liberty functions are alike at every corner, so the typical views serve
foreach vt {L R SL} {
  yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz
  yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz
  yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz
  yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz
  yosys read_liberty -ignore_miss_func $lib_dir/asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib
}

# read_liberty leaves out the clock gates, whose function is a statetable
yosys write_verilog -noattr $::env(MODELS)
