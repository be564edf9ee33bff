# Engine timing model against flat timing

source [file join [file dirname [file dirname [file normalize [info script]]]] checks common.tcl]

# Read one table of boundary_timing.tcl: scene and {instance/pin -> {direction setup hold}}
proc read_table {path} {
  set scene ""
  set rows {}
  foreach line [split [check::slurp $path] "\n"] {
    if {[regexp {^# boundary paths .*, (model|flat) view, mode (\S+), (\S+) corner$} $line -> view mode corner]} {
      set scene [list $view $mode $corner]
      continue
    }
    if {$line eq "" || [string index $line 0] eq "#" || [string match "instance\t*" $line]} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 7} {
      check::fail "$path: cannot read '$line'"
    }
    lassign $fields inst pin direction loads latch setup hold
    dict set rows $inst/$pin [list $direction $setup $hold $loads $latch]
  }
  if {$scene eq "" || [dict size $rows] == 0} {
    check::fail "$path holds no boundary table"
  }
  return [list $scene $rows]
}

proc main {argv} {
  set options [check::parse_options $argv {model* flat* tolerance report}]
  # Allow 10 ps of optimism by default. A model written on sign-off's own parasitics
  # still read up to 6 ps more slack than flat timing, which is left to the reduction
  # of the engine to arcs at its pins; one on the flow's lighter parasitics read 124 ps more.
  set tolerance [expr {[dict exists $options tolerance] ? [dict get $options tolerance] : 0.010}]
  check::open_report [check::need $options report] "engine timing model against flat timing at the engine boundary"
  check::say "a pin whose model slack exceeds its flat slack by more than $tolerance ns is optimistic"
  check::say "setup of a pin whose loads reach a latch is listed but not compared"

  # Pair the tables by mode and corner
  set tables {}
  foreach path [concat [dict get $options model] [dict get $options flat]] {
    check::readable $path
    lassign [read_table $path] scene rows
    lassign $scene view mode corner
    dict set tables $mode/$corner $view $rows
    check::note "table: $view $mode $corner $path ([dict size $rows] pins)"
  }
  if {[dict size $tables] == 0} {
    check::fail "give the tables with --model and --flat"
  }

  set count 0
  set largest {0 - - - -}
  set optimistic {0 - - - -}
  set spans {}
  check::say [format "%-12s %-9s %-10s %-6s %9s %9s %9s  %s" scene instance side check model flat "model-flat" "worst pin (flat)"]
  foreach key [lsort [dict keys $tables]] {
    foreach view {model flat} {
      if {![dict exists $tables $key $view]} {
        check::fail "no $view table for $key"
      }
    }
    set model [dict get $tables $key model]
    set flat [dict get $tables $key flat]
    if {[lsort [dict keys $model]] ne [lsort [dict keys $flat]]} {
      check::fail "$key: the two views list different pins"
    }

    # Worst slack of each side of each engine, and the difference of every pin
    set groups {}
    set model_only {}
    set buses {}
    set latch_setup {}
    dict for {name row} $model {
      lassign $row direction model_setup model_hold
      lassign [dict get $flat $name] flat_direction flat_setup flat_hold flat_loads flat_latch
      if {$direction ne $flat_direction} {
        check::fail "$key: $name is $direction in the model and $flat_direction flat"
      }
      set inst [lindex [split $name /] 0]
      set side [expr {$direction eq "input" ? "into" : "out of"}]
      foreach check {setup hold} model_slack [list $model_setup $model_hold] flat_slack [list $flat_setup $flat_hold] {
        # A check that the model leaves out is optimistic. One that only the model
        # makes stands where the mode's case analysis reaches inside the engine,
        # which the model cannot see, so it is noted.
        if {$model_slack eq "-" && $flat_slack ne "-"} {
          check::say "FAIL $key $name $check: timed flat ($flat_slack ns) but not in the model"
          incr count
          continue
        }
        if {$model_slack ne "-" && $flat_slack eq "-"} {
          if {$flat_loads == 0} {
            check::say "FAIL $key $name $check: timed in the model, but flat the pin has no load"
            incr count
          } else {
            dict incr model_only "$key $check"
          }
          continue
        }
        if {$model_slack eq "-"} {
          continue
        }

        # Setup before a latch is not compared: flat timing gives the margin to the
        # latch's opening edge, before any borrowing, and the model the margin to the
        # closing edge, so the two differ by about half a period
        if {$flat_latch && $check eq "setup"} {
          dict lappend latch_setup $key [expr {$model_slack - $flat_slack}]
          continue
        }
        set difference [expr {$model_slack - $flat_slack}]
        set bus [list [regsub {\[\d+\]$} [lindex [split $name /] 1] {}] $check]
        if {![dict exists $buses $bus]} {
          dict set buses $bus [list $difference $difference]
        }
        lassign [dict get $buses $bus] low high
        dict set buses $bus [list [expr {min($low, $difference)}] [expr {max($high, $difference)}]]
        set group [list $inst $side $check]
        if {![dict exists $groups $group]} {
          dict set groups $group [list $model_slack $flat_slack $name]
        }
        lassign [dict get $groups $group] model_worst flat_worst worst_pin
        if {$model_slack < $model_worst} {
          set model_worst $model_slack
        }
        if {$flat_slack < $flat_worst} {
          set flat_worst $flat_slack
          set worst_pin $name
        }
        dict set groups $group [list $model_worst $flat_worst $worst_pin]
        if {$difference > [lindex $optimistic 0]} {
          set optimistic [list $difference $key $name $check "$model_slack against $flat_slack"]
        }
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference $key $name $check "$model_slack against $flat_slack"]
        }
        if {$difference > $tolerance} {
          incr count
          check::note [format "optimistic: %s %s %s model %.4f flat %.4f (%+.4f ns)" $key $name $check $model_slack $flat_slack $difference]
        }
      }
    }
    dict set spans $key $buses
    dict for {scene differences} $latch_setup {
      check::say [format "note: %s: setup of %d pins before a latch not compared (model less flat %+.4f to %+.4f ns)" \
        $scene [llength $differences] [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences]]
    }
    dict for {what number} $model_only {
      check::say "note: $what: $number pins timed in the model only (flat, case analysis holds their paths off)"
    }
    foreach group [lsort [dict keys $groups]] {
      lassign $group inst side check
      lassign [dict get $groups $group] model_worst flat_worst pin
      check::say [format "%-12s %-9s %-10s %-6s %9.4f %9.4f %+9.4f  %s" $key $inst "$side" $check $model_worst $flat_worst \
        [expr {$model_worst - $flat_worst}] $pin]
    }
  }
  lassign $largest difference key name check figures
  check::say "model less flat slack by port, over the four engines, in ns:"
  foreach key [lsort [dict keys $spans]] {
    foreach bus [lsort [dict keys [dict get $spans $key]]] {
      lassign [dict get $spans $key $bus] low high
      check::say [format "  %-12s %-12s %-6s %+8.4f to %+8.4f" $key [lindex $bus 0] [lindex $bus 1] $low $high]
    }
  }
  check::say [format "largest difference of one pin: %+.4f ns, %s %s %s (model %s ns)" $difference $key $name $check $figures]
  lassign $optimistic difference key name check figures
  check::say [format "largest optimism of one pin: %+.4f ns, %s %s %s (model %s ns)" $difference $key $name $check $figures]
  check::finish "optimistic pin and check" $count
}

check::run {main $argv}
