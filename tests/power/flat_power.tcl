set out $::env(OUT)
set window $::env(WINDOW)
set corner typical
set check "FLAT POWER"
set session $window
set name $window
set annotation_limit 90.0
source [file join [file dirname [info script]] .. timing flat_link.tcl]

set ::clock_tree_built 1
log_begin $out/$name.sdc.log
if {[catch {read_sdc $::env(SDC)} message]} {
  fail "reading $::env(SDC): $message"
}
log_end
read_errors $out/$name.sdc.log "the constraints"

# activity of the window, the top's and each slice's, all under the top's scope
log_begin $out/$name.saif.log
foreach saif $::env(ACTIVITY) {
  if {![file exists $saif]} {
    fail "missing file $saif"
    finish
  }
  read_saif -scope $::env(SCOPE) $saif
}
log_end
read_errors $out/$name.saif.log "the activity"
report_activity_annotation > $out/$name.activity.rpt

# design groups, then the slices and their macros, so that the top is the rest
report_power -format json -digits 6 > $out/$name.groups.json
report_power -instances $slices -format json -digits 6 > $out/$name.slices.json
set macros [get_cells -hierarchical -filter "ref_name =~ fakeram*" *]
report_power -instances $macros -format json -digits 6 > $out/$name.macros.json

set file [open $out/$name.figures w]
puts $file "parasitics_pct [format %.2f $annotated_pct]"
puts $file "drivers $routed"
close $file
finish
