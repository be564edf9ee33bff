# Flat timing across the hierarchy

source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [check::start [info script] $argv {netlist* top block lib-slow* lib-fast* sdc* spef-slow spef-fast
  block-spef-slow block-spef-fast derate report} sta]

proc main {options} {
  if {![dict exists $options derate]} {
    dict set options derate 0.05
  }
  foreach {name value} {top dfe_top block dfe_engine} {
    if {![dict exists $options $name]} {
      dict set options $name $value
    }
  }
  set report [check::need $options report]
  check::open_report $report "flat timing of [dict get $options top] with [dict get $options block] netlists"
  set scenes [check::load_flat $options {slow fast} 1]
  check::say "paths from and to the top's ports: cut (the sign-off command times them against their budgets)"
  check::say "derate: [dict get $options derate] early and late"

  # Report the parasitics that the files left out
  set annotation [file rootname $report].annotation.txt
  foreach corner {slow fast} {
    report_parasitic_annotation -name $corner -report_unannotated >> $annotation
  }
  check::say "parasitic annotation: $annotation"

  # Judge setup and hold in every scene
  set count 0
  foreach scene $scenes {
    set setup [sta::worst_slack -max -scene $scene]
    set hold [sta::worst_slack -min -scene $scene]
    set setup_total [sta::total_negative_slack -max -scene $scene]
    set hold_total [sta::total_negative_slack -min -scene $scene]
    if {$setup eq "" || $hold eq "" || $setup > 1e30 || $hold > 1e30} {
      check::fail "scene $scene has no timed path"
    }
    set verdict PASS
    if {$setup < 0 || $hold < 0} {
      set verdict FAIL
      incr count
    }
    check::say [format "%-4s %-12s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f TNS %10.3f" \
      $verdict $scene $setup $setup_total $hold $hold_total]
  }

  # Keep the worst paths of each scene
  set paths [file rootname $report].paths.txt
  file delete $paths
  foreach scene $scenes {
    report_checks -scenes $scene -path_delay max -group_path_count 5 -fields {slew capacitance fanout} >> $paths
    report_checks -scenes $scene -path_delay min -group_path_count 5 >> $paths
  }
  check::say "worst paths: $paths"
  check::finish "flat timing scene" $count
}

check::run {main $options}
