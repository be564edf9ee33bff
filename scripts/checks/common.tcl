# Shared procedures of the layout checks

namespace eval check {
  variable report ""
  variable log {}
  variable dbu 1000
}

# Start the calling script inside openroad (or sta), with its options
#
# Each check takes an ordinary command line under tclsh. openroad passes no
# arguments to a command file, so the options travel in CHECK_ARGV.
proc check::start {script argv spec {tool openroad}} {
  if {![namespace exists ::sta]} {
    set ::env(CHECK_ARGV) $argv
    set variable [string toupper $tool]_EXE
    set program [expr {[info exists ::env($variable)] ? $::env($variable) : $tool}]
    set status [catch {exec $program -no_init -no_splash -exit $script >@ stdout 2>@ stderr} message options]
    if {$status == 0} {
      exit 0
    }
    set code [dict get $options -errorcode]
    if {[lindex $code 0] eq "CHILDSTATUS"} {
      exit [lindex $code 2]
    }
    puts stderr "ERROR: cannot start $program: $message"
    exit 2
  }
  if {![info exists ::env(CHECK_ARGV)]} {
    check::fail "no options: run this script with tclsh"
  }
  return [check::parse_options $::env(CHECK_ARGV) $spec]
}

# Parse --name value pairs; a name ending in * may repeat, a name ending in ! is a flag
proc check::parse_options {argv spec} {
  set options {}
  foreach item $spec {
    set name [string trimright $item "*!"]
    if {[string index $item end] eq "!"} {
      dict set options $name 0
    } elseif {[string index $item end] eq "*"} {
      dict set options $name {}
    }
  }
  while {[llength $argv] > 0} {
    set argv [lassign $argv word]
    set name [string range $word 2 end]
    if {[string range $word 0 1] ne "--"} {
      check::fail "unexpected argument '$word'"
    }
    if {$name in $spec} {
      if {[llength $argv] == 0} {
        check::fail "option $word needs a value"
      }
      set argv [lassign $argv value]
      dict set options $name $value
    } elseif {"$name*" in $spec} {
      if {[llength $argv] == 0} {
        check::fail "option $word needs a value"
      }
      set argv [lassign $argv value]
      dict lappend options $name $value
    } elseif {"$name!" in $spec} {
      dict set options $name 1
    } else {
      check::fail "unknown option $word"
    }
  }
  return $options
}

# Require an option
proc check::need {options name} {
  if {![dict exists $options $name] || [dict get $options $name] eq ""} {
    check::fail "option --$name is required"
  }
  return [dict get $options $name]
}

# Open the report file
proc check::open_report {path title} {
  variable report
  file mkdir [file dirname $path]
  set report [open $path w]
  check::say $title
}

# Print a line and keep it in the report
proc check::say {line} {
  variable report
  puts $line
  flush stdout
  if {$report ne ""} {
    puts $report $line
    flush $report
  }
}

# Keep a line in the report only
proc check::note {line} {
  variable report
  if {$report ne ""} {
    puts $report $line
  }
}

# Stop with exit status 2 when the check cannot run
proc check::fail {message} {
  variable report
  puts stderr "ERROR: $message"
  if {$report ne ""} {
    puts $report "ERROR: $message"
    puts $report "result: cannot run"
    close $report
    set report ""
  }
  exit 2
}

# Close the report with the count and leave with its status
proc check::finish {name count} {
  variable report
  set verdict [expr {$count == 0 ? "PASS" : "FAIL"}]
  check::say "$name violations: $count"
  check::say "result: $verdict"
  if {$report ne ""} {
    close $report
    set report ""
  }
  exit [expr {$count == 0 ? 0 : 1}]
}

