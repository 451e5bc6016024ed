set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the port at the root of a net through tree buffers alone, or nothing behind a clock gate
proc buffered_root {net} {
  while {[llength [$net getBTerms]] == 0} {
    set source ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# tree buffers beside their loads: the global router takes leaf nets as signals on M2 and M3, and a leaf
# buffer that legalization left 66 um from its registers gave them 131 ps of clock slew at TT (run
# release_1_0); a buffer far from the centre of its loads moves there, so the long wire goes to the net above,
# which is routed on M4 and up. Two passes, so that a branch follows the leaves that moved below it
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [$inst getBBox]
  }
}
proc inside_macro {x y} {
  upvar 1 macro_boxes boxes
  foreach box $boxes {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 1
    }
  }
  return 0
}
set far [expr {40 * $dbu}]
for {set pass 0} {$pass < 2} {incr pass} {
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set source ""
    set dummies {}
    set sinks {}
    set others 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$iterm isOutputSignal]} {
        if {[string match clkbuf_* [$inst getName]]} {
          set source $inst
        }
      } elseif {[string match clkload* [$inst getName]]} {
        lappend dummies $inst
      } elseif {[string match SDFH* $master] || [string match BUF* $master]} {
        lappend sinks $inst
      } else {
        incr others
      }
    }
    if {$source eq "" || $others || [llength $sinks] == 0} {
      continue
    }
    set xs [lmap inst $sinks {expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2}}]
    set ys [lmap inst $sinks {expr {([[$inst getBBox] yMin] + [[$inst getBBox] yMax]) / 2}}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
    set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    lassign [$source getLocation] source_x source_y
    if {abs($source_x - $x) + abs($source_y - $y) <= $far || [inside_macro $x $y]} {
      continue
    }
    foreach inst [concat [list $source] $dummies] {
      $inst setLocation $x $y
    }
    incr moved
  }
  puts "clock: pass $pass, $moved tree buffers moved to the centre of their loads"
}

# a register still far from its leaf buffer gets a leaf of its own on the net above
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set source ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match clkbuf_* [[$iterm getInst] getName]]} {
      set source [$iterm getInst]
    }
  }
  if {$source eq ""} {
    continue
  }
  lassign [$source getLocation] source_x source_y
  set feed [[$source findITerm A] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || ![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {abs($source_x - $x) + abs($source_y - $y) <= $far} {
      continue
    }
    set buffer [odb::dbInst_create $block [$source getMaster] clock_far_$split]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $feed
    set own [odb::dbNet_create $block clock_far_net_$split]
    $own setSigType CLOCK
    [$buffer findITerm Y] connect $own
    $iterm disconnect
    $iterm connect $own
    puts [format "clock: %s on a leaf of its own, %.1f um from its leaf buffer" [$inst getName] \
      [expr {(abs($source_x - $x) + abs($source_y - $y)) / double($dbu)}]]
    incr split
  }
}

# each memory gets a leaf buffer of its own beside its clock pins, fed from the net that feeds the nearest
# ungated leaf of the register tree of its clock, so it is clocked with the registers around it; a leaf
# behind a clock gate would gate the memory too, and a shared leaf would reach it late and slow
set leaves {}
foreach net [$block getNets] {
  set source ""
  set flops 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set source [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [$master getName]]} {
      incr flops
    }
  }
  if {$source ne "" && $flops} {
    set root [buffered_root $net]
    if {$root ne ""} {
      lappend leaves [list $source $root]
    }
  }
}

set memory_pins {}
set memory_root {}
set detached [open $::env(OBJECTS_DIR)/memory_clock_pins.txt]
foreach line [split [string trim [read $detached]] \n] {
  lassign $line name pin root
  dict lappend memory_pins $name $pin
  dict set memory_root $name $root
}
close $detached

