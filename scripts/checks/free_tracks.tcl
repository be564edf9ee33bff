# Free Metal4 track rule

source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [check::start [info script] $argv {def odb lef* block-def* report}]

# Parts of box a left uncovered by the boxes in the list
proc uncovered {box covers} {
  set pieces [list $box]
  foreach cover $covers {
    lassign $cover cx1 cy1 cx2 cy2
    set next {}
    foreach piece $pieces {
      lassign $piece x1 y1 x2 y2
      if {$cx1 >= $x2 || $cx2 <= $x1 || $cy1 >= $y2 || $cy2 <= $y1} {
        lappend next $piece
        continue
      }
      if {$x1 < $cx1} { lappend next [list $x1 $y1 $cx1 $y2] }
      if {$cx2 < $x2} { lappend next [list $cx2 $y1 $x2 $y2] }
      set mx1 [expr {max($x1, $cx1)}]
      set mx2 [expr {min($x2, $cx2)}]
      if {$y1 < $cy1} { lappend next [list $mx1 $y1 $mx2 $cy1] }
      if {$cy2 < $y2} { lappend next [list $mx1 $cy2 $mx2 $y2] }
    }
    set pieces $next
  }
  return $pieces
}

# SRAM boxes of a hardened block's own DEF, in the block's units: design -> {x1 y1 x2 y2 ...}
proc block_srams {path kit_srams} {
  check::readable $path
  set file [open $path]
  set design ""
  set units 0
  set boxes {}
  set statement ""
  set inside 0
  while {[gets $file line] >= 0} {
    if {!$inside} {
      regexp {^\s*DESIGN\s+(\S+)\s*;} $line -> design
      regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units
      if {[regexp {^\s*COMPONENTS\s} $line]} {
        set inside 1
      }
      continue
    }
    if {[regexp {^\s*END\s+COMPONENTS} $line]} {
      break
    }
    append statement " $line"
    if {[string first ";" $line] < 0} {
      continue
    }
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)} $statement -> name master] && $master in $kit_srams} {
      if {![regexp {\+\s*(?:PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)} $statement -> x y orient]} {
        close $file
        check::fail "SRAM $name in $path is not placed"
      }
      set sram [[ord::get_db] findMaster $master]
      if {$sram eq "NULL"} {
        close $file
        check::fail "no LEF for $master, which $path places"
      }
      lappend boxes [list $name $master $x $y $orient]
    }
    set statement ""
  }
  close $file
  if {$design eq "" || $units == 0} {
    check::fail "no DESIGN or UNITS line in $path"
  }
  set scale [expr {double($check::dbu) / $units}]
  set result {}
  foreach item $boxes {
    lassign $item name master x y orient
    set sram [[ord::get_db] findMaster $master]
    set width [$sram getWidth]
    set height [$sram getHeight]
    if {$orient in {W E FW FE}} {
      lassign [list $height $width] width height
    }
    set x1 [expr {round($x * $scale)}]
    set y1 [expr {round($y * $scale)}]
    lappend result [list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]
  }
  return [list $design $result]
}

# Count the reserved tracks that one Metal4 shape blocks
proc judge {kind owner x1 y1 x2 y2} {
  global rule srams count kinds listed
  set dbu $check::dbu
  set width [expr {min($x2 - $x1, $y2 - $y1) / double($dbu)}]
  set run [expr {($y2 - $y1) / double($dbu)}]
  set wire [dict get $rule width]
  set reach [expr {round(($wire / 2.0 + [check::spacing $rule [expr {max($width, $wire)}] $run]) * $dbu)}]
  set offset [dict get $rule offset_dbu]
  set step [dict get $rule step_dbu]
  set first [expr {int(ceil(double($x1 - $reach - $offset) / $step))}]
  set last [expr {int(floor(double($x2 + $reach - $offset) / $step))}]
  for {set k $first} {$k <= $last} {incr k} {
    set track [expr {$offset + $k * $step}]
    if {$x1 >= $track + $reach || $x2 <= $track - $reach} {
      continue
    }
    set band [list [expr {max($x1, $track - $reach)}] $y1 [expr {min($x2, $track + $reach)}] $y2]
    if {[llength [uncovered $band $srams]] == 0} {
      continue
    }
    incr count
    dict incr kinds $kind
    if {$listed < 2000} {
      incr listed
      check::note "violation: $kind $owner on track x = [check::um $track], shape ([check::um $x1] [check::um $y1]) ([check::um $x2] [check::um $y2])"
    }
  }
}

