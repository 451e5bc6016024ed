# flow/eco.tcl with ECO_LEAF_BALANCE = 1: the leaves of the top's register tree balanced again on the routed
# database.
#
# The clock stage pads each leaf toward its group's latest leaf on the placement estimate, and at the end of
# the clock stage the registers read 65.9 ps of skew at SS and 40.5 ps at FF on that estimate. Routed and
# extracted, the leaves' arrivals move by -31 to +88 ps at SS against the estimate, and the registers read
# 129.9 and 106.3 ps (run release_6abb23e, record top_tile_lead): the leaf of u_addrgen.dybank_address and
# part of g_feed[0].op_dy hangs on a 13-load net whose routed wire gives 97.8 ps where the estimate gave
# 55.7 ps. Here each leaf buffer that drives registers is compared with the median of its group's leaves
# (the group is the clock gate in front of it, or the ungated register tree), on the parasitics that the ECO
# reads, at both corners. Pads are taken out of the chain in front of the leaf buffer (the clock stage's
# clock_leaf_* cells) or added to it, the count that gives the smallest error at SS or FF, each weighed by
# that corner's skew limit (60 and 40 ps). Sourced at global level before flow/eco_tile_lead.tcl, it only
# plans: each moved register clock pin's expected shift goes into leaf_balance_shift ({pin {corner ps}}),
# which the tile lead adds to the feed registers' arrivals, and leaf_balance_apply makes the edits once the
# tile lead has read the unchanged parasitics, leaving the nets it changes in leaf_balance_nets.

set leaf_balance_nets {}
set leaf_balance_shift {}
set leaf_balance_pad BUFx2_ASAP7_75t_L
set leaf_balance_corners {slow fast}
set leaf_balance_limits {slow 60.0 fast 40.0}
source /opt/signoff/sdc.tcl

proc leaf_balance_arrival {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for $name"
  }
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  set times {}
  foreach corner $::leaf_balance_corners {
    if {![dict exists $found clk $corner]} {
      error "eco: no arrival of clk at $name at corner $corner"
    }
    dict set times $corner [expr {1e12 * [dict get $found clk $corner]}]
  }
  return $times
}

proc leaf_balance_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the group of a leaf buffer: the clock gate above it, "tree" for a leaf reached from the clk port through
# buffers alone, or "" for anything else (a memory's or a tile's branch)
proc leaf_balance_group {inst} {
  set group ""
  set net [[$inst findITerm A] getNet]
  for {set step 0} {$step < 60} {incr step} {
    if {[llength [$net getBTerms]]} {
      if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
        return ""
      }
      return [expr {$group eq "" ? "tree" : $group}]
    }
    set source [leaf_balance_driver $net]
    if {$source eq ""} {
      return ""
    }
    set master [[$source getMaster] getName]
    if {[string match ICG* $master]} {
      # the nearest gate names the group; the walk goes on to the port through the gate's clock pin
      if {$group eq ""} {
        set group [$source getName]
      }
      set net [[$source findITerm CLK] getNet]
      continue
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$source findITerm A] getNet]
  }
  return ""
}

# the pads in front of a leaf buffer (clock_leaf_*, at its A pin) or a clock gate (clock_pad_*, at its CLK
# pin), nearest first: BUFx2 cells that drive nothing but the next cell
proc leaf_balance_chain {inst {pin A} {pattern clock_leaf_*}} {
  set chain {}
  set input [$inst findITerm $pin]
  while {1} {
    set pad [leaf_balance_driver [$input getNet]]
    if {$pad eq "" || ![string match $pattern [$pad getName]]
        || [[$pad getMaster] getName] ne $::leaf_balance_pad
        || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    lappend chain $pad
    set input [$pad findITerm A]
  }
  return $chain
}

proc leaf_balance_median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

# the spread of the clock arrival over the registers that clk reaches, at each corner
proc leaf_balance_spread {label} {
  sta::worst_slack_cmd max
  set low {}
  set high {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {[$clock_pin getNet] eq "NULL"} {
      continue
    }
    set found [::clock_arrival::at_vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0] rise]
    if {![dict exists $found clk]} {
      continue
    }
    foreach corner $::leaf_balance_corners {
      set time [expr {1e12 * [dict get $found clk $corner]}]
      if {![dict exists $low $corner] || $time < [dict get $low $corner]} {
        dict set low $corner $time
      }
      if {![dict exists $high $corner] || $time > [dict get $high $corner]} {
        dict set high $corner $time
      }
    }
  }
  foreach corner $::leaf_balance_corners {
    puts [format "eco: leaf balance %s, registers at %s from %.1f to %.1f ps, skew %.1f ps" $label $corner \
      [dict get $low $corner] [dict get $high $corner] [expr {[dict get $high $corner] - [dict get $low $corner]}]]
  }
}
leaf_balance_spread before