set index 0
dict for {name pins} $memory_pins {
  set inst [$block findInst $name]
  set pin_box [[$inst findITerm [lindex $pins 0]] getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set best ""
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf source port
    if {$port ne [dict get $memory_root $name]} {
      continue
    }
    set box [$source getBBox]
    set distance [expr {abs([$box xMin] - $x) + abs([$box yMin] - $y)}]
    if {$distance < $best_distance} {
      set best $source
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "clock: no ungated leaf of [dict get $memory_root $name] for $name"
  }
  # the buffer goes onto the channel's nearest ground strap: legalized just past the halo, it drew its current
  # over 4 um of M1 rail, the top's worst VSS drop (2.04% at clock_memory_10, run release_1_0)
  set memory_box [$inst getBBox]
  set side [expr {2 * $x > [$memory_box xMin] + [$memory_box xMax] ? 1 : -1}]
  set column ""
  foreach swire [[$block findNet VSS] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M5" || [$wire yMin] > $y || [$wire yMax] < $y} {
        continue
      }
      set strap [expr {([$wire xMin] + [$wire xMax]) / 2}]
      if {($strap - $x) * $side > 0 && ($column eq "" || abs($strap - $x) < abs($column - $x))} {
        set column $strap
      }
    }
  }
  if {$column ne "" && abs($column - $x) < 10 * $dbu} {
    set x $column
  }

  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block [$best getMaster] clock_memory_$index]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  # the net needs a name of its own: Verilog has one name space for nets and instances
  set net [odb::dbNet_create $block clock_memory_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm $pin] connect $net
  }
  puts [format "clock: %s (%s) on its own buffer from %s, %.1f um from the nearest leaf" $name [join $pins ,] \
    [$feed getName] [expr {$best_distance / double($dbu)}]]
  incr index
}
global_connect

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow [lindex $::env(CORNERS) 0]
set pad_cell BUFx2_ASAP7_75t_L
set tree_cell [lindex $::env(CTS_BUF_LIST) 0]

proc sta_pin {iterm} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  if {$pin eq "NULL" || $pin eq ""} {
    error "clock: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $pin
}

# mean rise arrival in ps over db pins, by corner
proc mean_arrival {iterms} {
  sta::worst_slack_cmd max
  set times {}
  foreach iterm $iterms {
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [[sta_pin $iterm] vertices] 0] rise] {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  set means {}
  dict for {corner values} $times {
    dict set means $corner [expr {1e12 * [tcl::mathop::+ {*}$values] / [llength $values]}]
  }
  return $means
}

# the pin that heads a register's part of the tree: its clock gate's CLK, or the first tree buffer below the port
proc tree_head {iterm} {
  set head ""
  set net [$iterm getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$source findITerm CLK]
      if {[tree_head $gate] eq ""} {
        return ""
      }
      return $gate
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set head [$source findITerm A]
    set net [$head getNet]
  }
  if {$net eq "NULL" || [[lindex [$net getBTerms] 0] getName] ne "clk"} {
    return ""
  }
  return $head
}

proc pad {iterm count name} {
  upvar 1 pad_cell pad_cell dbu dbu
  set box [[$iterm getInst] getBBox]
  set location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -buffer_cell $pad_cell -net [[$iterm getNet] getName] \
      -load_pins [list [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] -location $location \
      -buffer_name ${name}_$index
  }
}

# clk registers grouped by the head of their part of the tree
set groups {}
foreach pin [sta::all_registers -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match fake* $master] || $master eq "wge_tile"} {
    continue
  }
  set head [tree_head $iterm]
  if {$head ne ""} {
    dict lappend groups $head $iterm
  }
}

# groups that capture from input ports are clocked early, since the ports' hold budget counts from the
# registers' mean arrival; memories too, since their views ask 50 ps of hold and give 218 ps clock to output
proc from_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
set port_lead 30.0
set memory_lead 50.0
set lead {}
dict for {head iterms} $groups {
  set ported 0
  foreach iterm $iterms {
    incr ported [from_port [[$iterm getInst] findITerm D]]
  }
  if {2 * $ported > [llength $iterms]} {
    dict set lead $head $port_lead
  }
}

# each memory's buffer moves two levels up the register tree and is padded back to its lead
foreach inst [$block getInsts] {
  if {![string match clock_memory_* [$inst getName]] || [string match *_net [$inst getName]]} {
    continue
  }
  set input [$inst findITerm A]
  set net [$input getNet]
  for {set level 0} {$level < 2} {incr level} {
    set source ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set source [$candidate getInst]
      }
    }
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]] || [string match ICG* [[$source getMaster] getName]]} {
      break
    }
    set net [[$source findITerm A] getNet]
    if {[llength [$net getBTerms]]} {
      break
    }
  }
  $input disconnect
  $input connect $net
  set pins {}
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  dict set groups $input $pins
  dict set lead $input $memory_lead
}
estimate_parasitics -placement

