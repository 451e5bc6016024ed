# flow/eco.tcl with ECO_TILE_LEAD = 1: each tile's clock lead set again on the routed database.
#
# The clock stage sets each tile's lead over its pair's feed registers (E3 to E4) on the placement
# estimate. Routed and extracted, the clock arrivals of the top's leaves move by -31 to +88 ps at SS
# against that estimate (run release_6abb23e, record top_tile_lead), and E3 to E4 read up to +46.1 ps at
# SS and +30.2 ps at FF in flat timing where the clock stage had set +13.9 and +7.3 ps. Here, on the
# parasitics that the ECO reads, each tile's offset is measured at both corners against two references:
# the mean of its pair's feed registers (as scripts/check_clock_tree.py reads it) and the register that
# launches its op_load pin (the path that scripts/check_flat_timing.py reads). Pads are then taken out of
# the tile's lead chain or added to it, the count that gives the smallest of the four offsets' largest
# magnitude. The whole chain may go, the driver then taking the pair's net, since the ECO routes every net
# again: in the release run of 3e33c2c the first pad stayed and tile 2, behind the corner buffer of the L,
# could not come nearer than 33.6 ps (flat timing read 39.2 ps at FF). The op_load figure is read against
# the tile's mean clock latency, where flat timing reads the register inside that captures op_load: in
# that run flat timing read E3 to E4 7 to 10 ps above this figure at SS and 2 to 5 ps above it at FF, at
# every tile, so the figure takes those offsets (ECO_TILE_LEAD_OP_BIAS, by default 8 ps at SS and 3 ps at
# FF). Sourced at global level; leaves the nets it changes in tile_lead_nets.

set tile_lead_nets {}
set tile_lead_pad BUFx2_ASAP7_75t_L
# a tile whose largest offset is within this many ps keeps its chain
set tile_lead_keep [expr {[info exists ::env(ECO_TILE_LEAD_PS)] ? $::env(ECO_TILE_LEAD_PS) : 12.0}]
set tile_lead_corners {slow fast}
set tile_lead_op_bias {slow 8.0 fast 3.0}
if {[info exists ::env(ECO_TILE_LEAD_OP_BIAS)]} {
  lassign $::env(ECO_TILE_LEAD_OP_BIAS) bias_slow bias_fast
  set tile_lead_op_bias [dict create slow $bias_slow fast $bias_fast]
}
source /opt/signoff/sdc.tcl

proc tile_lead_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "eco: no timing pin for $name"
  }
  return $pin
}

# midpoint of early and late rise arrival of clk at a pin, in ps, by corner
proc tile_lead_arrival {iterm} {
  set found [::clock_arrival::at_vertex [lindex [[tile_lead_pin $iterm] vertices] 0] rise]
  if {![dict exists $found clk]} {
    error "eco: clk does not reach [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  set times {}
  foreach corner $::tile_lead_corners {
    if {![dict exists $found clk $corner]} {
      error "eco: no arrival of clk at corner $corner, corners [dict keys [dict get $found clk]]"
    }
    dict set times $corner [expr {1e12 * [dict get $found clk $corner]}]
  }
  # a register whose leaf flow/eco_leaf_balance.tcl is about to change, at its expected arrival
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[info exists ::leaf_balance_shift] && [dict exists $::leaf_balance_shift $name]} {
    dict for {corner shift} [dict get $::leaf_balance_shift $name] {
      dict set times $corner [expr {[dict get $times $corner] + $shift}]
    }
  }
  return $times
}