sta::worst_slack_cmd max
# leaves: buffers that drive register clock pins, with those pins
set leaf_balance_pins {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    continue
  }
  set leaf [leaf_balance_driver [$clock_pin getNet]]
  if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
    continue
  }
  dict lappend leaf_balance_pins [$leaf getName] $clock_pin
}
set leaf_balance_mean {}
set leaf_balance_members {}
dict for {name pins} $leaf_balance_pins {
  set inst [$block findInst $name]
  # a buffer that also drives further tree cells is no leaf: a change in front of it moves its subtree
  set subtree 0
  foreach load [[[$inst findITerm Y] getNet] getITerms] {
    if {![$load isInputSignal] || [string match SDFH* [[[$load getInst] getMaster] getName]]} {
      continue
    }
    # the tree builder's dummy loads drive nothing
    foreach out [[$load getInst] getITerms] {
      if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
        set subtree 1
      }
    }
  }
  set group [leaf_balance_group $inst]
  if {$subtree || $group eq ""} {
    continue
  }
  set sums {}
  foreach iterm $pins {
    dict for {corner time} [leaf_balance_arrival $iterm] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  dict set leaf_balance_mean $name [dict map {corner sum} $sums {expr {$sum / [llength $pins]}}]
  dict lappend leaf_balance_members $group $name
}

# each pad's delay at each corner, read from the inner pads of the leaves' chains
set leaf_balance_steps {}
set leaf_balance_samples 0
foreach name [dict keys $leaf_balance_mean] {
  set chain [leaf_balance_chain [$block findInst $name]]
  for {set index 0} {$index < [llength $chain] - 1 && $leaf_balance_samples < 400} {incr index} {
    set downstream [leaf_balance_arrival [[lindex $chain $index] findITerm Y]]
    set upstream [leaf_balance_arrival [[lindex $chain [expr {$index + 1}]] findITerm Y]]
    foreach corner $leaf_balance_corners {
      set sum [expr {[dict exists $leaf_balance_steps $corner] ? [dict get $leaf_balance_steps $corner] : 0.0}]
      dict set leaf_balance_steps $corner [expr {$sum + [dict get $downstream $corner] - [dict get $upstream $corner]}]
    }
    incr leaf_balance_samples
  }
}
if {$leaf_balance_samples < 20} {
  error "eco: only $leaf_balance_samples inner pads in the leaves' chains to read a pad's delay from"
}
set leaf_balance_steps [dict map {corner sum} $leaf_balance_steps {expr {$sum / $leaf_balance_samples}}]
puts [format "eco: leaf balance, %d leaves in %d groups; a pad gives %.1f ps at SS and %.1f ps at FF (%d pads read)" \
  [dict size $leaf_balance_mean] [dict size $leaf_balance_members] [dict get $leaf_balance_steps slow] \
  [dict get $leaf_balance_steps fast] $leaf_balance_samples]

proc leaf_balance_error {deviation count} {
  set worst 0.0
  foreach corner $::leaf_balance_corners {
    set value [expr {abs([dict get $deviation $corner] + $count * [dict get $::leaf_balance_steps $corner])}]
    set worst [expr {max($worst, $value / [dict get $::leaf_balance_limits $corner])}]
  }
  return $worst
}

