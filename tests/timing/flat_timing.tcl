set out $::env(OUT)
set mode $::env(MODE)
set corner $::env(CORNER)
set check "FLAT TIMING"
set session "$mode $corner"
set name $mode.$corner
set annotation_limit 99.0
source [file join [file dirname [info script]] flat_link.tcl]

# constraints of the mode, with the clock tree in place
set ::clock_tree_built 1
log_begin $out/$name.sdc.log
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}

# The SRAMs inside the slices have a typical view only. The top's SDC does not name them, so
# their 10% derate from the slice's own constraints is set here.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
log_end
read_errors $out/$name.sdc.log "the constraints"

# scan_en must reach the cells inside every slice, held at 0 in func and free in shift
set scan_value [dict get {func 0 shift X} $mode]
foreach slice $slices {
  set loads [get_pins -quiet -of_objects [get_nets -quiet [get_full_name $slice]/scan_en] -filter "direction == input"]
  if {![llength $loads]} {
    fail "scan_en reaches no cell inside [get_full_name $slice]"
  }
  foreach pin $loads {
    set value [sta::pin_sim_logic_value $pin]
    if {$value ne $scan_value} {
      fail "scan_en is $value at [get_full_name $pin], not $scan_value"
    }
  }
}

# unconstrained endpoints and registers without a clock
set unconstrained 0
foreach problem [sta::check_timing_cmd 0 0 0 1 1 0 0] {
  set count [expr {[llength $problem] - 1}]
  incr unconstrained $count
  set examples [join [lrange $problem 1 3] ", "]
  fail "[string trim [regsub {^Warning: } [lindex $problem 0] {}]] ($examples[expr {$count > 3 ? ", ..." : ""}])"
}

# slack; setup is judged at the slow corner, hold at both
set figures [dict create annotated_pct [format %.1f $annotated_pct] unconstrained $unconstrained]
set sides [expr {$corner eq "slow" ? {max min} : {min}}]
foreach side $sides {
  set kind [dict get {max setup min hold} $side]
  set wns [sta::worst_slack -$side]
  set tns [sta::total_negative_slack -$side]
  if {$wns > 1e20} {
    fail "no $kind path is timed"
    continue
  }
  dict set figures ${kind}_wns_ps [format %.1f $wns]
  dict set figures ${kind}_tns_ps [format %.1f $tns]
  if {$wns < 0} {
    fail [format "%s WNS %.1f ps, TNS %.1f ps" $kind $wns $tns]
  }
}

# worst paths into and out of the slices
set into [get_pins -of_objects $slices -filter "direction == input && name != clk"]
set from [get_pins -of_objects $slices -filter "direction == output"]
set summary [open $out/$name.boundary.txt w]
foreach side $sides {
  set kind [dict get {max setup min hold} $side]
  foreach {direction pins} [list into $into out_of $from] {
    set paths [find_timing_paths -path_delay $side -through $pins -group_path_count 1 \
      -sort_by_slack]
    if {[llength $paths]} {
      set slack [get_property [lindex $paths 0] slack]
      dict set figures ${kind}_${direction}_slices_ps [format %.1f $slack]
      if {![dict exists $figures ${kind}_boundary_ps] || $slack < [dict get $figures ${kind}_boundary_ps]} {
        dict set figures ${kind}_boundary_ps [format %.1f $slack]
      }
    }
    set label "$kind, [string map {_ { }} $direction] the slices"
    puts $summary "$session $label"
    report_checks -path_delay $side -through $pins -group_path_count 10 -sort_by_slack \
      -format end -digits 1 > $out/$name.$kind.$direction.end.rpt
    set file [open $out/$name.$kind.$direction.end.rpt]
    puts $summary [string trimright [read $file]]
    close $file
    puts $summary ""
    report_checks -path_delay $side -through $pins -group_path_count 3 -sort_by_slack \
      -fields {slew capacitance fanout} -digits 1 > $out/$name.$kind.$direction.rpt
  }
}
close $summary

set file [open $out/$name.figures w]
dict for {key value} $figures {
  puts $file "$key $value"
}
close $file
report_checks -path_delay max -group_path_count 5 -digits 1 > $out/$name.setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/$name.hold.rpt
finish