proc main {options} {
  global rule srams count kinds listed
  check::open_report [check::need $options report] "free Metal4 track rule"
  set count 0
  set kinds {}
  set listed 0

  # Derive the rule from the kit
  set rule [check::kit_layer Metal4]
  set kit_srams [check::kit_srams]
  check::say "rule: Metal4 tracks at x = [dict get $rule offset] + 4k * [dict get $rule pitch] um stay free outside the SRAMs"
  check::say "rule: a shape blocks a track when closer to it than half the [dict get $rule width] um wire plus the spacing of table {[dict get $rule table]}"

  set block [check::load_layout $options]
  set dbu $check::dbu
  dict set rule offset_dbu [expr {round([dict get $rule offset] * $dbu)}]
  dict set rule pitch_dbu [expr {round([dict get $rule pitch] * $dbu)}]
  dict set rule step_dbu [expr {4 * [dict get $rule pitch_dbu]}]

  # Hold the layout's Metal4 tracks to the kit's grid
  set layer [[ord::get_db_tech] findLayer Metal4]
  if {$layer eq "NULL"} {
    check::fail "no Metal4 in the technology LEF"
  }
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    check::say "note: the layout has no Metal4 tracks, so the kit's grid is used"
  } else {
    set pitch [dict get $rule pitch_dbu]
    for {set i 0} {$i < [$grid getNumGridPatternsX]} {incr i} {
      lassign [$grid getGridPatternX $i] origin lines step
      check::say "tracks: Metal4 x from [check::um $origin] step [check::um $step], $lines lines"
      if {($origin - [dict get $rule offset_dbu]) % $pitch != 0 || $step % $pitch != 0} {
        incr count
        dict incr kinds "track pattern"
        check::say "violation: Metal4 track pattern at [check::um $origin] step [check::um $step] is off the kit's grid"
      }
    }
  }

  # Collect the SRAM outlines
  set srams {}
  set others {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $kit_srams} {
      set box [$inst getBBox]
      lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } else {
      lappend others $inst
    }
  }

  # Add the SRAMs inside each placed hardened block, from the block's own DEF
  set blocks {}
  foreach path [dict get $options block-def] {
    lassign [block_srams $path $kit_srams] design boxes
    dict set blocks $design $boxes
    check::say "block $design: [llength $boxes] SRAMs in [file tail $path]"
  }
  set block_count 0
  set found {}
  foreach inst $others {
    set name [[$inst getMaster] getName]
    if {![dict exists $blocks $name]} {
      continue
    }
    if {![$inst isPlaced]} {
      check::fail "block [$inst getName] is not placed"
    }
    incr block_count
    dict set found $name 1
    foreach box [dict get $blocks $name] {
      lappend srams [check::place_box $inst {*}$box]
    }
  }
  foreach design [dict keys $blocks] {
    if {![dict exists $found $design]} {
      check::fail "no placed instance of block $design"
    }
  }
  check::say "SRAM outlines exempt: [llength $srams] ($block_count blocks)"

  # Judge signal and supply wiring
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      set shapes [check::special_shapes $net]
      set class supply
    } else {
      set shapes [check::wire_shapes $net]
      set class signal
    }
    if {[$net getWire] ne "NULL" && [$net isSpecial]} {
      lappend shapes {*}[check::wire_shapes $net]
    }
    foreach shape $shapes {
      lassign $shape kind layer x1 y1 x2 y2
      if {$layer ne "Metal4"} {
        continue
      }
      set what [expr {$kind eq "via" ? "$class via pad" : "$class wire"}]
      judge $what [$net getName] $x1 $y1 $x2 $y2
    }
  }

  # Judge the block's own pins
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq "Metal4"} {
          judge "block pin" [$bterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        }
      }
    }
  }

  # Judge pins and obstructions of placed cells and blocks
  set master_boxes {}
  foreach inst $others {
    if {![$inst isPlaced]} {
      continue
    }
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $master_boxes $name]} {
      dict set master_boxes $name [check::master_boxes $master Metal4]
    }
    foreach box [dict get $master_boxes $name] {
      lassign $box kind pin x1 y1 x2 y2
      set placed [check::place_box $inst $x1 $y1 $x2 $y2]
      set what [expr {$kind eq "pin" ? "cell pin" : "cell obstruction"}]
      judge $what "[$inst getName]/$pin" {*}$placed
    }
  }

  # Judge metal fill
  foreach fill [$block getFills] {
    set box [$fill getRect]
    if {[[$fill getTechLayer] getName] eq "Metal4"} {
      judge fill - [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }

  dict for {kind number} $kinds {
    check::say "$kind: $number"
  }
  check::finish "free track" $count
}

check::run {main $options}