# clock gates: each gate's group against the median of all leaves. The clock stage pads every group at its
# head on the placement estimate, and routed, whole groups drift: in the release run of 6b7477b the X and dY
# write gates' registers read up to 75 ps after the median at SS, behind eight and three pads, and so
# set both the registers' skew and the five hold misses at FF. Pads are taken out of the chain in front of
# the gate or added to it by the same measure as a leaf's. Groups that capture from input ports keep
# their lead, and gates padded on purpose (ECO_CLOCK_PAD) are left alone
proc leaf_balance_from_port {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$net ne "NULL" && $step < 60} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set source [leaf_balance_driver $net]
    if {$source eq "" || ![string match BUF* [[$source getMaster] getName]]} {
      return 0
    }
    set net [[$source findITerm A] getNet]
  }
  return 0
}
set leaf_balance_kept {}
foreach spec [expr {[info exists ::env(ECO_CLOCK_PAD)] ? $::env(ECO_CLOCK_PAD) : {}}] {
  dict set leaf_balance_kept [lindex [split $spec :] 0] 1
}
set leaf_balance_all {}
foreach corner $leaf_balance_corners {
  dict set leaf_balance_all $corner [leaf_balance_median [lmap name [dict keys $leaf_balance_mean] {
    dict get $leaf_balance_mean $name $corner}]]
}
# only groups off by more than half the limits move, since each move shifts every path out of the group
# and the repair then buffers the ones that lose hold
set leaf_balance_gate_floor [expr {[info exists ::env(ECO_GATE_FLOOR)] ? $::env(ECO_GATE_FLOOR) : 0.5}]
set leaf_balance_gate_plan {}
dict for {group names} $leaf_balance_members {
  if {$group eq "tree" || [dict exists $leaf_balance_kept $group]} {
    continue
  }
  set gate [$block findInst $group]
  set ported 0
  set count 0
  foreach name $names {
    foreach iterm [dict get $leaf_balance_pins $name] {
      incr ported [leaf_balance_from_port [[$iterm getInst] findITerm D]]
      incr count
    }
  }
  if {2 * $ported > $count} {
    continue
  }
  set deviation {}
  foreach corner $leaf_balance_corners {
    dict set deviation $corner [expr {[leaf_balance_median [lmap name $names {dict get $leaf_balance_mean $name $corner}]]
      - [dict get $leaf_balance_all $corner]}]
  }
  set now [leaf_balance_error $deviation 0]
  if {$now <= $leaf_balance_gate_floor} {
    continue
  }
  # the first pad stays, as at a leaf
  set chain [leaf_balance_chain $gate CLK clock_pad_*]
  set best 0
  set best_error $now
  for {set step [expr {min(0, 1 - [llength $chain])}]} {$step <= 4} {incr step} {
    set error [leaf_balance_error $deviation $step]
    if {$error < $best_error - 0.1} {
      set best $step
      set best_error $error
    }
  }
  if {$best == 0} {
    continue
  }
  lappend leaf_balance_gate_plan [list $group $best]
  foreach name $names {
    foreach iterm [dict get $leaf_balance_pins $name] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach corner $leaf_balance_corners {
        dict set leaf_balance_shift $pin $corner [expr {$best * [dict get $leaf_balance_steps $corner]}]
      }
    }
  }
  puts [format "eco: leaf balance, gate %s: %d registers %+.1f ps at SS and %+.1f ps at FF from the median of all leaves, %+d pads (of %d)" \
    $group $count [dict get $deviation slow] [dict get $deviation fast] $best [llength $chain]]
}

# a leaf within a quarter of the limits of its group's median keeps its chain; a change must gain a tenth
set leaf_balance_plan {}
dict for {group names} $leaf_balance_members {
  set medians {}
  foreach corner $leaf_balance_corners {
    dict set medians $corner [leaf_balance_median [lmap name $names {dict get $leaf_balance_mean $name $corner}]]
  }
  set spread_before {}
  foreach name $names {
    set inst [$block findInst $name]
    set deviation [dict map {corner median} $medians {expr {[dict get $leaf_balance_mean $name $corner] - $median}}]
    set now [leaf_balance_error $deviation 0]
    if {$now <= 0.25} {
      continue
    }
    # the net above the chain keeps its pins and its routed wire where it can: the first pad stays.
    # Changed, that net is judged on its placement estimate, which reads the long tree nets up to 42 ps
    # faster than their routes, so a leaf without pads takes pads only when it is early (the lone far
    # registers' leaves, 45 ps before the median at SS in the release run of 6b7477b)
    set chain [leaf_balance_chain $inst]
    set best 0
    set best_error $now
    for {set count [expr {min(0, 1 - [llength $chain])}]} {$count <= 4} {incr count} {
      set error [leaf_balance_error $deviation $count]
      if {$error < $best_error - 0.1} {
        set best $count
        set best_error $error
      }
    }
    if {$best == 0} {
      continue
    }
    lappend leaf_balance_plan [list $name $best]
    foreach iterm [dict get $leaf_balance_pins $name] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach corner $leaf_balance_corners {
        set shift [expr {[dict exists $leaf_balance_shift $pin $corner] ? [dict get $leaf_balance_shift $pin $corner] : 0.0}]
        dict set leaf_balance_shift $pin $corner [expr {$shift + $best * [dict get $leaf_balance_steps $corner]}]
      }
    }
    puts [format "eco: leaf balance, %s (%s): %+.1f ps at SS and %+.1f ps at FF from its group's median, %+d pads (of %d)" \
      $name $group [dict get $deviation slow] [dict get $deviation fast] $best [llength $chain]]
  }
}