# with CLOCK_LEAF_BALANCE the leaves inside each group are padded to the group's latest leaf: the tree
# builder's last level joins up to fifteen leaf buffers over nets of up to about 110 um, whose wire alone
# spreads them by some 40 ps. A leaf's lag is mostly wire and a pad is a cell, so the count is the one with
# the smaller error at SS or FF, each weighed by its corner's skew limit (runs/top_leaf_balance.rst)
set leaf_balance [expr {[info exists ::env(CLOCK_LEAF_BALANCE)] && $::env(CLOCK_LEAF_BALANCE)}]
set slow_corner [lindex $::env(CORNERS) 0]
set fast_corner [lindex $::env(CORNERS) 1]
if {$leaf_balance} {
  proc net_driver {net} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getInst]
      }
    }
    return ""
  }
  set leaf_pins {}
  set leaf_group {}
  dict for {head iterms} $groups {
    if {[string match clock_memory_* [[$head getInst] getName]]} {
      continue
    }
    foreach iterm $iterms {
      set source [net_driver [$iterm getNet]]
      if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
        continue
      }
      dict lappend leaf_pins [$source getName] $iterm
      dict set leaf_group [$source getName] $head
    }
  }
  # a tree buffer that drives registers and further tree buffers is no leaf: a pad in front of it would
  # delay its whole subtree. Its registers move to a buffer of their own beside them, which is a leaf
  set splits 0
  foreach leaf [dict keys $leaf_pins] {
    set inst [$block findInst $leaf]
    set net [[$inst findITerm Y] getNet]
    set pins [dict get $leaf_pins $leaf]
    set subtree 0
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set other [$load getInst]
      if {[string match BUF* [[$other getMaster] getName]] || [string match ICG* [[$other getMaster] getName]]} {
        foreach out [$other getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            set subtree 1
          }
        }
      }
    }
    if {!$subtree} {
      continue
    }
    set sum_x 0.0
    set sum_y 0.0
    set names {}
    foreach iterm $pins {
      set box [[$iterm getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xMin]}]
      set sum_y [expr {$sum_y + [$box yMin]}]
      lappend names [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    set location [list [expr {$sum_x / [llength $pins] / $dbu}] [expr {$sum_y / [llength $pins] / $dbu}]]
    set name clock_split_$splits
    insert_buffer -buffer_cell $tree_cell -net [$net getName] -load_pins $names -location $location -buffer_name $name
    set name [[net_driver [[lindex $pins 0] getNet]] getName]
    incr splits
    set head [dict get $leaf_group $leaf]
    dict unset leaf_pins $leaf
    dict unset leaf_group $leaf
    dict set leaf_pins $name $pins
    dict set leaf_group $name $head
  }
  puts "clock: $splits tree buffers that also drive registers give those registers a leaf of their own"
  estimate_parasitics -placement
  set pad_ff 10.0
  set pad_ss 16.0
  set leaf_pads 0
  for {set round 0} {$round < 3} {incr round} {
    set leaf_mean {}
    set target {}
    dict for {leaf pins} $leaf_pins {
      set means [mean_arrival $pins]
      dict set leaf_mean $leaf $means
      set head [dict get $leaf_group $leaf]
      foreach corner [list $slow_corner $fast_corner] {
        set value [dict get $means $corner]
        if {![dict exists $target $head,$corner] || $value > [dict get $target $head,$corner]} {
          dict set target $head,$corner $value
        }
      }
    }
    set worst 0.0
    dict for {leaf means} $leaf_mean {
      set head [dict get $leaf_group $leaf]
      set worst [expr {max($worst, [dict get $target $head,$fast_corner] - [dict get $means $fast_corner])}]
    }
    puts [format "clock: leaf round %d, %d leaves, up to %.1f ps before their group's latest leaf at FF" $round \
      [dict size $leaf_mean] $worst]
    set added {}
    dict for {leaf means} $leaf_mean {
      set head [dict get $leaf_group $leaf]
      set early_ff [expr {[dict get $target $head,$fast_corner] - [dict get $means $fast_corner]}]
      set early_ss [expr {[dict get $target $head,$slow_corner] - [dict get $means $slow_corner]}]
      set best 0
      set best_error [expr {max(abs($early_ff) / 40.0, abs($early_ss) / 60.0)}]
      for {set count 1} {$count <= 8} {incr count} {
        set error [expr {max(abs($early_ff - $count * $pad_ff) / 40.0, abs($early_ss - $count * $pad_ss) / 60.0)}]
        if {$error < $best_error - 0.025} {
          set best $count
          set best_error $error
        }
      }
      if {$best > 0} {
        pad [[$block findInst $leaf] findITerm A] $best clock_leaf_${round}_$leaf_pads
        incr leaf_pads
        dict set added $leaf $best
      }
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    # each pad's delay as this round's pads gave it
    set sum_ff 0.0
    set sum_ss 0.0
    set counted 0
    dict for {leaf count} $added {
      set means [mean_arrival [dict get $leaf_pins $leaf]]
      set sum_ff [expr {$sum_ff + ([dict get $means $fast_corner] - [dict get $leaf_mean $leaf $fast_corner]) / $count}]
      set sum_ss [expr {$sum_ss + ([dict get $means $slow_corner] - [dict get $leaf_mean $leaf $slow_corner]) / $count}]
      incr counted
    }
    set pad_ff [expr {max(3.0, $sum_ff / $counted)}]
    set pad_ss [expr {max(5.0, $sum_ss / $counted)}]
    puts [format "clock: leaf round %d padded %d leaves; a pad gives %.1f ps at FF and %.1f ps at SS" $round \
      [dict size $added] $pad_ff $pad_ss]
  }
}

