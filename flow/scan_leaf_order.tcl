set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# scan inputs and outputs behind a net
proc scan_stops {net outputs} {
  set stops {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in $outputs} {
        lappend stops [list end $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master]} {
        if {$pin eq "SI"} {
          lappend stops [list flop $iterm]
        }
      } elseif {[[$inst getMaster] isBlock]} {
        if {[regexp {^scan_in\[\d+\]$} $pin]} {
          lappend stops [list block $iterm]
        }
      } elseif {[regexp {^(BUF|HB|INV)} $master] && $pin eq "A"} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      }
    }
  }
  return $stops
}

# chain units {kind members entry} from the scan input port. A flop whose D is fed by the QN of the
# flop before it joins that flop's unit, so every synchronizer's second stage stays behind its first
proc scan_walk {in_term out_name outputs} {
  set units {}
  set seen {}
  set net [$in_term getNet]
  while {1} {
    set stops [scan_stops $net $outputs]
    if {[llength $stops] != 1} {
      error "scan order: [$in_term getName] reaches [llength $stops] scan inputs from net [$net getName]"
    }
    lassign [lindex $stops 0] kind object
    if {$kind eq "end"} {
      if {[$object getName] ne $out_name} {
        error "scan order: [$in_term getName] ends at [$object getName], not at $out_name"
      }
      return $units
    }
    set inst [$object getInst]
    if {[dict exists $seen [$inst getName]/[[$object getMTerm] getName]]} {
      error "scan order: [$in_term getName] meets [$inst getName] twice"
    }
    dict set seen [$inst getName]/[[$object getMTerm] getName] 1
    if {$kind eq "block"} {
      regexp {\[(\d+)\]$} [[$object getMTerm] getName] -> index
      lappend units [list block [list $inst $index] $object]
      set net [[$inst findITerm "scan_out\[$index\]"] getNet]
    } else {
      set joined 0
      if {[llength $units] && [lindex $units end 0] eq "flop"} {
        set previous [[[lindex $units end 1 end] findITerm QN] getNet]
        set data [[$inst findITerm D] getNet]
        if {$data eq $previous} {
          set joined 1
        } elseif {$data ne "NULL"} {
          foreach iterm [$data getITerms] {
            set source [$iterm getInst]
            if {[$iterm isOutputSignal] && [regexp {^(BUF|HB|INV)} [[$source getMaster] getName]] &&
                [[$source findITerm A] getNet] eq $previous} {
              set joined 1
            }
          }
        }
      }
      if {$joined} {
        lset units end 1 [concat [lindex $units end 1] [list $inst]]
      } else {
        lappend units [list flop [list $inst] $object]
      }
      set net [[$inst findITerm QN] getNet]
    }
    if {$net eq "NULL"} {
      error "scan order: [$inst getName] has no scan output net on [$in_term getName]"
    }
  }
}

# nearest-neighbour order of {key x y} items
proc nearest_order {start items} {
  lassign $start x y
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance Inf
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $items $best] key x y
    lappend order $key
    set items [lreplace $items $best $best]
  }
  return $order
}

