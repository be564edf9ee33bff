# LEF and DEF reading for the view checks

namespace eval view {}

# One macro of a LEF file: size {w h}, pins {name {{layer x0 y0 x1 y1} ...}},
# obs {{layer x0 y0 x1 y1} ...} and outline, the corners of its OVERLAP polygon.
# A polygon on another layer counts as its bounding box.
proc view::read_macro {path {name ""}} {
  set macro ""
  set pin ""
  set in_obs 0
  set layer ""
  set result [dict create size {} pins {} obs {} outline {}]
  foreach line [split [check::slurp $path] "\n"] {
    set words [regexp -all -inline {[^\s;]+} $line]
    set key [lindex $words 0]
    if {$macro eq ""} {
      if {$key eq "MACRO" && ($name eq "" || [lindex $words 1] eq $name)} {
        set macro [lindex $words 1]
      }
      continue
    }
    switch -- $key {
      SIZE {
        dict set result size [list [lindex $words 1] [lindex $words 3]]
      }
      PIN {
        set pin [lindex $words 1]
        dict set result pins $pin {}
      }
      OBS {
        set in_obs 1
      }
      LAYER {
        set layer [lindex $words 1]
      }
      RECT - POLYGON {
        set points [lrange $words 1 end]
        if {[lindex $points 0] eq "MASK"} {
          set points [lrange $points 2 end]
        }
        if {$key eq "POLYGON" && $layer eq "OVERLAP"} {
          dict set result outline $points
          continue
        }
        set xs [lmap {x y} $points {set x}]
        set ys [lmap {x y} $points {set y}]
        set box [list $layer [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
        if {$in_obs} {
          dict lappend result obs $box
        } elseif {$pin ne ""} {
          dict with result {
            dict lappend pins $pin $box
          }
        }
      }
      END {
        set what [lindex $words 1]
        if {$what eq $macro} {
          break
        } elseif {$what eq $pin} {
          set pin ""
        } elseif {$what eq "" && $in_obs} {
          set in_obs 0
        }
      }
    }
  }
  if {$macro eq ""} {
    check::fail "no MACRO $name in $path"
  }
  if {[llength [dict get $result size]] != 2} {
    check::fail "MACRO $macro in $path has no SIZE"
  }
  dict set result name $macro
  return $result
}

# Edge that a shape lies nearest to: west, south, east or north of the w x h box,
# or notch for an edge of the outline polygon that is not on the box
proc view::side {box w h {outline {}}} {
  lassign $box layer x0 y0 x1 y1
  set gaps [list west $x0 south $y0 east [expr {$w - $x1}] north [expr {$h - $y1}]]
  set side west
  set least inf
  foreach {name gap} $gaps {
    if {$gap < $least} {
      set least $gap
      set side $name
    }
  }
  set count [expr {[llength $outline] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $outline [expr {2 * $i}] [expr {2 * $i + 1}]] ax ay
    lassign [lrange $outline [expr {2 * (($i + 1) % $count)}] [expr {2 * (($i + 1) % $count) + 1}]] bx by
    if {($ax == $bx && ($ax == 0 || $ax == $w)) || ($ay == $by && ($ay == 0 || $ay == $h))} {
      continue
    }
    if {$ax == $bx && min($y1, max($ay, $by)) >= max($y0, min($ay, $by))} {
      set gap [expr {min(abs($x0 - $ax), abs($x1 - $ax))}]
    } elseif {$ay == $by && min($x1, max($ax, $bx)) >= max($x0, min($ax, $bx))} {
      set gap [expr {min(abs($y0 - $ay), abs($y1 - $ay))}]
    } else {
      continue
    }
    if {$gap < $least} {
      set least $gap
      set side notch
    }
  }
  return $side
}

# Whether two boxes of the form {layer x0 y0 x1 y1} overlap with some area
proc view::overlap {a b} {
  lassign $a - ax0 ay0 ax1 ay1
  lassign $b - bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# Whether a point lies inside a rectilinear polygon {x y x y ...}, by counting crossings
proc view::inside {polygon px py} {
  set inside 0
  set count [expr {[llength $polygon] / 2}]
  for {set i 0} {$i < $count} {incr i} {
    set j [expr {($i + 1) % $count}]
    lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] xi yi
    lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] xj yj
    if {($yi > $py) != ($yj > $py)} {
      set x [expr {$xi + ($py - $yi) * ($xj - $xi) / double($yj - $yi)}]
      if {$px < $x} {
        set inside [expr {!$inside}]
      }
    }
  }
  return $inside
}