# every group padded at its head up to the latest group's mean at the fast corner, where hold is checked. A
# pad's delay depends on what it drives, so the first round goes half way and later rounds use the delay each
# group's pads gave
set fast [lindex $::env(CORNERS) 1]
set tolerance 3.0
set pad_delay 10.0
set means {}
dict for {head iterms} $groups {
  dict set means $head [dict get [mean_arrival $iterms] $fast]
}
set target [tcl::mathfunc::max {*}[lmap {head mean} $means {expr {[dict exists $lead $head] ? [continue] : $mean}}]]
foreach {head mean} [lsort -stride 2 -index 1 -real $means] {
  set early [expr {[dict exists $lead $head] ? [dict get $lead $head] : 0.0}]
  puts [format "clock: group under %s/%s, %d pins at %.1f ps, lead %.0f ps" [[$head getInst] getName] [[$head getMTerm] getName] \
    [llength [dict get $groups $head]] $mean $early]
}
set pads {}
set padded 0
for {set round 0} {$round < 5} {incr round} {
  set added 0
  dict for {head mean} $means {
    set step $pad_delay
    if {[dict exists $pads $head]} {
      lassign [dict get $pads $head] count start
      set step [expr {max(5.0, ($mean - $start) / $count)}]
    }
    set goal [expr {$target - ([dict exists $lead $head] ? [dict get $lead $head] : 0.0)}]
    set count [expr {int(floor(($goal - $mean) / $step * ($round == 0 ? 0.5 : 1.0) + 0.3))}]
    if {$goal - $mean > $tolerance && $count > 0} {
      pad $head $count clock_pad_${round}_$padded
      incr padded
      incr added $count
      if {[dict exists $pads $head]} {
        dict set pads $head [list [expr {[lindex [dict get $pads $head] 0] + $count}] [lindex [dict get $pads $head] 1]]
      } else {
        dict set pads $head [list $count $mean]
      }
    }
  }
  estimate_parasitics -placement
  dict for {head iterms} $groups {
    dict set means $head [dict get [mean_arrival $iterms] $fast]
  }
  set errors [lmap {head mean} $means {expr {$mean - $target + ([dict exists $lead $head] ? [dict get $lead $head] : 0.0)}}]
  puts [format "clock: round %d, %d pads added, groups now %+.1f to %+.1f ps from their goal" $round $added \
    [tcl::mathfunc::min {*}$errors] [tcl::mathfunc::max {*}$errors]]
  if {$added == 0} {
    break
  }
}
dict for {head mean} $means {
  set error [expr {$mean - $target + ([dict exists $lead $head] ? [dict get $lead $head] : 0.0)}]
  if {abs($error) > 3 * $tolerance} {
    puts [format "clock: group under %s/%s stays %+.1f ps from its goal" [[$head getInst] getName] [[$head getMTerm] getName] $error]
  }
}

