yosys -import

set design $::env(DESIGN)
set out $::env(OUT_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# slow-corner libraries, LVT first so that flops and clock gates come from it
set vt_tags {L R SL}
set cell_libs {}
foreach tag $vt_tags {
  set vt ${tag}VT
  foreach group {AO INVBUF OA SIMPLE} {
    lappend cell_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
  lappend cell_libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set seq_lib $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set macro_libs {}
foreach macro $::env(MACROS) {
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 has no scan twin, and the ICG is placed only by clockgate below
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set lib_args {}
foreach lib $cell_libs {
  lappend lib_args -liberty $lib
}

read_liberty -overwrite -setattr liberty_cell -lib {*}$cell_libs {*}$macro_libs

set slang_args [list --top $design --ignore-assertions]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
chformal -remove
setattr -unset init
hierarchy -check -top $design

# OpenROAD's reader stops on a parameter left on a black-boxed instance (STA-0171)
foreach module $::env(BLACKBOXES) {
  setparam -unset ROTATOR_PAIRS t:$module
}

# the stock adder map is left out because ABC maps the adders faster on its own
synth -top $design -flatten -noabc \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge
splitnets
yosys rename -wire {t:$_*DFF*}

# clock gates for every register group that shares an enable
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
yosys cd $design
foreach gate [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  set instance [lindex [split $gate /] end]
  connect -port $instance SE scan_en
}
yosys cd

dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_DIR)/abc_delay.script -D $::env(CLOCK_PERIOD_PS) \
  -constr $constraints {*}$lib_args {*}$dont_use_args

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

tee -o $out/synth_check.rpt check
set stat_args $lib_args
foreach lib $macro_libs {
  lappend stat_args -liberty $lib
}
tee -o $out/synth_stat.rpt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
