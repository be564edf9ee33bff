# Block abstract against its routed layout

set here [file dirname [file normalize [info script]]]
source [file join [file dirname $here] checks common.tcl]
source [file join $here lef.tcl]

# Section of a DEF text between its start keyword and END keyword
proc def_section {text name} {
  set start [string first "\n$name " $text]
  set end [string first "\nEND $name" $text $start]
  if {$start < 0 || $end < 0} {
    return ""
  }
  return [string range $text $start $end]
}

# Pins of a DEF as {name {{layer x0 y0 x1 y1} ...}} in um, placed
proc def_pins {text dbu} {
  set pins {}
  foreach statement [split [def_section $text PINS] ";"] {
    if {![regexp {^\s*-\s+(\S+)} $statement -> name]} {
      continue
    }
    set boxes {}
    set pending {}
    foreach port [lrange [split [string map {"+ PORT" "\x01"} $statement] "\x01"] 0 end] {
      set pending {}
      foreach {- layer x0 y0 x1 y1} [regexp -all -inline {\+ LAYER (\S+)(?: MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $port] {
        lappend pending [list $layer $x0 $y0 $x1 $y1]
      }
      if {[llength $pending] == 0} {
        continue
      }
      if {![regexp {\+ (?:FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $port -> px py orient]} {
        check::fail "pin $name has shapes but no placement"
      }
      foreach box $pending {
        lassign $box layer x0 y0 x1 y1
        switch -- $orient {
          N { set placed [list [expr {$px + $x0}] [expr {$py + $y0}] [expr {$px + $x1}] [expr {$py + $y1}]] }
          S { set placed [list [expr {$px - $x1}] [expr {$py - $y1}] [expr {$px - $x0}] [expr {$py - $y0}]] }
          FN { set placed [list [expr {$px - $x1}] [expr {$py + $y0}] [expr {$px - $x0}] [expr {$py + $y1}]] }
          FS { set placed [list [expr {$px + $x0}] [expr {$py - $y1}] [expr {$px + $x1}] [expr {$py - $y0}]] }
          default { check::fail "pin $name in orientation $orient, which this check does not take" }
        }
        lappend boxes [concat [list $layer] [lmap v $placed {format %.3f [expr {$v / double($dbu)}]}]]
      }
    }
    dict set pins $name $boxes
  }
  return $pins
}

# Placements {name master x y orient} of the components whose master is in a list
proc def_placements {text masters} {
  set found {}
  foreach {- name master x y orient} [regexp -all -inline -line \
      {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} [def_section $text COMPONENTS]] {
    if {$master in $masters} {
      lappend found [list $name $master $x $y $orient]
    }
  }
  return $found
}

# Metal4 track pattern of a DEF: {offset step} in database units
proc def_metal4_tracks {text} {
  if {![regexp {TRACKS X (-?\d+) DO \d+ STEP (\d+) LAYER Metal4 ;} $text -> offset step]} {
    return {}
  }
  return [list $offset $step]
}

proc def_units {text} {
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> dbu]} {
    check::fail "no UNITS in the DEF"
  }
  return $dbu
}

# Size of each of the kit's SRAMs in um
proc sram_sizes {} {
  set sizes {}
  foreach path [glob -nocomplain [file join [check::kit] libs.ref sg13g2_sram lef *.lef]] {
    foreach {- name width height} [regexp -all -inline {\nMACRO\s+(\S+).*?\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)} [check::slurp $path]] {
      dict set sizes $name [list $width $height]
    }
  }
  return $sizes
}

proc main {argv} {
  set options [check::parse_options $argv {lef def top-def block-def* macro report}]
  set lef [check::need $options lef]
  set def [check::need $options def]
  check::open_report [check::need $options report] "abstract against the routed layout"
  check::readable $lef
  set macro [view::read_macro $lef [expr {[dict exists $options macro] ? [dict get $options macro] : ""}]]
  set name [dict get $macro name]
  lassign [dict get $macro size] width height
  check::say "abstract: $lef, macro $name, $width by $height um"
  set text [check::slurp $def]
  set dbu [def_units $text]
  if {![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $text -> dx0 dy0 dx1 dy1]} {
    check::fail "no DIEAREA in $def"
  }
  check::say "layout: $def, die [expr {($dx1 - $dx0) / double($dbu)}] by [expr {($dy1 - $dy0) / double($dbu)}] um"
  set count 0

  # Outline
  if {$dx0 != 0 || $dy0 != 0 || abs($dx1 / double($dbu) - $width) > 1e-6 || abs($dy1 / double($dbu) - $height) > 1e-6} {
    check::say "violation: the abstract's SIZE differs from the die"
    incr count
  }

  # Pins: the same names, and on each the same layers, shapes and side
  set layout_pins [def_pins $text $dbu]
  set abstract_pins [dict get $macro pins]
  set sides {}
  foreach pin [lsort -unique [concat [dict keys $layout_pins] [dict keys $abstract_pins]]] {
    if {![dict exists $abstract_pins $pin] || ![dict exists $layout_pins $pin]} {
      check::say "violation: pin $pin only in the [expr {[dict exists $abstract_pins $pin] ? "abstract" : "layout"}]"
      incr count
      continue
    }
    set ours [lsort [lmap box [dict get $abstract_pins $pin] {concat [lindex $box 0] [lmap v [lrange $box 1 end] {format %.3f $v}]}]]
    set theirs [lsort [dict get $layout_pins $pin]]
    if {$ours ne $theirs} {
      set layers [lsort -unique [lmap box $ours {lindex $box 0}]]
      set layout_layers [lsort -unique [lmap box $theirs {lindex $box 0}]]
      if {$count < 20} {
        check::say "violation: pin $pin differs: abstract [lrange $ours 0 1] on $layers, layout [lrange $theirs 0 1] on $layout_layers"
      }
      incr count
      continue
    }
    if {$pin ni {VDD VSS}} {
      foreach box $ours {
        dict incr sides "[view::side $box $width $height [dict get $macro outline]] [lindex $box 0]"
      }
    }
  }
  check::say "pins: [dict size $abstract_pins] in the abstract, [dict size $layout_pins] in the layout"
  dict for {side number} $sides {
    check::say "signal pin shapes on the $side: $number"
  }

  # Reserved Metal4 tracks stay open in the abstract outside the SRAMs
  set rule [check::kit_layer Metal4]
  set pitch [dict get $rule pitch]
  set step [expr {4 * $pitch}]
  set wire [dict get $rule width]
  set sizes [sram_sizes]
  set srams {}
  foreach placement [def_placements $text [dict keys $sizes]] {
    lassign $placement inst master x y orient
    lassign [dict get $sizes $master] w h
    if {$orient in {E W FE FW}} {
      lassign [list $h $w] w h
    }
    set x [expr {$x / double($dbu)}]
    set y [expr {$y / double($dbu)}]
    lappend srams [list Metal4 $x $y [expr {$x + $w}] [expr {$y + $h}]]
    check::say [format "SRAM %s (%s) exempt from (%.3f, %.3f) to (%.3f, %.3f)" $inst $master $x $y [expr {$x + $w}] [expr {$y + $h}]]
  }
  # SRAMs inside the hardened blocks that the layout places, from each block's own DEF
  foreach path [dict get $options block-def] {
    set block_text [check::slurp $path]
    set block_dbu [def_units $block_text]
    if {![regexp {\nDESIGN (\S+) ;} $block_text -> block_name] || ![regexp {DIEAREA \( -?\d+ -?\d+ \) \( (-?\d+) (-?\d+) \)} $block_text -> - block_height]} {
      check::fail "no DESIGN or DIEAREA in $path"
    }
    set block_height [expr {$block_height / double($block_dbu)}]
    foreach placement [def_placements $text [list $block_name]] {
      lassign $placement inst - bx by orient
      set bx [expr {$bx / double($dbu)}]
      set by [expr {$by / double($dbu)}]
      foreach sram [def_placements $block_text [dict keys $sizes]] {
        lassign $sram sram_inst master x y
        lassign [dict get $sizes $master] w h
        set x [expr {$x / double($block_dbu)}]
        set y [expr {$y / double($block_dbu)}]
        switch -- $orient {
          N { set y0 [expr {$by + $y}] }
          FS { set y0 [expr {$by + $block_height - $y - $h}] }
          default { check::fail "$inst in orientation $orient, which this check does not take" }
        }
        lappend srams [list Metal4 [expr {$bx + $x}] $y0 [expr {$bx + $x + $w}] [expr {$y0 + $h}]]
        check::say [format "SRAM %s/%s exempt from (%.3f, %.3f) to (%.3f, %.3f)" $inst $sram_inst \
          [expr {$bx + $x}] $y0 [expr {$bx + $x + $w}] [expr {$y0 + $h}]]
      }
    }
  }
  check::say "rule: Metal4 tracks at x = 4k * $pitch um stay open; a shape blocks one closer than $wire / 2 um plus the kit's spacing"
  set shapes [lsearch -all -inline -index 0 [dict get $macro obs] Metal4]
  dict for {pin boxes} $abstract_pins {
    lappend shapes {*}[lsearch -all -inline -index 0 $boxes Metal4]
  }
  set blocked 0
  foreach box $shapes {
    lassign $box layer x0 y0 x1 y1
    set inside 0
    foreach sram $srams {
      lassign $sram - sx0 sy0 sx1 sy1
      if {$x0 >= $sx0 - 1e-6 && $x1 <= $sx1 + 1e-6 && $y0 >= $sy0 - 1e-6 && $y1 <= $sy1 + 1e-6} {
        set inside 1
      }
    }
    if {$inside} {
      continue
    }
    set shape_width [expr {min($x1 - $x0, $y1 - $y0)}]
    set reach [expr {$wire / 2.0 + [check::spacing $rule [expr {max($shape_width, $wire)}] [expr {$y1 - $y0}]]}]
    for {set k [expr {int(ceil(($x0 - $reach) / $step - 1e-9))}]} {$k * $step < $x1 + $reach - 1e-9} {incr k} {
      set track [expr {$k * $step}]
      if {$track < 0 || $track > $width || $x0 >= $track + $reach - 1e-9 || $x1 <= $track - $reach + 1e-9} {
        continue
      }
      if {$blocked < 20} {
        check::say [format "violation: reserved track x = %.3f blocked by Metal4 (%.3f %.3f) (%.3f %.3f)" $track $x0 $y0 $x1 $y1]
      }
      incr blocked
    }
  }
  check::say "Metal4 shapes in the abstract: [llength $shapes]; reserved tracks blocked: $blocked"
  incr count $blocked

  # The layout's Metal4 tracks are on the kit's grid
  set grid [expr {round($pitch * $dbu)}]
  lassign [def_metal4_tracks $text] offset track_step
  if {$offset eq "" || $track_step != $grid || $offset % $grid != 0} {
    check::say "violation: the layout's Metal4 tracks ($offset, $track_step) are off the $pitch um grid from x = 0"
    incr count
  }

  # Every placement in the top keeps the grid: origin on 4 tracks, R0 or MX
  if {[dict exists $options top-def]} {
    set top_text [check::slurp [dict get $options top-def]]
    set top_dbu [def_units $top_text]
    set placements [def_placements $top_text [list $name]]
    if {[llength $placements] == 0} {
      check::fail "no placement of $name in [dict get $options top-def]"
    }
    set top_grid [expr {round($step * $top_dbu)}]
    foreach placement $placements {
      lassign $placement inst - x y orient
      set verdict ok
      if {$x % $top_grid != 0 || $orient ni {N FS}} {
        set verdict violation
        incr count
      }
      check::say [format "%s: %s at (%.3f, %.3f) %s" $verdict $inst [expr {$x / double($top_dbu)}] [expr {$y / double($top_dbu)}] $orient]
    }
    lassign [def_metal4_tracks $top_text] offset track_step
    if {$offset eq "" || $track_step != round($pitch * $top_dbu) || $offset % round($pitch * $top_dbu) != 0} {
      check::say "violation: the top's Metal4 tracks ($offset, $track_step) are off the $pitch um grid from x = 0"
      incr count
    }
    check::say "placements: [llength $placements], each origin on the [format %.2f $step] um grid in R0 (N) or MX (FS) keeps the engine's reserved tracks on the top's"
  }
  check::finish "abstract" $count
}

check::run {main $argv}