proc tile_lead_mean {iterms} {
  set sums {}
  foreach iterm $iterms {
    dict for {corner time} [tile_lead_arrival $iterm] {
      dict set sums $corner [expr {([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $iterms]}}]
}

proc tile_lead_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the register that launches a tile's op_load pin, through buffers and inverters
proc tile_lead_launch {iterm} {
  set net [$iterm getNet]
  for {set step 0} {$step < 12} {incr step} {
    set inst [tile_lead_driver $net]
    if {$inst eq ""} {
      break
    }
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      return $inst
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      break
    }
    set net [[$inst findITerm A] getNet]
  }
  error "eco: no register found in front of [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set tile_lead_latency {}
foreach corner $tile_lead_corners {
  set file [open $::env(TILE_RESULTS_DIR)/wge_tile_$corner.latency]
  dict set tile_lead_latency $corner [string trim [read $file]]
  close $file
}
set tile_lead_tiles {}
set tile_lead_feeds {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] getName] eq "wge_tile" && [regexp {g_tile\\?\[(\d+)\\?\]} $name -> tile]} {
    dict set tile_lead_tiles $tile $inst
  } elseif {[regexp {^g_feed\\?\[(\d)\\?\]} $name -> pair] && [string match SDF* [[$inst getMaster] getName]]} {
    dict lappend tile_lead_feeds $pair [$inst findITerm CLK]
  }
}
if {[dict size $tile_lead_tiles] != 12 || [dict size $tile_lead_feeds] != 6} {
  error "eco: [dict size $tile_lead_tiles] tiles and [dict size $tile_lead_feeds] feed groups found, expected 12 and 6"
}
set tile_lead_launches {}
dict for {tile inst} $tile_lead_tiles {
  set load_pin [$inst findITerm op_load]
  if {$load_pin eq "NULL"} {
    error "eco: tile $tile has no op_load pin"
  }
  dict set tile_lead_launches $tile [[tile_lead_launch $load_pin] findITerm CLK]
}

# {tile {corner {mean launch}}}: E4 less E3, against the feed mean and against the op_load register
proc tile_lead_offsets {} {
  upvar #0 tile_lead_tiles tiles tile_lead_feeds feeds tile_lead_launches launches tile_lead_latency latency
  sta::worst_slack_cmd max
  set means {}
  dict for {pair iterms} $feeds {
    dict set means $pair [tile_lead_mean $iterms]
  }
  set offsets {}
  foreach tile [lsort -integer [dict keys $tiles]] {
    set clock [tile_lead_arrival [[dict get $tiles $tile] findITerm clk]]
    set launch [tile_lead_arrival [dict get $launches $tile]]
    foreach corner $::tile_lead_corners {
      set e4 [expr {[dict get $clock $corner] + [dict get $latency $corner]}]
      dict set offsets $tile $corner [list [expr {$e4 - [dict get $means [expr {$tile / 2}] $corner]}] \
        [expr {$e4 - [dict get $launch $corner] + [dict get $::tile_lead_op_bias $corner]}]]
    }
  }
  return $offsets
}

proc tile_lead_report {offsets label} {
  foreach tile [lsort -integer [dict keys $offsets]] {
    set words {}
    foreach corner $::tile_lead_corners {
      lassign [dict get $offsets $tile $corner] mean launch
      lappend words [format "%s %+.1f (mean) %+.1f (op_load)" $corner $mean $launch]
    }
    puts "eco: tile lead $label, tile $tile: [join $words {, }]"
  }
}

proc tile_lead_error {offsets tile steps count} {
  set worst 0.0
  foreach corner $::tile_lead_corners {
    foreach value [dict get $offsets $tile $corner] {
      set worst [expr {max($worst, abs($value + $count * [dict get $steps $corner]))}]
    }
  }
  return $worst
}

# the pads of a tile's lead chain, from its driver back: BUFx2 cells named clock_lead_* that drive
# nothing but the next cell of the chain
proc tile_lead_chain {tile} {
  set drive [[ord::get_db_block] findInst clock_tile_drive_$tile]
  if {$drive eq "NULL"} {
    error "eco: no clock_tile_drive_$tile"
  }
  set chain {}
  set input [$drive findITerm A]
  while {1} {
    set pad [tile_lead_driver [$input getNet]]
    if {$pad eq "" || ![string match clock_lead_* [$pad getName]]
        || [[$pad getMaster] getName] ne $::tile_lead_pad
        || [llength [[$input getNet] getITerms]] != 2} {
      break
    }
    lappend chain $pad
    set input [$pad findITerm A]
  }
  return $chain
}

