proc check_notch {lef cutouts} {
  set file [open $lef]
  set text [read $file]
  close $file

  # obstruction rectangles by layer
  set start [string first "\n  OBS" $text]
  if {$cutouts eq {}} {
    return "$lef: outline is the rectangle, no cut-out to cover"
  }
  if {$start < 0} {
    error "handoff: $lef has no OBS section, so the cut-out of the outline is left open"
  }
  set rectangles {}
  set layer ""
  foreach line [split [string range $text $start end] "\n"] {
    if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      continue
    }
    if {[regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x1 y1 x2 y2]} {
      dict lappend rectangles $layer [list $x1 $y1 $x2 $y2]
    }
  }

  # every cut-out inside one rectangle on its layer
  set open {}
  foreach cutout $cutouts {
    lassign $cutout layer x1 y1 x2 y2
    set covered 0
    if {[dict exists $rectangles $layer]} {
      foreach rectangle [dict get $rectangles $layer] {
        lassign $rectangle left bottom right top
        if {$left <= $x1 + 1e-6 && $bottom <= $y1 + 1e-6 && $right >= $x2 - 1e-6 && $top >= $y2 - 1e-6} {
          set covered 1
          break
        }
      }
    }
    if {!$covered} {
      lappend open "$layer ($x1 $y1 $x2 $y2)"
    }
  }
  if {$open ne {}} {
    error "handoff: $lef leaves the cut-out of the outline open on [join $open {, }]"
  }
  return "$lef: cut-out covered on [llength $cutouts] layers"
}
