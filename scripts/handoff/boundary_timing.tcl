# Boundary paths of the engines

source [file join [file dirname [file dirname [file normalize [info script]]]] checks common.tcl]
set options [check::start [info script] $argv {netlist* top block lib* sdc spef block-spef corner mode
  derate spot detail* report} sta]

# Leaf pins of a net on one side of an engine's boundary
proc side_pins {net inside prefix direction} {
  set pins {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical]} {
      continue
    }
    if {([string first $prefix $name] == 0) != $inside} {
      continue
    }
    if {[get_property $pin direction] eq $direction} {
      lappend pins $pin
    }
  }
  return $pins
}

# Leaf load pins of a net, through the pins of hierarchical instances
proc net_loads {net} {
  set loads {}
  foreach pin [get_pins -quiet -of_objects $net] {
    if {![get_property $pin is_hierarchical]} {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
      continue
    }
    set name [get_full_name $pin]
    if {[get_property $pin direction] eq "input"} {
      set inner [get_nets -quiet $name]
      if {$inner ne "" && [get_full_name $inner] ne [get_full_name $net]} {
        lappend loads {*}[net_loads $inner]
      }
    }
  }
  return $loads
}

# Whether a list of load pins reaches a latch directly or through buffers and inverters
proc on_latch {pins facts {depth 8}} {
  foreach pin $pins {
    set cell [get_cells -of_objects $pin]
    set ref [get_property $cell ref_name]
    if {![dict exists $facts $ref]} {
      continue
    }
    set kind [dict get $facts $ref kind]
    if {$kind eq "latch"} {
      return 1
    }
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {$kind ne "none" || $depth == 0 || [llength $outputs] != 1 || [llength $inputs] != 1} {
      continue
    }
    if {[on_latch [net_loads [get_nets -of_objects $outputs]] $facts [expr {$depth - 1}]]} {
      return 1
    }
  }
  return 0
}

# Slack of the worst path through a pin, in ns; empty when none is timed
proc searched {pin flat direction delay} {
  set through [expr {$flat || $direction eq "output" ? "-through" : "-to"}]
  set ends [find_timing_paths $through $pin -path_delay $delay -group_path_count 1]
  if {[llength $ends] == 0} {
    return ""
  }
  return [expr {1e9 * [[lindex $ends 0] slack]}]
}

