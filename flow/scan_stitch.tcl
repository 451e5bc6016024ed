set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]

proc driver {net} {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the port at the root of a net, through buffers, inverters and clock gates
proc root_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "[$inst getName]"
    }
  }
  return ""
}

proc centre {box} {
  upvar dbu dbu
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# remove the constant and its buffers that held a scan output low
proc remove_dead_driver {keep} {
  set source [driver $keep]
  while {$source ne "NULL"} {
    set inst [$source getInst]
    set output [$source getNet]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    if {$output ne $keep && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    set source NULL
    foreach input $inputs {
      set loads [llength [$input getITerms]]
      if {[llength [$input getBTerms]]} {
        continue
      }
      if {$loads == 0} {
        odb::dbNet_destroy $input
      } elseif {$loads == 1 && [driver $input] ne "NULL"} {
        set source [driver $input]
      }
    }
  }
}

proc new_buffer {name location input output} {
  upvar block block buffer_master buffer_master dbu dbu
  set inst [odb::dbInst_create $block $buffer_master $name]
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  $inst setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net {name} {
  upvar block block
  return [odb::dbNet_create $block $name]
}

# clock domain of every scan flop and of every block chain
set async_ports [expr {[info exists ::env(SCAN_ASYNC_PORTS)] ? $::env(SCAN_ASYNC_PORTS) : {}}]
set domain_of {}
set flops {}
set blocks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDFH* [$master getName]]} {
    set clock [root_port [[$inst findITerm CLK] getNet]]
    dict set domain_of [$inst getName] $clock
    lappend flops $inst
  } elseif {[$master isBlock] && [$inst findITerm {scan_in[0]}] ne "NULL"} {
    lappend blocks $inst
  }
}

# block chain lengths come from the block's own stitch report
set block_length {}
if {[llength $blocks]} {
  set report [open $::env(SCAN_BLOCK_REPORT)]
  foreach line [split [read $report] \n] {
    if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> in out clock length]} {
      dict set block_length $in $length
    }
  }
  close $report
}

# a synchronizer's first stage is followed in its chain by the second stage, never by a chain end
set follower {}
foreach flop $flops {
  set name [$flop getName]
  set source_net [[$flop findITerm D] getNet]
  set source [root_port $source_net]
  set foreign [expr {$source in $async_ports || ([dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $name])}]
  if {!$foreign} {
    continue
  }
  set stages {}
  set output [[$flop findITerm QN] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
      set buffered [[$load findITerm Y] getNet]
      if {$buffered eq "NULL"} {
        continue
      }
      foreach next [$buffered getITerms] {
        if {[[$next getMTerm] getName] eq "D"} {
          lappend stages [$next getInst]
        }
      }
    } elseif {[[$iterm getMTerm] getName] eq "D"} {
      lappend stages $load
    }
  }
  if {[llength $stages] == 1} {
    dict set follower $name [lindex $stages 0]
  }
}

# units: single flops, synchronizer pairs and block chains, each with an entry, an exit and a weight
set units {}
set second_stages [lmap stage [dict values $follower] {$stage getName}]
foreach flop $flops {
  set name [$flop getName]
  if {$name in $second_stages} {
    continue
  }
  lassign [centre [$flop getBBox]] x y
  set members [list $flop]
  if {[dict exists $follower $name]} {
    lappend members [dict get $follower $name]
  }
  lappend units [list [dict get $domain_of $name] $x $y [llength $members] $members]
}
foreach inst $blocks {
  set clock [root_port [[$inst findITerm clk] getNet]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index]} {
      lassign [centre [$iterm getBBox]] x y
      lappend units [list $clock $x $y [dict get $block_length $pin] [list $inst $index]]
    }
  }
}

