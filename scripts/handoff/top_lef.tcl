# Top abstract: notch, soft-symbol pins and TopMetal2

set here [file dirname [file normalize [info script]]]
source [file join [file dirname $here] checks common.tcl]
source [file join $here lef.tcl]

proc main {argv} {
  set options [check::parse_options $argv {lef macro band report}]
  set band [expr {[dict exists $options band] ? [dict get $options band] : 10.0}]
  set lef [check::need $options lef]
  check::open_report [check::need $options report] "top abstract: the north-east quarter, the soft-symbol pins and TopMetal2"
  check::readable $lef
  set macro [view::read_macro $lef [expr {[dict exists $options macro] ? [dict get $options macro] : ""}]]
  lassign [dict get $macro size] width height
  set x_notch [expr {$width / 2.0}]
  set y_notch [expr {$height / 2.0}]
  set quarter [list - $x_notch $y_notch $width $height]
  check::say "abstract: $lef, macro [dict get $macro name], $width by $height um"
  check::say [format "notch: x %.3f to %.3f, y %.3f to %.3f um" $x_notch $width $y_notch $height]
  set count 0

  # The outline leaves the quarter out, or the box stands with nothing in the quarter
  set outline [dict get $macro outline]
  if {[llength $outline] > 0} {
    check::say "outline: OVERLAP polygon of [expr {[llength $outline] / 2}] corners"
    foreach {px py want} [list \
        [expr {0.75 * $width}] [expr {0.75 * $height}] 0 \
        [expr {$x_notch + 1}] [expr {$height - 1}] 0 \
        [expr {$width - 1}] [expr {$y_notch + 1}] 0 \
        [expr {0.25 * $width}] [expr {0.25 * $height}] 1 \
        [expr {0.75 * $width}] [expr {0.25 * $height}] 1 \
        [expr {0.25 * $width}] [expr {0.75 * $height}] 1 \
        [expr {$x_notch - 1}] [expr {$height - 1}] 1 \
        [expr {$width - 1}] [expr {$y_notch - 1}] 1] {
      if {[view::inside $outline $px $py] != $want} {
        check::say [format "violation: outline %s (%.2f, %.2f)" [expr {$want ? "leaves out" : "takes in"}] $px $py]
        incr count
      }
    }
  } else {
    check::say "outline: none (the SIZE box); the quarter must then hold no shape"
  }

  # Nothing stands in the quarter, on any layer
  set shapes [dict get $macro obs]
  dict for {pin boxes} [dict get $macro pins] {
    lappend shapes {*}$boxes
  }
  set inside 0
  foreach box $shapes {
    if {[view::overlap $box $quarter]} {
      if {$inside < 20} {
        check::say "violation: shape in the notch: $box"
      }
      incr inside
    }
  }
  check::say "shapes in the notch: $inside of [llength $shapes]"
  incr count $inside

  # TopMetal2 belongs to the chip
  set top_metal2 [llength [lsearch -all -index 0 $shapes TopMetal2]]
  if {$top_metal2 > 0} {
    check::say "violation: $top_metal2 shapes on TopMetal2"
  }
  check::say "shapes on TopMetal2: $top_metal2"
  incr count $top_metal2

  # Every soft-symbol pin lies on the notch's west-facing edge, within the open band,
  # and nothing on its layer stands between it and the notch
  set spacing [dict create]
  set pins 0
  set insets {}
  dict for {pin boxes} [dict get $macro pins] {
    if {![string match sym_* $pin]} {
      continue
    }
    incr pins
    if {[llength $boxes] == 0} {
      check::say "violation: $pin has no shape"
      incr count
      continue
    }
    foreach box $boxes {
      lassign $box layer x0 y0 x1 y1
      if {$x1 > $x_notch || $x_notch - $x1 > $band || $y0 < $y_notch || $y1 > $height} {
        check::say "violation: $pin not on the notch's west-facing edge: $box"
        incr count
        continue
      }
      lappend insets [expr {$x_notch - $x1}]
      if {![dict exists $spacing $layer]} {
        dict set spacing $layer [lindex [lindex [dict get [check::kit_layer $layer] table] 0] 1]
      }
      set gap [dict get $spacing $layer]
      set corridor [list $layer $x1 [expr {$y0 - $gap}] $x_notch [expr {$y1 + $gap}]]
      foreach obstruction [dict get $macro obs] {
        if {[lindex $obstruction 0] eq $layer && [view::overlap $obstruction $corridor]} {
          check::say "violation: $pin blocked toward the notch by $obstruction"
          incr count
        }
      }
    }
  }
  if {$pins == 0} {
    check::say "violation: no sym_ pin"
    incr count
  } else {
    check::say [format "sym_ pins: %d, their east ends %.3f to %.3f um west of the notch's line" $pins \
      [tcl::mathfunc::min {*}$insets] [tcl::mathfunc::max {*}$insets]]
  }
  check::finish "top abstract" $count
}

check::run {main $argv}