# Worst slack over a list of pins, in ns as the property gives it; empty when no path is timed
proc worst_of {pins property} {
  set worst ""
  foreach pin $pins {
    set slack [get_property $pin $property]
    if {$slack eq "" || abs($slack) > 1e20} {
      continue
    }
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc main {options} {
  foreach {name value} {top dfe_top block dfe_engine derate 0.05 spot 3} {
    if {![dict exists $options $name]} {
      dict set options $name $value
    }
  }
  set corner [check::need $options corner]
  set mode [check::need $options mode]
  set report [check::need $options report]
  set flat [dict exists $options block-spef]
  set view [expr {$flat ? "flat" : "model"}]
  check::open_report $report "# boundary paths of [dict get $options block] in [dict get $options top], $view view, mode $mode, $corner corner"

  # Read the libraries and netlists, and link
  foreach lib [dict get $options lib] {
    check::readable $lib
    read_liberty $lib
  }
  foreach netlist [dict get $options netlist] {
    check::readable $netlist
    read_verilog $netlist
  }
  link_design -no_black_boxes [dict get $options top]
  set block [dict get $options block]
  set instances [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == $block" *] {get_full_name $inst}]]
  if {[llength $instances] == 0} {
    check::fail "no instance of $block"
  }
  set hierarchical [get_property [get_cells [lindex $instances 0]] is_hierarchical]
  if {$hierarchical != $flat} {
    check::fail "$view view, but the instances of $block are [expr {$hierarchical ? {netlists} : {library cells}}]"
  }

  # Constraints of the mode, with the top's ports cut as the flat timing check cuts them
  set sdc [check::need $options sdc]
  check::readable $sdc
  read_sdc -mode $mode $sdc
  check::time_mode $mode [dict get $options derate]
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -to [all_outputs]

  # Time without clock pessimism removal in both views. The pin figures come from
  # the timing graph, which leaves it out, and the path searches below must agree
  # with them; the common clock path is the top's own in both views.
  sta::set_crpr_enabled 0

  # Parasitics: the top's, and the engine's under each instance in the flat view
  set spef [check::need $options spef]
  check::readable $spef
  read_spef -name $corner $spef
  if {$flat} {
    set block_spef [dict get $options block-spef]
    check::readable $block_spef
    foreach inst $instances {
      read_spef -name $corner -path $inst $block_spef
    }
  }
  define_scene ${mode}_$corner -mode $mode -liberty [dict get $options lib] -spef $corner
  check::say "# [llength $instances] instances: [join $instances {, }]; derate [dict get $options derate]; paths from and to the top's ports cut"

  # Slack at each engine pin. Model: the pin of the library cell. Flat: the worst of
  # the leaf pins beyond the boundary (loads), inside the engine for an input and in
  # the top for an output, which every path through the pin reaches. A pin without
  # loads or without a timed path reads "-". Column latch marks a pin whose loads
  # reach a latch (flat view only).
  check::say [join {instance pin direction loads latch setup_ns hold_ns} "\t"]
  set count 0
  set searched_pins 0
  set facts [check::liberty_facts [dict get $options lib]]
  set spot_pins {}
  foreach inst $instances {
    foreach port [lsort -dictionary [lmap p [get_pins $inst/*] {get_full_name $p}]] {
      set pin [get_pins $port]
      set direction [get_property $pin direction]
      set name [string range $port [string length $inst/] end]
      if {$name in {VDD VSS clk_core}} {
        continue
      }
      if {!$flat} {
        set loads [list $pin]
      } elseif {$direction eq "input"} {
        set loads [side_pins [get_nets $port] 1 $inst/ input]
      } else {
        set loads [side_pins [get_nets -of_objects $pin] 0 $inst/ input]
      }
      # A latch beyond the boundary (the scan chains' lockup latches) passes required
      # times back through its transparent phase, so the timing graph reads half a
      # period less before it than any path that is timed. Pins whose loads reach a
      # latch, directly or through buffers and inverters, take the worst path through
      # them instead.
      set far {}
      if {$flat} {
        set far $loads
      } elseif {$direction eq "output"} {
        set far [side_pins [get_nets -of_objects $pin] 0 $inst/ input]
      }
      set latch [on_latch $far $facts]
      if {$latch} {
        set setup [searched $pin $flat $direction max]
        set hold [searched $pin $flat $direction min]
        incr searched_pins
      } else {
        set setup [worst_of $loads slack_max]
        set hold [worst_of $loads slack_min]
      }
      check::say [join [list $inst $name $direction [llength $loads] $latch \
        [expr {$setup eq "" ? "-" : [format %.4f $setup]}] \
        [expr {$hold eq "" ? "-" : [format %.4f $hold]}]] "\t"]
      incr count
      if {[llength $spot_pins] < 2 * [dict get $options spot] && $setup ne ""} {
        set kind [expr {$direction eq "input" ? "in" : "out"}]
        if {[llength [lsearch -all -index 1 $spot_pins $kind]] < [dict get $options spot]} {
          lappend spot_pins [list $port $kind $setup $hold]
        }
      }
    }
  }
  if {$count == 0} {
    check::fail "no engine pin found"
  }

  # Hold the pin figures to a path search through a few pins of each direction
  foreach spot $spot_pins {
    lassign $spot port kind setup hold
    foreach {delay figure} [list max $setup min $hold] {
      set path [searched [get_pins $port] $flat [expr {$kind eq "in" ? "input" : "output"}] $delay]
      if {$path eq ""} {
        check::fail "no $delay path through $port, where the pin reads $figure ns"
      }
      check::say [format "# search %s %s: path %.4f ns, pin %.4f ns" $port $delay $path $figure]
      if {abs($path - $figure) > 1e-4} {
        check::fail "the pin figure of $port differs from its worst $delay path"
      }
    }
  }
  # Whole paths of the pins asked for, both clocks expanded
  set paths [file rootname $report].paths.txt
  file delete $paths
  foreach port [dict get $options detail] {
    set kind [expr {[get_property [get_pins $port] direction] eq "input" ? "in" : "out"}]
    set through [expr {$flat || $kind eq "out" ? "-through" : "-to"}]
    foreach delay {max min} {
      report_checks $through [get_pins $port] -path_delay $delay -format full_clock_expanded \
        -fields {slew capacitance input_pin} -digits 4 >> $paths
    }
  }
  check::say "# pins: $count, $searched_pins of them beside a latch and taken from a path search"
  close $check::report
  set check::report ""
}

check::run {main $options}