# the late edge: the two passes above each measure against a median (a gate's group against all leaves, a
# leaf against its group), so a leaf a little late in a group a little late, or a leaf padded toward its
# group while its gate loses pads, can end after every other register. In the release run of 3e33c2c one
# leaf of u_shuffle.g_word[9], behind a single pad, read 519.5 ps at SS where the next leaves read 509.3 ps
# and the input-port groups, the earliest on purpose, 451.2 ps: register skew 68.4 ps against 60. Here each
# leaf's arrival after the planned edits is set against the latest leaf that has no pad to give up, at
# each corner, and a later leaf gives up pads, one at a time, latest first, while it stays after the early
# edge of all registers (the arrival that 1% of them precede). Its whole chain may go, since the ECO routes
# every net again
proc leaf_balance_predicted {name} {
  set pin [lindex [dict get $::leaf_balance_pins $name] 0]
  set pin_name "[[$pin getInst] getName]/[[$pin getMTerm] getName]"
  return [dict map {corner time} [dict get $::leaf_balance_mean $name] {
    expr {$time + ([dict exists $::leaf_balance_shift $pin_name $corner]
      ? [dict get $::leaf_balance_shift $pin_name $corner] : 0.0)}}]
}
# a proc, so that none of its names meets the globals of flow/eco.tcl, which sources this file
proc leaf_balance_late_edge {} {
  global leaf_balance_plan leaf_balance_mean leaf_balance_pins leaf_balance_shift leaf_balance_corners \
    leaf_balance_steps leaf_balance_limits block
  set leaf_balance_counts {}
  foreach entry $leaf_balance_plan {
    dict set leaf_balance_counts [lindex $entry 0] [lindex $entry 1]
  }
  set leaf_balance_low {}
  set leaf_balance_edge {}
  foreach corner $leaf_balance_corners {
    set weighted [lsort -real -index 0 [lmap name [dict keys $leaf_balance_mean] {
      list [dict get [leaf_balance_predicted $name] $corner] [llength [dict get $leaf_balance_pins $name]]}]]
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set seen 0
    foreach entry $weighted {
      incr seen [lindex $entry 1]
      if {$seen >= 0.01 * $total} {
        dict set leaf_balance_low $corner [lindex $entry 0]
        break
      }
    }
    set edge ""
    foreach name [dict keys $leaf_balance_mean] {
      if {[llength [leaf_balance_chain [$block findInst $name]]] == 0} {
        set time [dict get [leaf_balance_predicted $name] $corner]
        if {$edge eq "" || $time > [lindex $edge 0]} {
          set edge [list $time $name]
        }
      }
    }
    dict set leaf_balance_edge $corner [lindex $edge 0]
    puts [format "eco: leaf balance late edge, at %s 1%% of %d registers before %.1f ps; latest leaf without pads %s at %.1f ps" \
      $corner $total [dict get $leaf_balance_low $corner] [lindex $edge 1] [lindex $edge 0]]
  }
  set leaf_balance_stuck {}
  set leaf_balance_edge_moves 0
  for {set round 0} {$round < 200} {incr round} {
    set worst ""
    set worst_excess 0.0
    foreach name [dict keys $leaf_balance_mean] {
      if {[dict exists $leaf_balance_stuck $name]} {
        continue
      }
      set excess 0.0
      dict for {corner time} [leaf_balance_predicted $name] {
        set over [expr {($time - [dict get $leaf_balance_edge $corner] - 1.0) / [dict get $leaf_balance_limits $corner]}]
        set excess [expr {max($excess, $over)}]
      }
      if {$excess > $worst_excess} {
        set worst $name
        set worst_excess $excess
      }
    }
    if {$worst eq ""} {
      break
    }
    set chain [leaf_balance_chain [$block findInst $worst]]
    set count [expr {[dict exists $leaf_balance_counts $worst] ? [dict get $leaf_balance_counts $worst] : 0}]
    set before [leaf_balance_predicted $worst]
    set allowed [expr {$count - 1 >= -[llength $chain]}]
    foreach corner $leaf_balance_corners {
      if {[dict get $before $corner] - [dict get $leaf_balance_steps $corner] < [dict get $leaf_balance_low $corner]} {
        set allowed 0
      }
    }
    if {!$allowed} {
      puts [format "eco: leaf balance late edge, %s stays at %.1f ps at SS and %.1f ps at FF (%d pads, %+d planned)" \
        $worst [dict get $before slow] [dict get $before fast] [llength $chain] $count]
      dict set leaf_balance_stuck $worst 1
      continue
    }
    dict set leaf_balance_counts $worst [expr {$count - 1}]
    foreach iterm [dict get $leaf_balance_pins $worst] {
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      foreach corner $leaf_balance_corners {
        set shift [expr {[dict exists $leaf_balance_shift $pin $corner] ? [dict get $leaf_balance_shift $pin $corner] : 0.0}]
        dict set leaf_balance_shift $pin $corner [expr {$shift - [dict get $leaf_balance_steps $corner]}]
      }
    }
    incr leaf_balance_edge_moves
    puts [format "eco: leaf balance late edge, %s at %.1f ps at SS and %.1f ps at FF: %+d pads (of %d)" \
      $worst [dict get $before slow] [dict get $before fast] [expr {$count - 1}] [llength $chain]]
  }
  set leaf_balance_plan {}
  dict for {name count} $leaf_balance_counts {
    if {$count != 0} {
      lappend leaf_balance_plan [list $name $count]
    }
  }
  set leaf_balance_late [lsort -real -decreasing -index 1 [lmap name [dict keys $leaf_balance_mean] {
    list $name [dict get [leaf_balance_predicted $name] slow] [dict get [leaf_balance_predicted $name] fast]}]]
  foreach entry [lrange $leaf_balance_late 0 4] {
    puts [format "eco: leaf balance late edge, planned latest: %s %.1f ps at SS, %.1f ps at FF" {*}$entry]
  }
  puts [format "eco: leaf balance late edge, %d pads taken out; planned leaves from %.1f to %.1f ps at SS and %.1f to %.1f ps at FF" \
    $leaf_balance_edge_moves [dict get $leaf_balance_low slow] [lindex $leaf_balance_late 0 1] \
    [dict get $leaf_balance_low fast] [tcl::mathfunc::max {*}[lmap entry $leaf_balance_late {lindex $entry 2}]]]
}
leaf_balance_late_edge