# two-opt with an optional fixed end
proc untangle {start keys points finish} {
  set nodes [concat [list $start] [lmap key $keys {dict get $points $key}]]
  if {$finish ne ""} {
    lappend nodes $finish
  }
  set top [expr {[llength $nodes] - 1}]
  for {set pass 0} {$pass < 50} {incr pass} {
    set improved 0
    for {set i 0} {$i < $top - 1} {incr i} {
      lassign [lindex $nodes $i] ax ay
      lassign [lindex $nodes $i+1] bx by
      set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
      for {set j [expr {$i + 1}]} {$j <= $top} {incr j} {
        if {$j == $top && $finish ne ""} {
          break
        }
        lassign [lindex $nodes $j] cx cy
        set delta [expr {abs($cx - $ax) + abs($cy - $ay) - $ab}]
        if {$j < $top} {
          lassign [lindex $nodes $j+1] dx dy
          set delta [expr {$delta + abs($dx - $bx) + abs($dy - $by) - abs($dx - $cx) - abs($dy - $cy)}]
        }
        if {$delta < -0.01} {
          set nodes [concat [lrange $nodes 0 $i] [lreverse [lrange $nodes $i+1 $j]] [lrange $nodes $j+1 end]]
          set keys [concat [lrange $keys 0 $i-1] [lreverse [lrange $keys $i $j-1]] [lrange $keys $j end]]
          set improved 1
          lassign [lindex $nodes $i+1] bx by
          set ab [expr {abs($bx - $ax) + abs($by - $ay)}]
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return $keys
}

proc scan_position {inst} {
  upvar #0 dbu dbu
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# clock gate above a leaf net
proc leaf_gate {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      return [$source getName]
    }
    if {![regexp {^(BUF|HB|INV)} $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# leaf and gate changes and wire of a chain
proc leaf_hops {units} {
  set leaf_changes 0
  set gate_changes 0
  set wire 0.0
  set previous ""
  foreach unit $units {
    lassign $unit kind members
    if {$kind eq "block"} {
      set previous ""
      continue
    }
    foreach flop $members {
      set leaf [[$flop findITerm CLK] getNet]
      if {$previous ne ""} {
        set previous_leaf [[$previous findITerm CLK] getNet]
        if {$leaf ne $previous_leaf} {
          incr leaf_changes
          if {[leaf_gate $leaf] ne [leaf_gate $previous_leaf]} {
            incr gate_changes
          }
        }
        lassign [scan_position $flop] x y
        lassign [scan_position $previous] px py
        set wire [expr {$wire + abs($x - $px) + abs($y - $py)}]
      }
      set previous $flop
    }
  }
  return [list $leaf_changes $gate_changes $wire]
}

# scan output ports
set outputs {}
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_port out_port
  foreach bterm [$block getBTerms] {
    if {[regexp "^${out_port}(\\\[\\d+\\\])?\$" [$bterm getName]]} {
      lappend outputs [$bterm getName]
    }
  }
}

# tile chain lengths
set block_length {}
if {[info exists ::env(SCAN_BLOCK_REPORT)] && [file exists $::env(SCAN_BLOCK_REPORT)]} {
  set report [open $::env(SCAN_BLOCK_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in out clock length]} {
      dict set block_length $in $length
    }
  }
  close $report
}

set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_port out_port
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[regexp "^${in_port}(\\\[\\d+\\\])?\$" [$bterm getName]]} { $bterm getName } else continue
  }]]

  foreach in_name $ports {
    set out_name [regsub "^$in_port" $in_name $out_port]
    set in_term [$block findBTerm $in_name]
    set units [scan_walk $in_term $out_name $outputs]
    lassign [leaf_hops $units] leaves_before gates_before wire_before

    # segments between block chains
    set segments {}
    set segment {}
    foreach unit $units {
      if {[lindex $unit 0] eq "block"} {
        lappend segments $segment
        set segment {}
      } else {
        lappend segment $unit
      }
    }
    lappend segments $segment

    set order {}
    set block_units [lmap unit $units {expr {[lindex $unit 0] eq "block" ? $unit : [continue]}}]
    foreach segment $segments {
      if {[llength $segment] > 2} {
        # the last unit drives a tile's scan_in or the output buffer, which are not reconnected, so it
        # stays last
        set anchor [[lindex $segment 0 2] getNet]
        set exits {}
        foreach unit [lrange $segment 0 end-1] next [lrange $segment 1 end] {
          dict set exits [[lindex $unit 1 0] getName] [[lindex $next 2] getNet]
        }
        set last [lindex $segment end]
        set last_leaf [[[lindex $last 1 0] findITerm CLK] getNet]

        # segment entry point
        set start ""
        foreach iterm [$anchor getITerms] {
          if {[$iterm isOutputSignal]} {
            set source [$iterm getInst]
            if {[[$source getMaster] isBlock]} {
              set box [$iterm getBBox]
              set start [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
            } else {
              set start [scan_position $source]
            }
          }
        }
        if {$start eq ""} {
          set start [scan_position [lindex $segment 0 1 0]]
        }

        # units by gate and leaf
        set leaf_units {}
        set gate_leaves {}
        set unit_of {}
        foreach unit [lrange $segment 0 end-1] {
          set flop [lindex $unit 1 0]
          set leaf [[$flop findITerm CLK] getNet]
          dict set unit_of [$flop getName] $unit
          dict lappend leaf_units $leaf [concat [list [$flop getName]] [scan_position $flop]]
          dict set gate_leaves [leaf_gate $leaf] $leaf 1
        }
        set last_gate [leaf_gate $last_leaf]
        set gate_order [dict keys $gate_leaves]
        if {$last_gate in $gate_order} {
          set gate_order [concat [lsearch -all -inline -exact -not $gate_order $last_gate] [list $last_gate]]
        }

        # gates keep their stitched order, because groups of different gates can be skewed on purpose (the
        # port groups lead by 30 ps). Two-opt straightens the leaf path, since nearest neighbour alone
        # strands leaves of the ungated group far from the rest
        set sequence {}
        set point $start
        foreach gate $gate_order {
          set leaves {}
          set centres {}
          foreach leaf [dict keys [dict get $gate_leaves $gate]] {
            if {$leaf eq $last_leaf} {
              continue
            }
            set items [dict get $leaf_units $leaf]
            set x [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / [llength $items]}]
            set y [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]] / [llength $items]}]
            lappend leaves [list $leaf $x $y]
            dict set centres $leaf [list $x $y]
          }
          set finish ""
          if {$gate eq $last_gate} {
            set finish [scan_position [lindex $last 1 0]]
          }
          set leaf_order [untangle $point [nearest_order $point $leaves] $centres $finish]
          if {$gate eq $last_gate && [dict exists $leaf_units $last_leaf]} {
            lappend leaf_order $last_leaf
          }
          foreach leaf $leaf_order {
            set names [nearest_order $point [dict get $leaf_units $leaf]]
            lappend sequence {*}$names
            set point [scan_position [$block findInst [lindex $names end]]]
          }
        }
        set segment [concat [lmap name $sequence {dict get $unit_of $name}] [list $last]]

        # reconnect SI pins only
        set net $anchor
        foreach unit $segment {
          set entry [lindex $unit 2]
          if {[$entry getNet] ne $net} {
            $entry disconnect
            $entry connect $net
          }
          if {$unit ne $last} {
            set net [dict get $exits [[lindex $unit 1 0] getName]]
          }
        }
      }
      lappend order {*}$segment
      if {[llength $block_units]} {
        set block_units [lassign $block_units unit]
        lappend order $unit
      }
    }

    # walk again and report; a new pair of neighbours can join into one unit, so the flops are compared
    set walked [scan_walk $in_term $out_name $outputs]
    set planned [concat {*}[lmap unit $order {lmap member [lindex $unit 1] {expr {[string is integer $member] ? $member : [$member getName]}}}]]
    set found [concat {*}[lmap unit $walked {lmap member [lindex $unit 1] {expr {[string is integer $member] ? $member : [$member getName]}}}]]
    if {$planned ne $found} {
      error "scan order: $in_name does not walk in the planned order after reconnection"
    }

    set length 0
    foreach unit $walked {
      lassign $unit kind members entry
      if {$kind eq "block"} {
        incr length [dict get $block_length [[$entry getMTerm] getName]]
      } else {
        incr length [llength $members]
      }
    }
    lassign [leaf_hops $walked] leaves_after gates_after wire_after
    puts [format "scan order: %s, %d flops in %d segments, leaf changes %d to %d, gate changes %d to %d, wire %.0f to %.0f um" \
      $in_name $length [llength $segments] $leaves_before $leaves_after $gates_before $gates_after $wire_before $wire_after]
    puts $report "chain $in_name $out_name $clock $length"
  }
}
close $report
