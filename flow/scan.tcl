# The scan twin has two more pins than the flop, so each flop is rebuilt rather than swapped.
# Flops that match a pattern in exclude (synchronizers) stay out of the chains.
proc swap_scan_flops {{exclude {}}} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [$block findNet scan_en]
  set flops {}
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive vt]} {
      continue
    }
    set kept 0
    foreach pattern $exclude {
      if {[string match $pattern [$inst getName]]} {
        set kept 1
      }
    }
    if {!$kept} {
      lappend flops [list $inst SDFHx${drive}_ASAP7_75t_$vt]
    }
  }
  foreach item $flops {
    lassign $item inst scan_master
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster $scan_master] $name]
    foreach {pin net} $nets {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
  }
  puts "scan flops: [llength $flops]"
}

# Chains of one clock take equal bands from north to south, each walked in strips of
# alternating direction. The RTL ties scan_out low, and the tie goes once nothing else reads it.
proc stitch_scan_chains {clock chains} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set strip [expr {round(4.32 * $dbu)}]
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set flops [lsort -integer -decreasing -index 2 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $chains])))}]

  foreach chain $chains {
    set first [expr {[lsearch $chains $chain] * $per_chain}]
    set keyed {}
    foreach flop [lrange $flops $first [expr {$first + $per_chain - 1}]] {
      lassign $flop inst x y
      set row [expr {-$y / $strip}]
      lappend keyed [list $inst [expr {$row % 2 ? -$x : $x}] $row]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 2 $keyed]

    set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach item $keyed {
      set inst [lindex $item 0]
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    set port [$block findBTerm "scan_out\[$chain\]"]
    set tied [$port getNet]
    $port disconnect
    $port connect $previous
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tied getITerms] 0] getInst]
      odb::dbNet_destroy $tied
    }
    puts "scan chain $chain on $clock: [llength $keyed] flops"
  }
}