# Run the main procedure; any Tcl or tool error means the check cannot run
proc check::run {body} {
  if {[catch {uplevel #0 $body} message options]} {
    check::fail [dict get $options -errorinfo]
  }
}

# Read the LEF files and the layout (DEF or ODB)
proc check::load_layout {options} {
  variable dbu
  set def [expr {[dict exists $options def] ? [dict get $options def] : ""}]
  set odb [expr {[dict exists $options odb] ? [dict get $options odb] : ""}]
  if {($def eq "") == ($odb eq "")} {
    check::fail "give exactly one of --def and --odb"
  }
  if {$odb ne ""} {
    check::readable $odb
    read_db $odb
  } else {
    set lefs [dict get $options lef]
    if {[llength $lefs] == 0} {
      check::fail "a DEF needs its LEF files (--lef, technology first)"
    }
    foreach lef $lefs {
      check::readable $lef
      read_lef $lef
    }
    check::readable $def
    read_def $def
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    check::fail "no design in the layout"
  }
  set dbu [$block getDefUnits]
  check::note "layout: $def$odb ([$block getName], $dbu units per um)"
  return $block
}

# Fail on a missing input file
proc check::readable {path} {
  if {![file readable $path]} {
    check::fail "cannot read $path"
  }
}

# Convert database units to um
proc check::um {value} {
  variable dbu
  return [format %.3f [expr {double($value) / $dbu}]]
}

# Kit folder
proc check::kit {} {
  if {![info exists ::env(PDK_ROOT)]} {
    check::fail "PDK_ROOT is not set"
  }
  set kit [file join $::env(PDK_ROOT) ihp-sg13g2]
  if {![file isdirectory $kit]} {
    check::fail "no ihp-sg13g2 kit in $::env(PDK_ROOT)"
  }
  return $kit
}

# Text of a kit file
proc check::slurp {path} {
  check::readable $path
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

# Statements of one LEF section (LAYER or SITE), each as a list of words
proc check::lef_section {path kind name} {
  set statements {}
  set inside 0
  set statement {}
  foreach line [split [check::slurp $path] "\n"] {
    set words [regexp -all -inline {\S+} [lindex [split $line "#"] 0]]
    if {!$inside} {
      if {[lindex $words 0] eq $kind && [lindex $words 1] eq $name} {
        set inside 1
      }
      continue
    }
    if {[lindex $words 0] eq "END" && [lindex $words 1] eq $name} {
      return $statements
    }
    foreach word $words {
      if {$word eq ";"} {
        lappend statements $statement
        set statement {}
      } elseif {[string index $word end] eq ";"} {
        lappend statement [string trimright $word ";"]
        lappend statements $statement
        set statement {}
      } else {
        lappend statement $word
      }
    }
  }
  check::fail "no $kind $name in $path"
}

# Routing layer rule of the kit's technology LEF: pitch, offset, width, spacing table
proc check::kit_layer {name} {
  set path [file join [check::kit] libs.ref sg13g2_stdcell lef sg13g2_tech.lef]
  set rule [dict create layer $name source $path]
  foreach statement [check::lef_section $path LAYER $name] {
    set key [lindex $statement 0]
    if {$key in {PITCH OFFSET WIDTH}} {
      dict set rule [string tolower $key] [lindex $statement 1]
    } elseif {$key eq "SPACINGTABLE"} {
      # SPACINGTABLE PARALLELRUNLENGTH l1 l2 .. WIDTH w s1 s2 .. WIDTH ..
      set rows [lsearch -all -exact $statement WIDTH]
      dict set rule lengths [lrange $statement 2 [expr {[lindex $rows 0] - 1}]]
      set table {}
      foreach start $rows end [concat [lrange $rows 1 end] [llength $statement]] {
        lappend table [lrange $statement [expr {$start + 1}] [expr {$end - 1}]]
      }
      dict set rule table $table
    }
  }
  foreach key {pitch offset width table} {
    if {![dict exists $rule $key]} {
      check::fail "layer $name has no [string toupper $key] in $path"
    }
  }
  return $rule
}

# Spacing of a shape of width w and parallel run p to a wire, in um
proc check::spacing {rule width run} {
  set spacing 0
  foreach row [dict get $rule table] {
    set values [lassign $row row_width]
    if {$width < $row_width} {
      break
    }
    set spacing [lindex $values 0]
    foreach length [dict get $rule lengths] value $values {
      if {$run > $length} {
        set spacing $value
      }
    }
  }
  return $spacing
}

# Site name and width of the kit's standard cells, in um
proc check::kit_site_width {} {
  set path [file join [check::kit] libs.ref sg13g2_stdcell lef sg13g2_stdcell.lef]
  set site ""
  foreach line [split [check::slurp $path] "\n"] {
    if {[regexp {^\s*SITE\s+(\S+)\s*$} $line -> site]} {
      break
    }
  }
  if {$site eq ""} {
    check::fail "no SITE in $path"
  }
  foreach statement [check::lef_section $path SITE $site] {
    if {[lindex $statement 0] eq "SIZE"} {
      return [list $site [lindex $statement 1]]
    }
  }
  check::fail "SITE $site has no SIZE in $path"
}

# Names of the kit's SRAM macros
proc check::kit_srams {} {
  set names {}
  foreach path [lsort [glob -nocomplain [file join [check::kit] libs.ref sg13g2_sram lef *.lef]]] {
    foreach {- name} [regexp -all -inline {\nMACRO\s+(\S+)} [check::slurp $path]] {
      lappend names $name
    }
  }
  if {[llength $names] == 0} {
    check::fail "no SRAM LEF in the kit"
  }
  return $names
}

# Layout boxes of one via placed at x y, as {layer x1 y1 x2 y2}
proc check::via_boxes {via x y} {
  set boxes {}
  foreach box [$via getBoxes] {
    set layer [$box getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    lappend boxes [list [$layer getName] \
      [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
      [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
  }
  return $boxes
}

# Shapes of a routed net, as {kind layer x1 y1 x2 y2}; kind is segment, patch or via
proc check::wire_shapes {net} {
  set shapes {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $shapes
  }
  # Make the iterator once; deleting it crashes openroad
  variable iterator
  variable path
  variable path_shape
  if {![info exists iterator]} {
    set iterator [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
  }
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lassign [$shape getViaXY] x y
        foreach box [check::via_boxes $via $x $y] {
          lappend shapes [linsert $box 0 via]
        }
      } else {
        set kind [expr {[$shape isSegment] ? "segment" : "patch"}]
        lappend shapes [list $kind [[$shape getTechLayer] getName] \
          [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $shapes
}

# Shapes of a special net, as {kind layer x1 y1 x2 y2}
proc check::special_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        foreach via_box [check::via_boxes $via $x $y] {
          lappend shapes [linsert $via_box 0 via]
        }
      } else {
        lappend shapes [list segment [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

# Master box transformed by an instance's orientation and placement
proc check::place_box {inst x1 y1 x2 y2} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  lassign [$inst getLocation] left bottom
  switch [$inst getOrient] {
    R0 { set box [list $x1 $y1 $x2 $y2] }
    MX { set box [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] }
    MY { set box [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] }
    R180 { set box [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] }
    R90 { set box [list [expr {$height - $y2}] $x1 [expr {$height - $y1}] $x2] }
    R270 { set box [list $y1 [expr {$width - $x2}] $y2 [expr {$width - $x1}]] }
    MXR90 { set box [list $y1 $x1 $y2 $x2] }
    MYR90 { set box [list [expr {$height - $y2}] [expr {$width - $x2}] [expr {$height - $y1}] [expr {$width - $x1}]] }
  }
  lassign $box a b c d
  return [list [expr {$a + $left}] [expr {$b + $bottom}] [expr {$c + $left}] [expr {$d + $bottom}]]
}

# Pin and obstruction boxes of a master on one layer, as {kind pin x1 y1 x2 y2}
proc check::master_boxes {master layer} {
  set boxes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set box_layer [$box getTechLayer]
        if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
          lappend boxes [list pin [$mterm getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach box [$master getObstructions] {
    set box_layer [$box getTechLayer]
    if {$box_layer ne "NULL" && [$box_layer getName] eq $layer} {
      lappend boxes [list obstruction - [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

# Register kind and scan data pins of each cell of Liberty files: cell -> {kind scan_in}
proc check::liberty_facts {files} {
  set facts {}
  foreach path $files {
    set depth 0
    set cell ""
    set test_depth -1
    set pin ""
    foreach line [split [check::slurp $path] "\n"] {
      if {[regexp {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set cell $name
        if {![dict exists $facts $cell]} {
          dict set facts $cell [dict create kind none scan_in {}]
        }
      } elseif {$cell ne "" && $depth == 2 && [regexp {^\s*(ff|latch)\s*\(} $line -> kind]} {
        dict set facts $cell kind $kind
      } elseif {$cell ne "" && [regexp {^\s*test_cell\s*\(} $line]} {
        set test_depth $depth
      } elseif {$test_depth >= 0 && [regexp {^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)} $line -> name]} {
        set pin $name
      } elseif {$test_depth >= 0 && [regexp {signal_type\s*:\s*"?test_scan_in"?\s*;} $line]} {
        dict with facts $cell {
          if {$pin ni $scan_in} {
            lappend scan_in $pin
          }
        }
      }
      incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
      if {$test_depth >= 0 && $depth <= $test_depth} {
        set test_depth -1
      }
      if {$depth <= 1} {
        set cell ""
      }
    }
  }
  return $facts
}

# Propagate a mode's clocks, and set its derate, which replaces any derate of its constraints
proc check::time_mode {mode derate} {
  set_mode $mode
  set_propagated_clock [all_clocks]
  if {$derate ne "0"} {
    set_timing_derate -early [expr {1.0 - $derate}]
    set_timing_derate -late [expr {1.0 + $derate}]
  } else {
    unset_timing_derate
  }
}

# Read and link the levels' netlists, their constraints and parasitics for flat timing.
# Returns the scenes, MODE_slow and MODE_fast for each mode given with --sdc MODE=FILE.
proc check::load_flat {options corners {cut_ports 0}} {
  foreach corner $corners {
    set libs [dict get $options lib-$corner]
    if {[llength $libs] == 0} {
      check::fail "give the $corner corner's Liberty files with --lib-$corner"
    }
    foreach lib $libs {
      check::readable $lib
      read_liberty $lib
    }
  }

  # Link the top with the block netlists
  set netlists [dict get $options netlist]
  if {[llength $netlists] == 0} {
    check::fail "give the netlists of both levels with --netlist"
  }
  foreach netlist $netlists {
    check::readable $netlist
    read_verilog $netlist
  }
  set top [check::need $options top]
  link_design -no_black_boxes $top
  set block [check::need $options block]
  set instances [lsort [lmap inst [get_cells -hierarchical -filter "ref_name == $block" *] {get_full_name $inst}]]
  if {[llength $instances] == 0} {
    check::fail "no instance of $block in $top"
  }
  check::say "linked $top with [llength $instances] instances of $block: [join $instances {, }]"
  variable flat_instances $instances

  # Read the constraints of each mode, with propagated clocks and the derate. With
  # cut_ports, paths from and to the top's ports are cut: their budgets count from the
  # registers' mean clock arrival, which the constraints can measure only in a flow session
  # with its scenes, and the sign-off command times them at the top.
  set modes {}
  foreach item [dict get $options sdc] {
    if {![regexp {^(\w+)=(.+)$} $item -> mode sdc]} {
      check::fail "give --sdc as MODE=FILE, not '$item'"
    }
    check::readable $sdc
    read_sdc -mode $mode $sdc
    check::time_mode $mode [dict get $options derate]
    if {$cut_ports} {
      set_false_path -from [all_inputs -no_clocks]
      set_false_path -to [all_outputs]
    }
    lappend modes $mode
  }
  if {[llength $modes] == 0} {
    check::fail "give each mode's constraints with --sdc MODE=FILE"
  }

  # Read each corner's parasitics: the top's, then the block's under each instance
  set scenes {}
  foreach corner $corners {
    set spef [check::need $options spef-$corner]
    set block_spef [check::need $options block-spef-$corner]
    check::readable $spef
    check::readable $block_spef
    read_spef -name $corner $spef
    foreach inst $instances {
      read_spef -name $corner -path $inst $block_spef
    }
    foreach mode $modes {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $options lib-$corner] -spef $corner
      lappend scenes ${mode}_$corner
    }
  }
  return $scenes
}