# the clock gate in front of a unit's first flop, or none
proc unit_gate {unit} {
  set members [lindex $unit 4]
  if {[string is integer [lindex $members end]]} {
    return ""
  }
  set net [[[lindex $members 0] findITerm CLK] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq "NULL"} {
      return ""
    }
    set inst [$source getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [$inst getName]
    }
    if {![regexp {^(BUF|INV)} $master]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# serpentine order in bands of 20 rows, cut into chains of equal length
set band 5.4
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
foreach spec $::env(SCAN_CHAINS) {
  lassign [split $spec :] clock in_port out_port
  set ports [lsort -dictionary [lmap bterm [$block getBTerms] {
    if {[regexp "^${in_port}(\\\[\\d+\\\])?\$" [$bterm getName]]} { $bterm getName } else continue
  }]]
  set count [llength $ports]
  set keyed {}
  foreach unit $units {
    lassign $unit domain x y
    if {$domain eq $clock} {
      set row [expr {int($y / $band)}]
      lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $unit [unit_gate $unit]]
    }
  }
  set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] { lindex $entry 2 }]

  # with SCAN_GROUP_BY_GATE the flops behind one clock gate follow each other on the chains, and the gates'
  # groups follow the serpentine of their centres: an SI path between the branches of two gates carries
  # their skew and the derate of both branches, which cost a hold buffer on most of them
  if {[info exists ::env(SCAN_GROUP_BY_GATE)] && $::env(SCAN_GROUP_BY_GATE)} {
    set sums {}
    foreach entry $keyed {
      lassign $entry - - unit gate
      lassign $unit - x y
      dict lappend sums $gate [list $x $y]
    }
    set rank {}
    dict for {gate points} $sums {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
      set row [expr {int($y / ($band * 4))}]
      lappend rank [list $row [expr {$row % 2 ? -$x : $x}] $gate]
    }
    set position {}
    set index 0
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $rank]] {
      dict set position [lindex $entry 2] $index
      incr index
    }
    set ranked {}
    set index 0
    foreach entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
      lappend ranked [list [dict get $position [lindex $entry 3]] $index [lindex $entry 2]]
      incr index
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $ranked]] { lindex $entry 2 }]
  }
  if {$count == 0 || [llength $ordered] < $count} {
    error "scan: $count ports named $in_port for [llength $ordered] units on $clock"
  }

  # block chains are shared out first, in order, then single flops fill every chain to the same length
  set total 0
  set blocks_in_order {}
  set singles {}
  foreach unit $ordered {
    incr total [lindex $unit 3]
    if {[string is integer [lindex $unit 4 end]]} {
      lappend blocks_in_order $unit
    } else {
      lappend singles $unit
    }
  }
  set groups [lrepeat $count {}]
  set lengths [lrepeat $count 0]
  set index 0
  foreach unit $blocks_in_order {
    set chain [expr {$index * $count / [llength $blocks_in_order]}]
    lset groups $chain [concat [lindex $groups $chain] [list $unit]]
    lset lengths $chain [expr {[lindex $lengths $chain] + [lindex $unit 3]}]
    incr index
  }
  set target [expr {double($total) / $count}]
  set chain 0
  foreach unit $singles {
    while {$chain < $count - 1 && [lindex $lengths $chain] + [lindex $unit 3] / 2.0 > $target} {
      incr chain
    }
    lset groups $chain [concat [lindex $groups $chain] [list $unit]]
    lset lengths $chain [expr {[lindex $lengths $chain] + [lindex $unit 3]}]
  }

  for {set chain 0} {$chain < $count} {incr chain} {
    set in_name [lindex $ports $chain]
    set out_name [regsub "^$in_port" $in_name $out_port]
    set in_term [$block findBTerm $in_name]
    set out_term [$block findBTerm $out_name]

    # a chain opens on its single flop nearest the input port, ahead of the block chains: the tiles' clock
    # pins lead the top's registers by about 250 ps, so a port wired straight to a tile's scan input missed
    # the functional mode's input budget at SS (-30.6 ps, run release_1_0)
    lassign [centre [$in_term getBBox]] port_x port_y
    set first -1
    set nearest 0
    set position 0
    set with_blocks 0
    foreach unit [lindex $groups $chain] {
      lassign $unit - x y - members
      if {[string is integer [lindex $members end]]} {
        set with_blocks 1
      } else {
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$first < 0 || $distance < $nearest} {
          set first $position
          set nearest $distance
        }
      }
      incr position
    }
    if {$with_blocks && $first > 0} {
      set units_of_chain [lindex $groups $chain]
      lset groups $chain [concat [list [lindex $units_of_chain $first]] [lreplace $units_of_chain $first $first]]
    }
    set in_tag [string map {[ _ ] {}} $in_name]
    set out_tag [string map {[ _ ] {}} $out_name]
    set previous [new_net ${in_tag}_buffered]
    new_buffer ${in_tag}_buffer [centre [$in_term getBBox]] [$in_term getNet] $previous
    set length 0

    foreach unit [lindex $groups $chain] {
      lassign $unit - - - weight members
      if {[string is integer [lindex $members end]]} {
        lassign $members inst index
        set entry [$inst findITerm "scan_in\[$index\]"]
        set old [$entry getNet]
        if {$old ne "NULL"} {
          $entry disconnect
          if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
            remove_dead_driver $old
          }
        }
        $entry connect $previous
        set exit [$inst findITerm "scan_out\[$index\]"]
        if {[$exit getNet] eq "NULL"} {
          $exit connect [new_net "[$inst getName]_scan_out_$index"]
        }
        set previous [$exit getNet]
      } else {
        foreach flop $members {
          [$flop findITerm SI] connect $previous
          set previous [[$flop findITerm QN] getNet]
          if {$previous eq "NULL"} {
            set previous [new_net "[$flop getName]_scan"]
            [$flop findITerm QN] connect $previous
          }
        }
      }
      incr length $weight
    }

    remove_dead_driver [$out_term getNet]
    new_buffer ${out_tag}_buffer [centre [$out_term getBBox]] $previous [$out_term getNet]
    puts $report "chain $in_name $out_name $clock $length"
  }
}
close $report
puts "scan: [exec cat $::env(REPORTS_DIR)/scan_chains.rpt]"
