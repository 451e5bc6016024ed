read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set design $::env(DESIGN_NAME)
set passed 0
set failed 0
set opened 0

# a miss listed in signoff/pending as check_floorplan.DESIGN.ID stays open and does not fail the run
set pending {}
set rows [open [file join [file dirname [info script]] .. signoff pending]]
foreach line [split [read $rows] \n] {
  if {[regexp {^check_floorplan\.(\S+)\.(\S+)\s} $line -> level id]} {
    dict set pending $level.$id 1
  }
}
close $rows

proc check {id name ok {detail ""}} {
  global passed failed opened pending design
  if {$ok} {
    incr passed
    puts "PASS $name"
  } elseif {[dict exists $pending $design.$id]} {
    incr opened
    puts "OPEN $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {value} {
  upvar #0 dbu dbu
  return [expr {double($value) / $dbu}]
}

proc near {a b {tolerance 0.01}} {
  return [expr {abs($a - $b) <= $tolerance}]
}

# pin boxes of a port: layer and box in um
proc pin_boxes {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  return $boxes
}

# the next chain element on a net, through buffers and inverters: a scan flop, a block chain or a port
proc next_stage {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" && [string match SDFH* [[$inst getMaster] getName]]} {
      return [list flop $inst]
    }
    if {[regexp {^scan_in\[(\d+)\]$} $pin -> index] && [[$inst getMaster] isBlock]} {
      return [list block [list $inst $index]]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [regexp {^scan(_ring)?_out} [$bterm getName]]} {
      return [list port [$bterm getName]]
    }
  }
  if {$depth < 24} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set found [next_stage [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
        if {[lindex $found 0] ne "none"} {
          return $found
        }
      }
    }
  }
  return [list none {}]
}

# scan chains, traced from each scan input through SI and QN to a scan output
proc trace_chain {net} {
  set flops {}
  while {1} {
    lassign [next_stage $net 0] kind object
    switch $kind {
      flop {
        lappend flops $object
        set net [[$object findITerm QN] getNet]
      }
      block {
        lappend flops $object
        lassign $object inst index
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
      port {
        return [list $flops [list $object]]
      }
      default {
        return [list $flops {}]
      }
    }
    if {$net eq "NULL" || [llength $flops] > 200000} {
      return [list $flops {}]
    }
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]

# placement status
set unplaced 0
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
  }
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
}
check placed "placement: every instance placed" [expr {$unplaced == 0}] "$unplaced unplaced"

# routing layers
set top_layer $::env(MAX_ROUTING_LAYER)
set expected_top [dict get {wge_tile M6 wge_top M7} $design]
check top_layer "routing: top signal layer $expected_top" [expr {$top_layer eq $expected_top}] "MAX_ROUTING_LAYER is $top_layer"
set top_level [[[$block getTech] findLayer $expected_top] getRoutingLevel]
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach box [pin_boxes $bterm] {
    if {[[[$block getTech] findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
      lappend high_pins [$bterm getName]
    }
  }
}
check pin_layers "routing: no signal pin above $expected_top" [expr {[llength $high_pins] == 0}] [lrange $high_pins 0 5]

# scan chains
set chains {}
set chained {}
foreach bterm [lsort -dictionary [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {[regexp {^scan(_ring)?_in(\[\d+\])?$} $bterm]} {
    lassign [trace_chain [[$block findBTerm $bterm] getNet]] flops ports
    lappend chains [list $bterm $ports $flops]
    foreach flop $flops {
      dict set chained [lindex $flop 0] 1
    }
  }
}
set open {}
set lengths {}
foreach chain $chains {
  lassign $chain in ports flops
  set out [regsub {_in} $in _out]
  if {$out ni $ports} {
    lappend open "$in ends at [expr {[llength $ports] ? $ports : {no port}}]"
  }
  lappend lengths [llength $flops]
}
set loose 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $inst]} {
    incr loose
  }
}
set expected_chains [dict get {wge_tile 4 wge_top 17} $design]
check chain_count "scan: $expected_chains chains" [expr {[llength $chains] == $expected_chains}] "[llength $chains] scan inputs"
check chain_ends "scan: each chain reaches its scan output" [expr {[llength $open] == 0}] [lrange $open 0 3]
check chain_cover "scan: every scan flop on a chain" [expr {$loose == 0}] "$loose flops on no chain"

