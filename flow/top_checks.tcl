# read an SDC in which every query must match something
proc read_constraints {sdc} {
  set queries {get_ports get_cells get_pins get_clocks}
  foreach query $queries {
    rename ::$query {}
    proc ::$query {args} [string map [list QUERY $query] {
      set found [sta::QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $sdc} message]
  foreach query $queries {
    rename ::$query {}
    namespace import -force ::sta::$query
  }
  if {$failed} {
    error "$sdc: $message"
  }
}

# unclocked registers, unconstrained endpoints and loops stop the flow
# the asynchronous inputs alone may go without an input delay, since their set_max_delay bounds them
proc check_constrained {asynchronous} {
  set clean 1
  foreach error [sta::check_timing_cmd 1 1 1 1 1 1 1] {
    set objects [lrange $error 1 end]
    if {[string match "*missing set_input_delay*" [lindex $error 0]]} {
      set objects [lmap name $objects {expr {$name in $asynchronous ? [continue] : $name}}]
    }
    if {[llength $objects] > 0} {
      puts [lindex $error 0]
      foreach name $objects {
        puts "  $name"
      }
      set clean 0
    }
  }
  if {!$clean} {
    error "check_setup is not clean"
  }
}
