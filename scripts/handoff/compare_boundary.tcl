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
    if {[llength $fields] != 6} {
      check::fail "$path: cannot read '$line'"
    }
    lassign $fields inst pin direction loads setup hold
    dict set rows $inst/$pin [list $direction $setup $hold $loads]
  }
  if {$scene eq "" || [dict size $rows] == 0} {
    check::fail "$path holds no boundary table"
  }
  return [list $scene $rows]
}

proc main {argv} {
  set options [check::parse_options $argv {model* flat* tolerance report}]
  set tolerance [expr {[dict exists $options tolerance] ? [dict get $options tolerance] : 0.001}]
  check::open_report [check::need $options report] "engine timing model against flat timing at the engine boundary"
  check::say "a pin whose model slack exceeds its flat slack by more than $tolerance ns is optimistic"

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
    dict for {name row} $model {
      lassign $row direction model_setup model_hold
      lassign [dict get $flat $name] flat_direction flat_setup flat_hold flat_loads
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
        set difference [expr {$model_slack - $flat_slack}]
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
        if {abs($difference) > abs([lindex $largest 0])} {
          set largest [list $difference $key $name $check "$model_slack against $flat_slack"]
        }
        if {$difference > $tolerance} {
          incr count
          check::note [format "optimistic: %s %s %s model %.4f flat %.4f (%+.4f ns)" $key $name $check $model_slack $flat_slack $difference]
        }
      }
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
  check::say [format "largest difference of one pin: %+.4f ns, %s %s %s (model %s ns)" $difference $key $name $check $figures]
  check::finish "optimistic pin and check" $count
}

check::run {main $argv}