# each pad's delay at each corner, read from the chains' inner pads (the first pad of a chain carries
# the wire from the pair's buffer)
set tile_lead_steps {}
set tile_lead_samples 0
foreach tile [dict keys $tile_lead_tiles] {
  set chain [tile_lead_chain $tile]
  for {set index 0} {$index < [llength $chain] - 1} {incr index} {
    set downstream [tile_lead_arrival [[lindex $chain $index] findITerm Y]]
    set upstream [tile_lead_arrival [[lindex $chain [expr {$index + 1}]] findITerm Y]]
    foreach corner $tile_lead_corners {
      set sum [expr {[dict exists $tile_lead_steps $corner] ? [dict get $tile_lead_steps $corner] : 0.0}]
      dict set tile_lead_steps $corner [expr {$sum + [dict get $downstream $corner] - [dict get $upstream $corner]}]
    }
    incr tile_lead_samples
  }
}
if {$tile_lead_samples < 4} {
  error "eco: only $tile_lead_samples inner pads in the tiles' lead chains to read a pad's delay from"
}
set tile_lead_steps [dict map {corner sum} $tile_lead_steps {expr {$sum / $tile_lead_samples}}]
puts [format "eco: tile lead, a pad gives %.1f ps at SS and %.1f ps at FF (%d pads read)" \
  [dict get $tile_lead_steps slow] [dict get $tile_lead_steps fast] $tile_lead_samples]

set tile_lead_before [tile_lead_offsets]
tile_lead_report $tile_lead_before before
set tile_lead_added {}
foreach tile [lsort -integer [dict keys $tile_lead_tiles]] {
  set chain [tile_lead_chain $tile]
  set now [tile_lead_error $tile_lead_before $tile $tile_lead_steps 0]
  if {[llength $chain] == 0} {
    error "eco: tile $tile has no pads in front of its driver"
  }
  # the count of least error, the smallest change among counts within 1 ps of it; a change must gain 3 ps
  set least $now
  for {set count [expr {-[llength $chain]}]} {$count <= 6} {incr count} {
    set least [expr {min($least, [tile_lead_error $tile_lead_before $tile $tile_lead_steps $count])}]
  }
  set best 0
  set best_error $now
  if {$least < $now - 3.0} {
    set best ""
    for {set count [expr {-[llength $chain]}]} {$count <= 6} {incr count} {
      set error [tile_lead_error $tile_lead_before $tile $tile_lead_steps $count]
      if {$error <= $least + 1.0 && ($best eq "" || abs($count) < abs($best))} {
        set best $count
        set best_error $error
      }
    }
  }
  if {$now <= $tile_lead_keep || $best == 0} {
    puts [format "eco: tile lead, tile %d keeps its %d pads, largest offset %.1f ps" $tile [llength $chain] $now]
    continue
  }
  set drive [$block findInst clock_tile_drive_$tile]
  set drive_input [$drive findITerm A]
  if {$best < 0} {
    # the pads next to the driver go; the driver takes the net in front of each
    for {set index 0} {$index < -$best} {incr index} {
      set pad [lindex $chain $index]
      set upstream [[$pad findITerm A] getNet]
      set old [$drive_input getNet]
      $drive_input disconnect
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $old
      $drive_input connect $upstream
      if {[$upstream getWire] ne "NULL"} {
        odb::dbWire_destroy [$upstream getWire]
      }
      dict set tile_lead_nets [$upstream getName] 1
    }
  } else {
    lassign [$drive getLocation] x y
    set location [list [expr {$x / double($dbu_per_um)}] [expr {$y / double($dbu_per_um)}]]
    for {set index 0} {$index < $best} {incr index} {
      set net [$drive_input getNet]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      dict set tile_lead_nets [$net getName] 1
      insert_buffer -buffer_cell $tile_lead_pad -net [$net getName] -load_pins [list clock_tile_drive_$tile/A] \
        -location $location -buffer_name clock_lead_eco_${tile}_$index -net_name clock_lead_eco_net_${tile}_$index
      [$drive_input getNet] setSigType CLOCK
      dict set tile_lead_nets [[$drive_input getNet] getName] 1
      dict lappend tile_lead_added $tile clock_lead_eco_${tile}_$index
    }
  }
  puts [format "eco: tile lead, tile %d: %+d pads (of %d), largest offset %.1f ps, %.1f ps foreseen" $tile $best \
    [llength $chain] $now $best_error]
}

# the added pads are legalized, every other cell held
if {[dict size $tile_lead_added]} {
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_lead_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}
puts "eco: tile lead, [dict size $tile_lead_nets] clock nets changed"