# the tiles' branch: a root buffer at the clk port, one buffer toward each tile block, one at each pair's pin
# edge and a driver beside every tile's clk pin, so no tile takes its edge over a long leaf wire
source $::env(BLOCK_DIR)/plan.tcl
set port [$block findBTerm clk]
set port_box [$port getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y [expr {[$port_box yMin] / double($dbu)}]

proc clock_buffer {name x y input} {
  upvar 1 block block dbu dbu tree_cell tree_cell
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_cell] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $net
}

set m $plan(margin)
set b $plan(block)
set s $plan(side)
set block_point(sw) [list [expr {$m + $b + 4}] [expr {$m + $b + 4}]]
set block_point(nw) [list [expr {$m + $b + 4}] [expr {$s - $m - $b - 4}]]
set block_point(se) [list [expr {$s - $m - $b - 4}] [expr {$m + $b + 4}]]
set root_net [clock_buffer clock_tile_root $port_x [expr {$port_y - 3}] [$port getNet]]
foreach name {sw nw se} {
  set block_net($name) [clock_buffer clock_tile_block_$name {*}$block_point($name) $root_net]
}

set tile_insts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "wge_tile"} {
    regexp {g_tile\\?\[(\d+)\\?\]} [$inst getName] -> tile
    dict set tile_insts $tile $inst
  }
}
for {set pair 0} {$pair < 6} {incr pair} {
  set edge_x 0.0
  set edge_y 0.0
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    lassign $plan(tile,$tile) x y orient
    set edge_x [expr {$edge_x + ($x + $plan(tile) / 2) / 2}]
    set edge_y [expr {$edge_y + ($orient eq "R0" ? $y + $plan(tile) + 3 : $y - 3) / 2}]
  }
  set name $plan(pair,$pair)
  set input $block_net($name)
  lassign $block_point($name) from_x from_y
  if {abs($edge_x - $from_x) + abs($edge_y - $from_y) > 100} {
    set input [clock_buffer clock_tile_corner_$pair $edge_x $from_y $input]
  }
  set pair_net [clock_buffer clock_tile_pair_$pair $edge_x $edge_y $input]
  foreach tile [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
    set iterm [[dict get $tile_insts $tile] findITerm clk]
    set box [$iterm getBBox]
    lassign $plan(tile,$tile) - - orient
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set pin_y [expr {($orient eq "R0" ? [$box yMax] / double($dbu) + 1 : [$box yMin] / double($dbu) - 2)}]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $tree_cell] clock_tile_drive_$tile]
    $inst setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $pair_net
    set net [odb::dbNet_create $block clock_tile_drive_${tile}_net]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $iterm connect $net
  }
}
global_connect
estimate_parasitics -placement

# each tile's clk pin leads the feed registers of its pair by the tile's own insertion delay, so that E3
# and E4, and the drain registers on both sides, are clocked together: a common pad at the branch's root
# first, then pads in front of each tile's driver
set tile_latency {}
foreach corner $::env(CORNERS) {
  set file [open $::env(TILE_RESULTS_DIR)/wge_tile_$corner.latency]
  dict set tile_latency $corner [string trim [read $file]]
  close $file
}
set feed_clocks {}
foreach inst [$block getInsts] {
  if {[regexp {^g_feed\\?\[(\d)\\?\]} [$inst getName] -> pair] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend feed_clocks $pair [$inst findITerm CLK]
  }
}
proc tile_offsets {corner} {
  upvar 1 tile_insts tile_insts feed_clocks feed_clocks tile_latency tile_latency
  set offsets {}
  for {set tile 0} {$tile < 12} {incr tile} {
    set feed [dict get [mean_arrival [dict get $feed_clocks [expr {$tile / 2}]]] $corner]
    set arrival [dict get [mean_arrival [list [[dict get $tile_insts $tile] findITerm clk]]] $corner]
    lappend offsets [expr {$arrival + [dict get $tile_latency $corner] - $feed}]
  }
  return $offsets
}

