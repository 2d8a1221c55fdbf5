# The global router's layers for the nets of repeater chains: from each register whose name
# matches START, the nets are followed forward through buffers and inverters, and each net's
# guides are summed per layer (um), with its driver's place. Used for runs/run_ab.rst:
#   ODB=build/kv_write_scheduler/5_groute.odb START='^u_ack_return\.held_tag\[2\]' \
#     openroad -exit -no_init net_layers.tcl
foreach name {ODB START} {
  if {![info exists ::env($name)]} {
    error "net_layers.tcl needs $name"
  }
}
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plain {name} {
  return [string map {\\ {}} $name]
}
proc guide_layers {net} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  array set length {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set layer [[$guide getLayer] getName]
    set run [expr {max([$box dx], [$box dy]) / double($dbu)}]
    set length($layer) [expr {([info exists length($layer)] ? $length($layer) : 0) + $run}]
  }
  set text {}
  foreach layer [lsort [array names length]] {
    lappend text [format "%s %.0f" $layer $length($layer)]
  }
  return [join $text ", "]
}

set starts 0
foreach inst [$block getInsts] {
  if {![regexp $::env(START) [plain [$inst getName]]]} {
    continue
  }
  incr starts
  puts "from [plain [$inst getName]]"
  set frontier [list $inst]
  set depth 0
  while {[llength $frontier] && $depth < 40} {
    set next {}
    foreach driver $frontier {
      foreach output [$driver getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        set net [$output getNet]
        set box [$driver getBBox]
        set loads {}
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          set load [$iterm getInst]
          lappend loads [plain [$load getName]]
          if {[regexp {^(BUF|INV|HB)} [[$load getMaster] getName]]} {
            lappend next $load
          }
        }
        puts [format "  %-28s at %7.2f %8.2f drives %3d pins; guides: %s" [plain [$driver getName]] \
          [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [llength $loads] [guide_layers $net]]
      }
    }
    set frontier $next
    incr depth
  }
}
if {!$starts} {
  error "no instance matches $::env(START)"
}
