# the router takes wire ends up to the notch and leaves them touching its obstruction (M2 at dw_data[21] in
# release 1.0, M4 at dw_data[19] once M2 and M3 were kept clear), so every routing layer keeps a strip of
# 45 nm clear along both notch edges, open only at the pins on that layer; the final report deletes these
# obstructions, so the ECO's route sets them again
source $::env(BLOCK_DIR)/plan.tcl
set keepout_block [ord::get_db_block]
set keepout_dbu [$keepout_block getDbUnitsPerMicron]
set keepout_tech [[ord::get_db] getTech]
set keepout_h [expr {round($plan(half) * $keepout_dbu)}]
set keepout_s [expr {round($plan(side) * $keepout_dbu)}]
set keepout_w [expr {round(0.045 * $keepout_dbu)}]
set keepout_gap [expr {round(0.05 * $keepout_dbu)}]

# pin openings by layer and edge
set openings {}
foreach bterm [$keepout_block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box xMax] == $keepout_h && [$box yMin] >= $keepout_h} {
        dict lappend openings $layer,east [list [expr {[$box yMin] - $keepout_gap}] [expr {[$box yMax] + $keepout_gap}]]
      } elseif {[$box yMax] == $keepout_h && [$box xMin] >= $keepout_h} {
        dict lappend openings $layer,north [list [expr {[$box xMin] - $keepout_gap}] [expr {[$box xMax] + $keepout_gap}]]
      }
    }
  }
}

set pieces 0
foreach layer {M2 M3 M4 M5 M6 M7} {
  set tech_layer [$keepout_tech findLayer $layer]
  foreach edge {east north} {
    set start $keepout_h
    set holes [expr {[dict exists $openings $layer,$edge] ? [lsort -integer -index 0 [dict get $openings $layer,$edge]] : {}}]
    foreach span [concat $holes [list [list $keepout_s $keepout_s]]] {
      lassign $span low high
      if {$low > $start} {
        if {$edge eq "east"} {
          odb::dbObstruction_create $keepout_block $tech_layer [expr {$keepout_h - $keepout_w}] $start $keepout_h $low
        } else {
          odb::dbObstruction_create $keepout_block $tech_layer $start [expr {$keepout_h - $keepout_w}] $low $keepout_h
        }
        incr pieces
      }
      set start [expr {max($start, $high)}]
    }
  }
}
puts "notch keep-out: $pieces pieces of [expr {$keepout_w / double($keepout_dbu)}] um on M2 to M7, open at [llength [concat {*}[dict values $openings]]] pins"