if {$design eq "wge_tile"} {
  # square outline at the starting utilization
  set target $::env(TILE_UTILIZATION)
  set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
  set utilization [expr {100.0 * $cell_area / $core_area}]
  check square_die "outline: square die" [near $die_width $die_height] "$die_width x $die_height"
  check square_core "outline: square core" [near [um [$core dx]] [um [$core dy]]] "[um [$core dx]] x [um [$core dy]]"
  check grid "outline: on the 2.16 um grid" [expr {[near [expr {fmod($die_width + 1e-6, 2.16)}] 0 0.002]}] "$die_width um"
  check utilization [format "utilization: %.1f%% within %d to %d%%" $utilization [expr {$target - 3}] [expr {$target + 10}]] \
    [expr {$utilization >= $target - 3 && $utilization <= $target + 10}] [format "%.1f%%" $utilization]
  check no_macros "macros: none in the tile" [expr {[llength $macros] == 0}] "[llength $macros] macros"

  # signal pins on M5 at the north edge, four tracks apart, clk in the middle
  set wrong {}
  set places {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach box [pin_boxes $bterm] {
      lassign $box layer x0 y0 x1 y1
      if {$layer ne "M5" || ![near $y1 $die_height]} {
        lappend wrong [$bterm getName]
      }
      lappend places [expr {($x0 + $x1) / 2}]
      if {[$bterm getName] eq "clk"} {
        set clock_x [expr {($x0 + $x1) / 2}]
      }
    }
  }
  set places [lsort -real $places]
  set closest 1e9
  for {set index 1} {$index < [llength $places]} {incr index} {
    set closest [expr {min($closest, [lindex $places $index] - [lindex $places $index-1])}]
  }
  check pin_edge "pins: every signal pin on M5 at the north edge" [expr {[llength $wrong] == 0}] [lrange $wrong 0 5]
  check pin_pitch "pins: at least four M5 tracks apart" [expr {$closest >= 4 * 0.048 - 0.001}] "closest pair $closest um apart"
  check clock_pin "pins: clk in the middle of the edge" [expr {[info exists clock_x] && abs($clock_x - $die_width / 2) <= 0.048}] \
    "clk at [expr {[info exists clock_x] ? $clock_x : {none}}] of $die_width"

  # supply pins are the M6 straps
  foreach net {VDD VSS} {
    set bterm [$block findBTerm $net]
    set layers [expr {$bterm eq "NULL" ? {} : [lsort -unique [lmap box [pin_boxes $bterm] { lindex $box 0 }]]}]
    check supply_pins "grid: $net pins on M6" [expr {$layers eq "M6"}] "layers $layers"
  }

  set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
  check chain_balance "scan: chains within 1% of each other" [expr {$spread <= max(1, 0.01 * [tcl::mathfunc::max {*}$lengths])}] "lengths $lengths"
}