# a tile branch slower than the lead it must give delays the whole register tree instead, by pads in front
# of the tree builder's roots on the port's net
set tree_roots {}
foreach iterm [[$port getNet] getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clock_tile_root"} {
    lappend tree_roots $iterm
  }
}
# with CLOCK_LEAF_BALANCE the lead is set for both corners: a tile's lag is partly the top's wire and
# partly cells, which scale differently, so the latest tile at either corner sets the register tree's
# lag, and each tile's pads are counted for the smaller of the two corners' errors
if {$leaf_balance} {
  proc latest_offset {} {
    upvar 1 slow_corner slow_corner fast_corner fast_corner tile_insts tile_insts feed_clocks feed_clocks tile_latency tile_latency
    return [expr {max([tcl::mathfunc::max {*}[tile_offsets $slow_corner]], [tcl::mathfunc::max {*}[tile_offsets $fast_corner]])}]
  }
  for {set round 0} {$round < 6} {incr round} {
    set late [latest_offset]
    set count [expr {max(1, int(floor($late / $pad_delay * 0.5)))}]
    if {$late <= $tolerance} {
      break
    }
    puts [format "clock: tile branch %.1f ps late at the latest tile, %d pads at each of %d tree roots" $late $count [llength $tree_roots]]
    foreach iterm $tree_roots {
      pad $iterm $count clock_lag_${round}_[[$iterm getInst] getName]
    }
    estimate_parasitics -placement
  }

  set root_pin [[$block findInst clock_tile_root] findITerm A]
  for {set round 0} {$round < 6} {incr round} {
    set early [expr {-[latest_offset]}]
    set count [expr {int(floor($early / $pad_delay * 0.5))}]
    puts [format "clock: tile branch %.1f ps early at the latest tile, %d pads at its root" $early $count]
    if {$count <= 0} {
      break
    }
    pad $root_pin $count clock_lead_root_$round
    estimate_parasitics -placement
  }
  set step_ff 10.0
  set step_ss 16.0
  set tiles [lsort -integer [dict keys $tile_insts]]
  for {set round 0} {$round < 4} {incr round} {
    set before_ff [tile_offsets $fast_corner]
    set before_ss [tile_offsets $slow_corner]
    set added {}
    foreach tile $tiles off_ff $before_ff off_ss $before_ss {
      set best 0
      set best_error [expr {max(abs($off_ff), abs($off_ss))}]
      for {set count 1} {$count <= 10} {incr count} {
        set error [expr {max(abs($off_ff + $count * $step_ff), abs($off_ss + $count * $step_ss))}]
        if {$error < $best_error - 1.0} {
          set best $count
          set best_error $error
        }
      }
      if {$best > 0} {
        pad [[$block findInst clock_tile_drive_$tile] findITerm A] $best clock_lead_${round}_$tile
        dict set added $tile $best
      }
    }
    if {![dict size $added]} {
      break
    }
    estimate_parasitics -placement
    set after_ff [tile_offsets $fast_corner]
    set after_ss [tile_offsets $slow_corner]
    set sum_ff 0.0
    set sum_ss 0.0
    foreach tile $tiles a_ff $after_ff b_ff $before_ff a_ss $after_ss b_ss $before_ss {
      if {[dict exists $added $tile]} {
        set sum_ff [expr {$sum_ff + ($a_ff - $b_ff) / [dict get $added $tile]}]
        set sum_ss [expr {$sum_ss + ($a_ss - $b_ss) / [dict get $added $tile]}]
      }
    }
    set step_ff [expr {max(3.0, $sum_ff / [dict size $added])}]
    set step_ss [expr {max(5.0, $sum_ss / [dict size $added])}]
    puts [format "clock: tile lead round %d, %d tiles padded; a pad gives %.1f ps at FF and %.1f ps at SS" $round \
      [dict size $added] $step_ff $step_ss]
  }
} else {
  for {set round 0} {$round < 6} {incr round} {
    set late [tcl::mathfunc::max {*}[tile_offsets $fast]]
    set count [expr {max(1, int(floor($late / $pad_delay * 0.5)))}]
    if {$late <= $tolerance} {
      break
    }
    puts [format "clock: tile branch %.1f ps late at the latest tile, %d pads at each of %d tree roots" $late $count [llength $tree_roots]]
    foreach iterm $tree_roots {
      pad $iterm $count clock_lag_${round}_[[$iterm getInst] getName]
    }
    estimate_parasitics -placement
  }

  set root_pin [[$block findInst clock_tile_root] findITerm A]
  for {set round 0} {$round < 6} {incr round} {
    set early [expr {-[tcl::mathfunc::max {*}[tile_offsets $fast]]}]
    set count [expr {int(floor($early / $pad_delay * 0.5))}]
    puts [format "clock: tile branch %.1f ps early at the latest tile, %d pads at its root" $early $count]
    if {$count <= 0} {
      break
    }
    pad $root_pin $count clock_lead_root_$round
    estimate_parasitics -placement
  }
  set tile_pads {}
  for {set round 0} {$round < 5} {incr round} {
    set added 0
    foreach offset [tile_offsets $fast] tile [lsort -integer [dict keys $tile_insts]] {
      set step $pad_delay
      if {[dict exists $tile_pads $tile]} {
        lassign [dict get $tile_pads $tile] done start
        set step [expr {max(5.0, ($offset - $start) / $done)}]
      }
      set count [expr {int(floor(-$offset / $step * ($round == 0 ? 0.5 : 1.0) + 0.3))}]
      if {-$offset > $tolerance && $count > 0} {
        pad [[$block findInst clock_tile_drive_$tile] findITerm A] $count clock_lead_${round}_$tile
        incr added $count
        if {[dict exists $tile_pads $tile]} {
          lassign [dict get $tile_pads $tile] done start
          dict set tile_pads $tile [list [expr {$done + $count}] $start]
        } else {
          dict set tile_pads $tile [list $count $offset]
        }
      }
    }
    estimate_parasitics -placement
    if {$added == 0} {
      break
    }
  }
}
foreach corner $::env(CORNERS) {
  set offsets [tile_offsets $corner]
  puts [format "clock: %s corner, tile latency %.1f ps, E3 to E4 from %+.1f to %+.1f ps over the twelve tiles" $corner \
    [dict get $tile_latency $corner] [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
  puts "clock: $corner offsets [lmap offset $offsets {format %.1f $offset}]"
}
foreach tile [lsort -integer [dict keys $tile_insts]] {
  set pin [sta_pin [[dict get $tile_insts $tile] findITerm clk]]
  puts [format "clock: g_tile\[%d\] clk slew %.1f ps" $tile [get_property $pin slew_max]]
}

# port budgets count from the built tree, so the constraints are read again before repair
set ::clock_tree_built 1
read_sdc $::env(WGE_SDC)
unset_case_analysis [get_ports scan_en]

# with scan_en free, its paths to the ring's SE pins fall under the 889 ps bound between clk and ring_clk;
# sign-off's shift mode times them against ring_clk, so here they keep the shift period like every other
# shift path
set_max_delay 9800 -from [get_ports scan_en] -to [get_clocks ring_clk]

# with both corners loaded, one report would put the fast corner's earliest arrival against the
# slow corner's latest, so latency and skew are read one corner at a time
foreach scene $::env(CORNERS) {
  report_clock_latency -scenes $scene -include_internal_latency
}

# with SCAN_LEAF_ORDER the flops of each chain follow their clock leaves inside each gate's run, so that few
# SI paths cross two padded leaves, whose unshared clock paths take the derate (runs/top_leaf_balance.rst)
if {[info exists ::env(SCAN_LEAF_ORDER)] && $::env(SCAN_LEAF_ORDER)} {
  # at global level, where its procs find their variables
  uplevel #0 [list source $::env(PROJECT_DIR)/flow/scan_leaf_order.tcl]
}

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
