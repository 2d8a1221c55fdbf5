set slice_count 8
set failures {}

proc fail {text} {
  global failures session
  lappend failures $text
  puts "FAIL $session: $text"
}

proc finish {} {
  global check failures session
  if {[llength $failures]} {
    puts "$check FAIL $session"
    exit 1
  }
  puts "$check PASS $session"
  exit 0
}

# every warning or error while reading counts as a read error
proc read_errors {log label} {
  set file [open $log]
  set lines [split [read $file] "\n"]
  close $file
  set errors [lsearch -all -inline -regexp $lines {^(Warning|Error)}]
  if {[llength $errors]} {
    fail "[llength $errors] warnings or errors while reading $label, the first: [lindex $errors 0]"
  }
}

# inputs
set code [dict get {slow SS fast FF typical TT} $corner]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libraries {}
foreach vt {L R SL} {
  lappend libraries $lib_dir/asap7sc7p5t_AO_${vt}VT_${code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_${code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${code}_nldm_220123.lib
}
lappend libraries {*}$::env(MACRO_LIBS)
set netlists [list $::env(SLICE_NETLIST) $::env(TOP_NETLIST)]
set spefs [lsearch -all -inline -not -exact [list $::env(TOP_SPEF) $::env(SLICE_SPEF)] {}]
foreach file [concat $libraries $netlists $spefs [list $::env(SDC)]] {
  if {![file exists $file]} {
    fail "missing file $file"
  }
}
if {[llength $failures]} {
  finish
}

# cell libraries first, so that the session works in ps and fF
sta::set_thread_count $::env(NUM_THREADS)
suppress_msg 1212
log_begin $out/$name.read.log
set linked 0
if {[catch {
  foreach library $libraries {
    read_liberty $library
  }
  foreach netlist $netlists {
    read_verilog $netlist
  }
  set linked [link_design -no_black_boxes kv_write_scheduler]
} message]} {
  fail "reading the netlists: $message"
}
log_end
read_errors $out/$name.read.log "the libraries and netlists"
if {!$linked} {
  fail "kv_write_scheduler does not link with the kv_slice netlist"
  finish
}

set slices [get_cells -filter "ref_name == kv_slice" *]
if {[llength $slices] != $slice_count} {
  fail "[llength $slices] instances of kv_slice, not $slice_count"
}

# parasitics, the top's own and one copy of the slice's for each instance
report_parasitic_annotation > $out/$name.drivers.rpt
log_begin $out/$name.spef.log
if {[catch {
  if {$::env(TOP_SPEF) ne ""} {
    read_spef $::env(TOP_SPEF)
  }
  if {$::env(SLICE_SPEF) ne ""} {
    foreach slice $slices {
      read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
    }
  }
} message]} {
  fail "reading the parasitics: $message"
}
log_end
read_errors $out/$name.spef.log "the parasitics"
report_parasitic_annotation -report_unannotated > $out/$name.annotation.rpt

# a driver without a load (an unused input, a dummy clock load) has no wire to annotate
proc has_load {name} {
  set pins [[sta::find_pin $name] connected_pin_iterator]
  set found 0
  while {!$found && [$pins has_next]} {
    set found [[$pins next] is_load]
  }
  $pins finish
  return $found
}

set file [open $out/$name.drivers.rpt]
regexp {Found (\d+) unannotated drivers} [read $file] -> drivers
close $file
set unannotated 0
set unloaded 0
set file [open $out/$name.annotation.rpt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^ (\S+)$} $line -> pin]} {
    incr unannotated
    if {![has_load $pin]} {
      incr unloaded
    }
  }
}
close $file
set routed [expr {$drivers - $unloaded}]
set annotated_pct [expr {100.0 * ($drivers - $unannotated) / max(1, $routed)}]
foreach {level spef} [list top $::env(TOP_SPEF) slice $::env(SLICE_SPEF)] {
  if {$spef eq ""} {
    fail "no SPEF given for the $level"
  }
}
if {$annotated_pct < $annotation_limit} {
  fail [format "%.2f%% of %d net drivers with a load annotated, limit %.0f%%" $annotated_pct $routed \
    $annotation_limit]
}