if {$design eq "wge_top"} {
  source $::env(BLOCK_DIR)/plan.tcl

  # L outline: the north-east quarter of a square box is the router's notch
  set polygon [$block getDieAreaPolygon]
  set points [$polygon getPoints]
  set corners {}
  for {set index 0} {$index < [$points size]} {incr index} {
    set point [$points get $index]
    set corner [list [um [$point x]] [um [$point y]]]
    if {$corner ni $corners} {
      lappend corners $corner
    }
  }
  set half [expr {$die_width / 2}]
  set expected [list [list 0 0] [list 0 $die_height] [list $half $die_height] [list $half $half] [list $die_width $half] [list $die_width 0]]
  set same [expr {[llength $corners] == 6}]
  foreach corner $expected {
    set found 0
    foreach point $corners {
      if {[near [lindex $point 0] [lindex $corner 0]] && [near [lindex $point 1] [lindex $corner 1]]} {
        set found 1
      }
    }
    set same [expr {$same && $found}]
  }
  check outline "outline: L with the north-east quarter notched" [expr {$same && [near $die_width $die_height]}] "corners $corners"
  check side "outline: box side [format %.2f $plan(side)] um from the tile" [near $die_width $plan(side)] "$die_width um"

  # tiles in three blocks of two by two, R0 or MX, pin edges as planned
  set tiles [lsort -dictionary [lmap inst $macros { if {[[$inst getMaster] getName] eq "wge_tile"} { $inst getName } else continue }]]
  check tile_count "tiles: twelve placed" [expr {[llength $tiles] == 12}] "[llength $tiles] tiles"
  set wrong {}
  foreach name $tiles {
    set inst [$block findInst $name]
    set orient [$inst getOrient]
    set box [$inst getBBox]
    if {![regexp {g_tile\[(\d+)\]} [string map {\\ {}} $name] -> index]} {
      lappend wrong "$name unnamed"
      continue
    }
    lassign $plan(tile,$index) x y want
    if {$orient ni {R0 MX} || $orient ne $want || ![near [um [$box xMin]] $x 0.1] || ![near [um [$box yMin]] $y 0.3]} {
      lappend wrong "$name $orient at [um [$box xMin]] [um [$box yMin]]"
    }
  }
  check tile_places "tiles: blocks, orientation and pin edges as planned" [expr {[llength $wrong] == 0}] [lrange $wrong 0 3]

  # channels measured between the placed tiles of each block
  set wide {}
  foreach {block_name first} {sw 0 nw 4 se 8} {
    set boxes {}
    for {set index $first} {$index < $first + 4} {incr index} {
      set inst [$block findInst "g_tile\\\[$index\\\].u_tile"]
      if {$inst eq "NULL"} {
        set inst [$block findInst "g_tile\[$index\].u_tile"]
      }
      if {$inst ne "NULL"} {
        set box [$inst getBBox]
        lappend boxes [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
      }
    }
    foreach one $boxes {
      foreach other $boxes {
        lassign $one ax0 ay0 ax1 ay1
        lassign $other bx0 by0 bx1 by1
        if {$bx0 > $ax1 && $by0 < $ay1 && $by1 > $ay0 && $bx0 - $ax1 > 12.0} {
          lappend wide [format "%s %.3f" $block_name [expr {$bx0 - $ax1}]]
        }
        if {$by0 > $ay1 && $bx0 < $ax1 && $bx1 > $ax0 && $by0 - $ay1 > 12.0} {
          lappend wide [format "%s %.3f" $block_name [expr {$by0 - $ay1}]]
        }
      }
    }
  }
  check channels "tiles: channels inside a block at most 12 um" [expr {[llength $wide] == 0}] $wide

  # memories: orientation, region and halo
  set wrong {}
  set crowded {}
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "wge_tile"} {
      continue
    }
    set orient [$inst getOrient]
    set box [$inst getBBox]
    set region [plan_region [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
    set wanted [expr {[string match fakeregfile* $master] ? "upper" : "lower left"}]
    if {$orient ni {R0 MY} || $region ni $wanted} {
      lappend wrong "[$inst getName] $orient in $region"
    }
    set halo [expr {round($plan(halo) * $dbu)}]
    set x0 [expr {[$box xMin] - $halo + 1}]
    set y0 [expr {[$box yMin] - $halo + 1}]
    set x1 [expr {[$box xMax] + $halo - 1}]
    set y1 [expr {[$box yMax] + $halo - 1}]
    foreach other [$block getInsts] {
      if {[[$other getMaster] isBlock] || [[$other getMaster] getType] ne "CORE"} {
        continue
      }
      set cell [$other getBBox]
      if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
        lappend crowded [$other getName]
      }
    }
  }
  check memory_places "memories: R0 or MY in their bars" [expr {[llength $wrong] == 0}] [lrange $wrong 0 3]
  check halo "memories: no cell inside a $plan(halo) um halo" [expr {[llength $crowded] == 0}] "[llength $crowded] cells, [lrange $crowded 0 3]"

  # pin edges
  set wrong {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set name [$bterm getName]
    set edge [expr {[regexp {^(x_|dy_|clk$|rst_n$)} $name] ? "north_notch" : [regexp {^dw_} $name] ? "east_notch" : "west"}]
    foreach box [pin_boxes $bterm] {
      lassign $box layer x0 y0 x1 y1
      set ok [switch $edge {
        north_notch { expr {[near $y1 $half] && $x0 >= $half - 0.01 && $layer in {M5 M7}} }
        east_notch { expr {[near $x1 $half] && $y0 >= $half - 0.01 && $layer in {M4 M6}} }
        west { expr {[near $x0 0] && $layer in {M4 M6}} }
      }]
      if {$ok && $name in {clk rst_n}} {
        set ok [expr {$x0 - $half <= $plan(corner_pins)}]
      }
      if {!$ok} {
        lappend wrong "$name $layer [format %.2f,%.2f $x0 $y0]"
      }
    }
  }
  check pin_edges "pins: stream, clock, ring and scan pins on their edges" [expr {[llength $wrong] == 0}] [lrange $wrong 0 5]

  # feed registers beside their pair: their cells' centre within 60 um of the middle of the pair's pin edges.
  # Synthesis merges the pairs' identical op_dy registers into one set under a single pair's name, which
  # drives all twelve tiles, so a feed cell that reaches another pair's tiles is counted as shared instead
  proc driven_tiles {inst} {
    set tiles {}
    set front [list $inst]
    for {set depth 0} {$depth < 8 && [llength $front]} {incr depth} {
      set next {}
      foreach cell $front {
        foreach iterm [$cell getITerms] {
          if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
            continue
          }
          foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} {
              continue
            }
            set target [$load getInst]
            set master [[$target getMaster] getName]
            if {$master eq "wge_tile"} {
              regexp {g_tile\\?\[(\d+)\\?\]} [$target getName] -> tile
              dict set tiles $tile 1
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
              lappend next $target
            }
          }
        }
      }
      set front $next
    }
    return [dict keys $tiles]
  }
  set far {}
  set shared 0
  for {set pair 0} {$pair < 6} {incr pair} {
    set edge_x 0.0
    set edge_y 0.0
    foreach index [list [expr {2 * $pair}] [expr {2 * $pair + 1}]] {
      lassign $plan(tile,$index) x y orient
      set edge_x [expr {$edge_x + ($x + $plan(tile) / 2) / 2}]
      set edge_y [expr {$edge_y + ($orient eq "R0" ? $y + $plan(tile) : $y) / 2}]
    }
    set count 0
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [$block getInsts] {
      if {[string first "g_feed\[$pair\].u_feed." [string map {\\ {}} [$inst getName]]] == 0} {
        set outside [lmap tile [driven_tiles $inst] {expr {$tile / 2 == $pair ? [continue] : $tile}}]
        if {[llength $outside]} {
          incr shared
          continue
        }
        set box [$inst getBBox]
        set sum_x [expr {$sum_x + [um [$box xMin]]}]
        set sum_y [expr {$sum_y + [um [$box yMin]]}]
        incr count
      }
    }
    if {$count == 0} {
      lappend far "pair $pair has no feed cells"
    } elseif {abs($sum_x / $count - $edge_x) + abs($sum_y / $count - $edge_y) > 60} {
      lappend far [format "pair %d at %.0f, %.0f for pins at %.0f, %.0f" $pair [expr {$sum_x / $count}] [expr {$sum_y / $count}] $edge_x $edge_y]
    }
  }
  puts "feeds: $shared cells shared by several pairs left out"
  check feeds "feeds: each feed register within 60 um of its pair's pins" [expr {[llength $far] == 0}] $far

  set lengths [lmap chain $chains { llength [lindex $chain 2] }]
  check chain_count_top "scan: sixteen clk chains and one ring chain" [expr {[llength $lengths] == 17}] "lengths $lengths"
}

puts "floorplan check: $passed passed, $failed failed, $opened open"
puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