# the edits, made once the tile lead has read the unchanged parasitics (flow/eco.tcl calls this)
proc leaf_balance_apply {} {
  upvar #0 leaf_balance_plan plan leaf_balance_gate_plan gate_plan leaf_balance_nets nets \
    leaf_balance_pad pad_cell block block dbu_per_um dbu_per_um
  set added 0
  set removed 0
  set edits {}
  foreach entry $gate_plan {
    lappend edits [concat $entry CLK clock_pad_* clock_gate_eco]
  }
  foreach entry $plan {
    lappend edits [concat $entry A clock_leaf_* clock_leaf_eco]
  }
  foreach entry $edits {
    lassign $entry name best pin pattern prefix
    set inst [$block findInst $name]
    set chain [leaf_balance_chain $inst $pin $pattern]
    set input [$inst findITerm $pin]
    if {$best < 0} {
      for {set index 0} {$index < -$best} {incr index} {
        set pad [lindex $chain $index]
        set upstream [[$pad findITerm A] getNet]
        set old [$input getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $old
        $input connect $upstream
        if {[$upstream getWire] ne "NULL"} {
          odb::dbWire_destroy [$upstream getWire]
        }
        dict set nets [$upstream getName] 1
        incr removed
      }
    } else {
      lassign [$inst getLocation] x y
      set location [list [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}]]
      for {set index 0} {$index < $best} {incr index} {
        set net [$input getNet]
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set nets [$net getName] 1
        set pad_name ${prefix}_$added
        insert_buffer -buffer_cell $pad_cell -net [$net getName] -load_pins [list $name/$pin] \
          -location $location -buffer_name $pad_name -net_name ${pad_name}_net
        [$input getNet] setSigType CLOCK
        dict set nets [[$input getNet] getName] 1
        incr added
      }
    }
  }
  if {$added} {
    set held {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_leaf_eco_* [$inst getName]]
          && ![string match clock_gate_eco_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
      }
    }
    detailed_placement
    foreach inst $held {
      $inst setPlacementStatus PLACED
    }
  }
  puts "eco: leaf balance, [llength $gate_plan] gates and [llength $plan] leaves changed, $removed pads taken out, $added added, [dict size $nets] clock nets changed"
}
