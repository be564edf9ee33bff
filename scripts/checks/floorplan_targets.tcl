# Floorplan and scan targets

source [file join [file dirname [file normalize [info script]]] common.tcl]
set options [check::start [info script] $argv {def odb lef* lib* settings* level report require-stitched!}]

# Record one target's verdict
proc target {name ok detail} {
  global failures
  if {!$ok} {
    incr failures
  }
  check::say [format "%-4s %-18s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
}

# First faults of a list, for a target's line
proc listed {faults} {
  if {[llength $faults] == 0} {
    return ""
  }
  set more [expr {[llength $faults] > 4 ? " and [expr {[llength $faults] - 4}] more" : ""}]
  return ": [join [lrange $faults 0 3] {; }]$more"
}

# Text and simple variables of the flow's settings
proc read_settings {files} {
  global settings_text settings_vars
  set settings_text ""
  set settings_vars {}
  foreach path $files {
    foreach line [split [check::slurp $path] "\n"] {
      if {[regexp {^\s*#} $line]} {
        continue
      }
      append settings_text $line "\n"
      if {[regexp {^\s*set\s+(?:::)?([A-Za-z_]\w*)\s+([^\s\[\]$\{\}]+)\s*$} $line -> name value]} {
        dict set settings_vars $name $value
      } elseif {[regexp {^\s*(?:export\s+)?([A-Za-z_]\w*)\s*[:?]?=\s*(\S+)\s*$} $line -> name value]} {
        dict set settings_vars $name $value
      }
    }
  }
}

# Replace the settings' simple variables in a word
proc resolve {word} {
  global settings_vars
  for {set i 0} {$i < 4} {incr i} {
    if {![regexp {\$\{?(?:::)?([A-Za-z_]\w*)\}?} $word whole name]} {
      break
    }
    if {![dict exists $settings_vars $name]} {
      return ""
    }
    set word [string map [list $whole [dict get $settings_vars $name]] $word]
  }
  return $word
}

# Values that follow an option of a command in the settings
proc setting_values {command option} {
  global settings_text
  set values {}
  foreach line [split $settings_text "\n"] {
    if {[regexp "^\\s*$command\\s" $line] && [regexp -- "$option\\s+(\\S+)" $line -> value]} {
      lappend values [resolve $value]
    }
  }
  return $values
}

# Routing level of a layer name, or -1
proc level_of {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
    return -1
  }
  return [$layer getRoutingLevel]
}

# Edge of a master that holds its signal pins, in its own orientation (R0)
proc pin_edge {master} {
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set distances [dict create south $y1 north [expr {$height - $y2}] west $x1 east [expr {$width - $x2}]]
  return [lindex [lsort -stride 2 -index 1 -real $distances] 0]
}

# Edge that a master's pin edge faces after orientation
proc placed_edge {edge orient} {
  set flips {R0 {} MX {south north north south} MY {west east east west} R180 {south north north south west east east west}}
  if {![dict exists $flips $orient]} {
    return "$edge turned $orient"
  }
  return [string map [dict get $flips $orient] $edge]
}

# Scan data continuations reached from a net, through buffers, inverters and latches; hold
# repair can string several delay cells on a scan path, so up to 16 of them are followed
proc scan_hops {net depth} {
  global facts scan_engines
  set hops {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan_out\[(\d+)\]$} [$bterm getName] -> index]} {
      lappend hops [list port $index]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[dict exists $scan_engines [$inst getName]]} {
      if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
        lappend hops [list engine $inst $index]
      }
      continue
    }
    if {![dict exists $facts $master]} {
      continue
    }
    set fact [dict get $facts $master]
    if {$pin in [dict get $fact scan_in]} {
      lappend hops [list flop $inst]
    } elseif {$depth < 16 && [dict get $fact kind] ne "ff" && $pin in {A D}} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend hops {*}[scan_hops [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $hops
}

# Output net of a scan flop or of an engine's scan output
proc scan_out_net {hop} {
  if {[lindex $hop 0] eq "flop"} {
    set inst [lindex $hop 1]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {Q Q_N}} {
        return [$iterm getNet]
      }
    }
    return NULL
  }
  lassign $hop - inst index
  set iterm [$inst findITerm "scan_out\[$index\]"]
  return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc main {options} {
  global failures facts scan_engines
  set failures 0
  set level [check::need $options level]
  if {$level ni {engine top}} {
    check::fail "--level is engine or top"
  }
  check::open_report [check::need $options report] "floorplan and scan targets of the $level level"
  read_settings [dict get $options settings]
  if {[llength [dict get $options settings]] == 0} {
    check::fail "give the flow's settings with --settings"
  }
  set block [check::load_layout $options]
  set dbu $check::dbu
  set grid [expr {round(1.92 * $dbu)}]
  set srams [check::kit_srams]
  set die [$block getDieArea]
  set core [$block getCoreArea]

  # Sort the instances
  set memories {}
  set engines {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master getName] in $srams} {
      lappend memories $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master isBlock]} {
      lappend engines $inst
      set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER"} {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  set engines [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $engines]
  check::say "die [check::um [$die dx]] x [check::um [$die dy]] um, [llength $memories] SRAMs, [llength $engines] engines"

  # Utilization: standard cells and macros over the core
  set core_area [expr {double([$core dx]) * [$core dy]}]
  if {$core_area <= 0} {
    check::fail "the layout has no core rows"
  }
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
  set detail [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" $utilization \
    [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$core_area / $dbu / $dbu}]]
  if {$level eq "engine"} {
    target utilization [expr {abs($utilization - 50.0) <= 5.0}] "$detail, target 50% +/- 5"
  } else {
    check::say [format "%-4s %-18s %s" note utilization "$detail, no target at the top"]
  }

  # Keep-outs around every macro: a halo in the layout or the settings, and no cell or row inside it
  set halo_x [setting_values cut_rows -halo_width_x]
  set halo_y [setting_values cut_rows -halo_width_y]
  set rows [lmap row [$block getRows] {$row getBBox}]
  set intruders {}
  set missing {}
  foreach inst [concat $memories $engines] {
    set halo [$inst getHalo]
    if {$halo ne "NULL"} {
      set left [$halo xMin]
      set bottom [$halo yMin]
      set right [$halo xMax]
      set top [$halo yMax]
    } elseif {[llength $halo_x] > 0 && [llength $halo_y] > 0} {
      set left [expr {round([lindex $halo_x 0] * $dbu)}]
      set right $left
      set bottom [expr {round([lindex $halo_y 0] * $dbu)}]
      set top $bottom
    } else {
      lappend missing [$inst getName]
      continue
    }
    if {min($left, $bottom, $right, $top) <= 0} {
      lappend missing [$inst getName]
      continue
    }
    set box [$inst getBBox]
    set x1 [expr {[$box xMin] - $left}]
    set y1 [expr {[$box yMin] - $bottom}]
    set x2 [expr {[$box xMax] + $right}]
    set y2 [expr {[$box yMax] + $top}]
    foreach row $rows {
      if {[$row xMin] < $x2 && [$row xMax] > $x1 && [$row yMin] < $y2 && [$row yMax] > $y1} {
        lappend intruders "row at ([check::um [$row xMin]] [check::um [$row yMin]]) in the halo of [$inst getName]"
      }
    }
  }
  set faults [concat [lmap name $missing {string cat $name " has no halo"}] $intruders]
  set macros [llength [concat $memories $engines]]
  target keep-outs [expr {$macros > 0 && [llength $faults] == 0}] "$macros macros with a halo free of rows[listed $faults]"

  # Pin sides
  set width [$die dx]
  set height [$die dy]
  set tolerance 5
  set wrong {}
  set pins 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$bterm getName]
    set expected south
    if {$level eq "top" && [string match smp_* $name]} {
      set expected west
    } elseif {$level eq "top" && [string match sym_* $name]} {
      set expected notch
    }
    set boxes [lmap bpin [$bterm getBPins] {$bpin getBBox}]
    if {[llength $boxes] == 0} {
      lappend wrong "$name unplaced"
      continue
    }
    incr pins
    foreach box $boxes {
      switch $expected {
        south { set ok [expr {[$box yMin] - [$die yMin] <= $tolerance}] }
        west { set ok [expr {[$box xMin] - [$die xMin] <= $tolerance}] }
        notch {
          set ok [expr {abs([$box xMax] - ([$die xMin] + $width / 2)) <= $tolerance \
            && [$box yMin] >= [$die yMin] + $height / 2 - $tolerance && [$box yMax] <= [$die yMax] + $tolerance}]
        }
      }
      if {!$ok} {
        lappend wrong "$name at ([check::um [$box xMin]] [check::um [$box yMin]]) not $expected"
      }
    }
  }
  target pin-sides [expr {$pins > 0 && [llength $wrong] == 0}] "$pins pins on their sides[listed $wrong]"

  # Macro orientation and the engines' grid
  set faults {}
  if {$level eq "engine"} {
    if {[llength $memories] == 0} {
      lappend faults "no SRAM"
    }
    foreach inst $memories {
      set box [$inst getBBox]
      set edge [placed_edge [pin_edge [$inst getMaster]] [$inst getOrient]]
      if {$edge ne "south"} {
        lappend faults "[$inst getName] pins face $edge"
      }
      foreach row $rows {
        if {[$row xMin] < [$box xMax] && [$row xMax] > [$box xMin] && [$row yMin] >= [$box yMax]} {
          lappend faults "[$inst getName] has rows above it"
          break
        }
      }
    }
    if {[$die xMin] % $grid != 0 || [$die yMin] % $grid != 0} {
      lappend faults "die origin off the 1.92 um grid"
    }
  } else {
    if {[llength $engines] == 0} {
      lappend faults "no engine"
    }
    foreach inst $engines {
      lassign [$inst getLocation] x y
      if {[$inst getOrient] ni {R0 MX}} {
        lappend faults "[$inst getName] in [$inst getOrient]"
      }
      if {$x % $grid != 0 || $y % $grid != 0} {
        lappend faults "[$inst getName] at ([check::um $x] [check::um $y]) off the 1.92 um grid"
      }
    }
  }
  if {$level eq "engine"} {
    set detail "[llength $memories] SRAMs on the north edge facing south"
  } else {
    set detail "[llength $engines] engines in R0 or MX on the 1.92 um grid"
  }
  target macros [expr {[llength $faults] == 0}] "$detail[listed $faults]"

  # Channels between neighbouring engines: facing pairs with no engine in the gap between them
  if {$level eq "top"} {
    set neighbours {}
    set faults {}
    foreach a $engines {
      foreach b $engines {
        if {[string compare [$a getName] [$b getName]] >= 0} {
          continue
        }
        set boxa [$a getBBox]
        set boxb [$b getBBox]
        set gap_x1 [expr {min([$boxa xMax], [$boxb xMax])}]
        set gap_x2 [expr {max([$boxa xMin], [$boxb xMin])}]
        set gap_y1 [expr {min([$boxa yMax], [$boxb yMax])}]
        set gap_y2 [expr {max([$boxa yMin], [$boxb yMin])}]
        if {$gap_x1 > $gap_x2 && $gap_y1 > $gap_y2} {
          lappend faults "[$a getName] overlaps [$b getName]"
          continue
        }
        if {$gap_x1 > $gap_x2} {
          # one above the other
          set gap [list [expr {min($gap_x1, $gap_x2)}] $gap_y1 [expr {max($gap_x1, $gap_x2)}] $gap_y2]
          set distance [expr {$gap_y2 - $gap_y1}]
        } elseif {$gap_y1 > $gap_y2} {
          # side by side
          set gap [list $gap_x1 [expr {min($gap_y1, $gap_y2)}] $gap_x2 [expr {max($gap_y1, $gap_y2)}]]
          set distance [expr {$gap_x2 - $gap_x1}]
        } else {
          continue
        }
        lassign $gap x1 y1 x2 y2
        set between 0
        foreach c $engines {
          set boxc [$c getBBox]
          if {$c ne $a && $c ne $b && [$boxc xMin] < $x2 && [$boxc xMax] > $x1 && [$boxc yMin] < $y2 && [$boxc yMax] > $y1} {
            set between 1
          }
        }
        if {$between} {
          continue
        }
        lappend neighbours "[$a getName]-[$b getName] [check::um $distance]"
        if {$distance > round(40.0 * $dbu)} {
          lappend faults "[$a getName] to [$b getName] [check::um $distance] um"
        }
      }
    }
    target channels [expr {[llength $neighbours] > 0 && [llength $faults] == 0}] \
      "at most 40 um between neighbours ([join $neighbours {, }] um)[listed $faults]"
  }

  # Routing layers in the settings and in the layout
  set limit [expr {$level eq "engine" ? "Metal5" : "TopMetal1"}]
  set limit_level [level_of $limit]
  set supply_level [level_of TopMetal1]
  set faults {}
  set ranges [concat [setting_values set_routing_layers -signal] [setting_values set_routing_layers -clock]]
  foreach name [setting_values "export" MAX_ROUTING_LAYER] {
    lappend ranges "-$name"
  }
  if {[llength $ranges] == 0} {
    lappend faults "no set_routing_layers in the settings"
  }
  foreach range $ranges {
    set upper [lindex [split $range -] end]
    if {[level_of $upper] < 0 || [level_of $upper] > $limit_level} {
      lappend faults "settings route up to '$upper'"
    }
  }
  set above 0
  foreach net [$block getNets] {
    set shapes [check::wire_shapes $net]
    set net_limit $limit_level
    if {[$net isSpecial]} {
      lappend shapes {*}[check::special_shapes $net]
      set net_limit $supply_level
    }
    foreach shape $shapes {
      set layer_level [level_of [lindex $shape 1]]
      if {$layer_level > $net_limit} {
        incr above
        check::note "above the limit: [$net getName] [lindex $shape 1]"
      }
    }
  }
  foreach bterm [$block getBTerms] {
    set pin_limit [expr {[$bterm getSigType] in {POWER GROUND} ? $supply_level : $limit_level}]
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[level_of [[$box getTechLayer] getName]] > $pin_limit} {
          incr above
          check::note "above the limit: pin [$bterm getName] [[$box getTechLayer] getName]"
        }
      }
    }
  }
  if {$above > 0} {
    lappend faults "$above shapes above the limit"
  }
  target routing-layers [expr {[llength $faults] == 0}] "signals up to $limit, supplies up to TopMetal1, none on TopMetal2[listed $faults]"

  # Scan chains: follow each scan input through the scan data pins to a scan output
  set libs [dict get $options lib]
  if {[llength $libs] == 0} {
    set libs [list [file join [check::kit] libs.ref sg13g2_stdcell lib sg13g2_stdcell_typ_1p20V_25C.lib]]
  }
  set facts [check::liberty_facts $libs]
  set scan_engines {}
  foreach inst $engines {
    dict set scan_engines [$inst getName] 1
  }
  set flops {}
  set plain 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $facts $master] && [dict get $facts $master kind] eq "ff"} {
      if {[llength [dict get $facts $master scan_in]] > 0} {
        dict set flops [$inst getName] 0
      } else {
        incr plain
      }
    }
  }
  set chains {}
  set faults {}
  set stitched 0
  for {set index 0} {$index < 8} {incr index} {
    set port [$block findBTerm "scan_in\[$index\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      lappend faults "chain $index: no scan_in\[$index\]"
      continue
    }
    set net [$port getNet]
    set length 0
    set passed {}
    set done 0
    while {!$done} {
      set hops [lsort -unique [scan_hops $net 0]]
      if {[llength $hops] != 1} {
        if {[llength $hops] == 0 && $length == 0 && [llength $passed] == 0} {
          lappend faults "chain $index: scan_in\[$index\] reaches no scan flop"
        } else {
          lappend faults "chain $index: [llength $hops] ways on after $length flops"
        }
        break
      }
      set hop [lindex $hops 0]
      switch [lindex $hop 0] {
        port {
          if {[lindex $hop 1] != $index} {
            lappend faults "chain $index ends on scan_out\[[lindex $hop 1]\]"
          }
          set done 1
          continue
        }
        engine {
          lassign $hop - inst engine_index
          lappend passed [$inst getName]
          if {$engine_index != $index} {
            lappend faults "chain $index enters [$inst getName] at scan_in\[$engine_index\]"
          }
        }
        flop {
          set name [[lindex $hop 1] getName]
          if {[dict get $flops $name]} {
            lappend faults "chain $index loops at $name"
            break
          }
          dict set flops $name 1
          incr length
          set stitched 1
        }
      }
      set net [scan_out_net $hop]
      if {$net eq "NULL"} {
        lappend faults "chain $index stops after $length flops"
        break
      }
    }
    if {$done} {
      lappend chains "$length"
      if {$level eq "top" && $passed ne [lmap inst $engines {$inst getName}]} {
        lappend faults "chain $index passes engines {$passed}"
      }
    }
  }
  set unchained [llength [lsearch -all [dict values $flops] 0]]
  set detail "[llength $chains] of 8 chains complete[expr {[llength $chains] ? " ([join $chains {, }] flops)" : ""}], $unchained scan flops and $plain plain flops off the chains"
  if {!$stitched && [dict get $options require-stitched] == 0} {
    check::say [format "%-4s %-18s %s" note scan-chains "not stitched, so not judged: $detail"]
  } else {
    if {$unchained > 0} {
      lappend faults "$unchained scan flops off the chains"
    }
    if {$plain > 0} {
      lappend faults "$plain flops without scan"
    }
    target scan-chains [expr {[llength $chains] == 8 && [llength $faults] == 0 && $stitched}] \
      "[expr {$stitched ? {} : {not stitched, }}]$detail[listed $faults]"
  }

  # Scan settings
  set chains_setting [lsort -unique [lmap value [lsearch -all -inline -regexp [split $::settings_text "\n"] {^\s*set\s+scan_chains\s}] {lindex $value 2}]]
  target scan-settings [expr {$chains_setting eq "8"}] "scan_chains in the settings: [expr {$chains_setting eq {} ? {none} : $chains_setting}]"

  check::finish "floorplan target" $failures
}

check::run {main $options}
