# make tile-eco or top-eco; ECO_SPEF_SLOW and ECO_SPEF_FAST name sign-off's files

set eco_dir [file dirname [file normalize [info script]]]
if {![file exists $eco_dir/spef_drop_nets.py]} {
  error "eco: no spef_drop_nets.py beside the script ($eco_dir)"
}
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

# the flow's cell list: the repair must not pick the weak cells that the flow bars (a first ECO without
# this line buffered long memory read nets with HB1xp67, 526 ps of slew at sign-off; runs/top_rebuild.rst)
set_dont_use $::env(DONT_USE_CELLS)
set ::clock_tree_built 1
read_sdc $::env(WGE_SDC)
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
report_worst_slack -max
report_worst_slack -min

set block [ord::get_db_block]
set dbu_per_um [$block getDbUnitsPerMicron]
set before {}
foreach inst [$block getInsts] {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend nets [[$iterm getNet] getName]
    }
  }
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $nets]
}

set nets_before {}
foreach net [$block getNets] {
  dict set nets_before [$net getName] 1
}

# each signal net's pins, so that nets whose pins change can be told from the rest later
proc eco_net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [eco_net_pins $block]

# ECO_MOVES = vt: threshold-voltage swaps alone. The flavours of a cell share its layout, so no wire
# changes and the routed database needs only a new GDS; a change of anything else stops the stage.
# ECO_MOVES = all: every move of the repair, with legalisation and the reroute of the touched nets.
set moves [expr {[info exists ::env(ECO_MOVES)] ? $::env(ECO_MOVES) : "all"}]
# setup alone: sign-off's hold slack is positive, and a hold margin above it only adds buffers
# whose nets must all be routed again (runs/tile_eco.rst); ECO_SETUP_MARGIN is in ps
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 10}]
# ECO_VT_MARGIN (ps) for the threshold-voltage swaps made before any cell moves; by default the setup margin.
# A swap keeps every wire, so a wider margin there costs leakage only: the feed path into tile 6 read
# -1.7 ps at sign-off and -33.0 ps in flat timing through the tile's own netlist (runs/top_rebuild.rst)
set vt_margin [expr {[info exists ::env(ECO_VT_MARGIN)] ? $::env(ECO_VT_MARGIN) : $setup_margin}]
# ECO_REROUTE = touched: only the nets that the ECO touches lose their wires. The global router starts from
# the guides that the database keeps and routes again only the nets that change from here on (incremental);
# the changed nets are judged on their global routes and every other net on sign-off's parasitics. The stage
# ends at the global route with 6_1_eco_grt.odb, which flow/eco_route.tcl routes in detail
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : ""}]

# the cell's name without its flavour suffix (_ASAP7_75t_L, _SL or _R)
proc footprint {master} {
  regsub {_ASAP7_75t_[A-Z]+$} $master {} base
  return $base
}

if {$moves eq "vt"} {
  # the router only tracks the swapped cells' nets here (the swap calls back into it); no net is routed
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  set swapped 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
      error "eco: the repair added $name"
    }
    lassign [dict get $before $name] master location
    set now [[$inst getMaster] getName]
    if {[$inst getLocation] ne $location || [footprint $now] ne [footprint $master]} {
      error "eco: $name changed from $master at $location to $now at [$inst getLocation]"
    }
    if {$now ne $master} {
      puts "eco: $name $master -> $now"
      incr swapped
    }
  }
  if {[dict size $before] != [llength [$block getInsts]]} {
    error "eco: the repair removed cells"
  }
  report_worst_slack -max
  report_worst_slack -min
  puts "eco: $swapped cells swapped to another flavour, no net to route again"
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
  exit
}

# ECO_VT_FIRST = 1: before any cell moves, setup is repaired by threshold-voltage swaps alone, judged on
# sign-off's parasitics of the unchanged wires. The second round's repair, whose changed nets were
# judged on the placement estimate, read +11.1 ps where sign-off read -34.8 ps on the same u_drain paths
# (runs/top_rebuild.rst)
if {[info exists ::env(ECO_VT_FIRST)] && $::env(ECO_VT_FIRST)} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $vt_margin -sequence vt_swap -skip_pin_swap -skip_gate_cloning \
    -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  global_route -end_incremental
  set swapped 0
  foreach inst [$block getInsts] {
    lassign [dict get $before [$inst getName]] master location
    if {[[$inst getMaster] getName] ne $master} {
      incr swapped
    }
  }
  puts "eco: $swapped cells swapped to another flavour before the repair"
  report_worst_slack -max
  report_worst_slack -min
}

remove_fillers

proc eco_global_route_setup {} {
  if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
    source $::env(FASTROUTE_TCL)
  } else {
    set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
    set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  }
}
# nets without guides before any edit (the database's nets that the router leaves alone); after the
# incremental route, any other net without a guide stops the stage
proc eco_unguided {block} {
  set names {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getGuides]] == 0} {
      lappend names [$net getName]
    }
  }
  return $names
}
# the estimate of each named net alone, from its global route, after a SPEF file has been read
proc eco_estimate_global {} {
  estimate_parasitics -global_routing
}
proc eco_estimate_nets {names {source global_routing}} {
  est::set_parasitics_src $source
  set count 0
  foreach name $names {
    set net [get_nets -quiet $name]
    if {$net eq ""} {
      # a net that the repair removed again
      continue
    }
    est::estimate_parasitic_net $net
    incr count
  }
  puts "eco: $count nets estimated again ($source)"
}
if {$reroute eq "touched"} {
  eco_global_route_setup
  set unguided_before [eco_unguided $block]
  # the router's routes are read from the database's guides (no net is routed here); the estimate from
  # them is replaced by sign-off's parasitics below
  # the estimate names each net whose guides miss one of its pins (EST-0026): the third round's layout
  # had 122, named only once the incremental router had run, and repair_design stopped on one of them
  # (RSZ-0074). The global router passes over a net that has wires (a full global route of that layout
  # routed 0 nets), so each such net loses its wires and is taken off a pin and put back while the
  # incremental route runs, and the router routes it again; a net still named after that stops the stage
  estimate_parasitics -global_routing
  set partial {}
  for {set pass 1} {1} {incr pass} {
    global_route -start_incremental
    foreach name [dict keys $partial] {
      set net [$block findNet $name]
      if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
        error "eco: no net $name to route again, named by the estimate"
      }
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set iterm [lindex [$net getITerms] 0]
      $iterm disconnect
      $iterm connect $net
    }
    global_route -end_incremental
    set capture $::env(REPORTS_DIR)/eco_guides_$pass.log
    tee -file $capture -quiet eco_estimate_global
    set file [open $capture]
    set text [read $file]
    close $file
    set named {}
    foreach {whole name} [regexp -all -inline {Missing route to pin \S+ in net (\S+)\.} $text] {
      dict set named $name 1
    }
    puts "eco: pass $pass, [dict size $named] nets with guides that miss a pin"
    if {![dict size $named]} {
      break
    }
    if {$pass >= 2} {
      # the fourth round's 122 nets stayed named after their wires went and they were routed again;
      # with ECO_PARTIAL_GUIDES_OK = 1 the stage goes on, and ECO_SKIP_REPAIR_DESIGN keeps
      # repair_design, which stopped on one of them, out
      if {![info exists ::env(ECO_PARTIAL_GUIDES_OK)] || !$::env(ECO_PARTIAL_GUIDES_OK)} {
        error "eco: [dict size $named] nets keep guides that miss a pin, such as [lrange [dict keys $named] 0 4]"
      }
      puts "eco: [dict size $named] nets keep guides that miss a pin (estimated so), such as [lrange [dict keys $named] 0 4]"
      break
    }
    set partial $named
  }
  global_route -start_incremental
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
  puts "eco: incremental global route started from the database's guides, [llength $unguided_before] nets without guides, [dict size $partial] routed again for guides that missed a pin"
}

# ECO_RECLOCK_PS: registers on port paths named by ECO_RECLOCK_PATTERN, on an ungated branch of clk, whose clock arrives at
# the slow corner more than this many ps after the mean over all registers move to a nearby ungated leaf net
# whose loads arrive nearer that mean. Sign-off holds registers on port paths within 5% of the period of the
# mean (44.45 ps), and the feed registers of two pairs read up to 65 ps late (runs/top_grid.rst)
set reclocked_nets {}
if {[info exists ::env(ECO_RECLOCK_PS)]} {
  source /opt/signoff/sdc.tcl
  set pattern [expr {[info exists ::env(ECO_RECLOCK_PATTERN)] ? $::env(ECO_RECLOCK_PATTERN) : "*"}]
  set reach [expr {40 * $dbu_per_um}]
  proc eco_ungated_root {net} {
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
  set arrival {}
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk] {
    set time [expr {[dict exists $corners slow] ? [dict get $corners slow] : [lindex $corners 1]}]
    set iterm [sta::sta_to_db_pin $pin]
    dict set arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [expr {1e12 * $time}]
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrival]] / [dict size $arrival]}]
  # ungated leaf nets of clk: a buffer drives them and registers load them
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set source ""
    set times {}
    foreach iterm [$net getITerms] {
      set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set source [$iterm getInst]
      } elseif {[dict exists $arrival $name]} {
        lappend times [dict get $arrival $name]
      }
    }
    if {$source ne "" && [llength $times] && [eco_ungated_root $net] eq "clk"} {
      lassign [[$source findITerm Y] getAvgXY] found x y
      dict set leaves [$net getName] [list $x $y [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [llength $times]]
    }
  }
  # registers on port paths: reached from an input port through logic at their D pin, or reaching an output
  # port through logic from their output; scan_en, which feeds every SE pin, is left out
  set on_port_paths {}
  set queue {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL" && [$bterm getName] ne "scan_en" && [$bterm getNet] ne "NULL"} {
      lappend queue [list [$bterm getNet] [$bterm getIoType] 0]
    }
  }
  set visited {}
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction depth
    if {[dict exists $visited [$net getName],$direction] || $depth > 24 || [$net getSigType] ne "SIGNAL"} continue
    dict set visited [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock]} continue
      set sequential [string match SDFH* [$master getName]]
      if {$direction eq "INPUT" && [$iterm isInputSignal]} {
        if {$sequential} {
          if {[[$iterm getMTerm] getName] eq "D"} {
            dict set on_port_paths "[$inst getName]/CLK" 1
          }
        } else {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend queue [list [$out getNet] INPUT [expr {$depth + 1}]]
            }
          }
        }
      } elseif {$direction eq "OUTPUT" && [$iterm isOutputSignal]} {
        if {$sequential} {
          dict set on_port_paths "[$inst getName]/CLK" 1
        } else {
          foreach in [$inst getITerms] {
            if {[$in isInputSignal] && [$in getNet] ne "NULL"} {
              lappend queue [list [$in getNet] OUTPUT [expr {$depth + 1}]]
            }
          }
        }
      }
    }
  }
  puts "eco: [dict size $on_port_paths] registers on port paths"
  set moved 0
  dict for {name time} $arrival {
    if {$time - $mean <= $::env(ECO_RECLOCK_PS) || ![string match $pattern $name]
        || ![dict exists $on_port_paths $name]} continue
    set inst [$block findInst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: no cell for $name"
    }
    set clock_pin [$inst findITerm CLK]
    set old [$clock_pin getNet]
    if {![dict exists $leaves [$old getName]]} continue
    lassign [$clock_pin getAvgXY] found px py
    set best ""
    set best_time $time
    dict for {leaf record} $leaves {
      lassign $record x y leaf_time loads
      if {abs($x - $px) + abs($y - $py) > $reach || $loads >= 40} continue
      if {abs($leaf_time - $mean) < abs($best_time - $mean) - 10} {
        set best $leaf
        set best_time $leaf_time
      }
    }
    if {$best eq ""} continue
    $clock_pin disconnect
    $clock_pin connect [$block findNet $best]
    foreach changed [list $old [$block findNet $best]] {
      if {[$changed getWire] ne "NULL"} {
        odb::dbWire_destroy [$changed getWire]
      }
    }
    dict set leaves $best [lreplace [dict get $leaves $best] 3 3 [expr {[lindex [dict get $leaves $best] 3] + 1}]]
    dict set reclocked_nets [$old getName] 1
    dict set reclocked_nets $best 1
    puts [format "eco: %s moved from %s (%.1f ps) to %s (loads at %.1f ps), mean %.1f ps" $name [$old getName] $time $best $best_time $mean]
    incr moved
  }
  puts "eco: $moved registers moved to an earlier leaf"
}

# ECO_LEAD: useful skew, as a list of PATTERN:PS. Each cell whose name matches PATTERN is clocked PS
# earlier at the slow corner: a register's clock pin, or the input of the buffer that alone drives a
# block's clock pin (a memory's or a tile's), moves to the ungated net of the clk tree nearest to it whose
# driver's output arrives within 15 ps of the earlier time. At the top, the memories and the lane select
# registers sit on the register tree, 100 to 150 ps after the gated leaves of u_shuffle that capture their
# paths, and three tiles' operands reach E4 over 40 ps after E3 in flat timing (runs/top_rebuild.rst)
set leads {}
if {[info exists ::env(ECO_LEAD)]} {
  proc eco_lead_root {net} {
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
  proc eco_pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  # candidate nets: driven by a buffer, on a clock tree with no gate between it and the clk port
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [eco_lead_root $net] ne "clk"} continue
    set driver ""
    set points {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y]
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [get_property [get_pins [eco_pin_name $driver]] arrival_max_rise]
    lappend candidates [list $net $arrival $points]
  }
  puts "eco: [llength $candidates] ungated clock nets of clk to choose from"
  foreach spec $::env(ECO_LEAD) {
    lassign [split $spec :] pattern lead
    set matched 0
    foreach inst [$block getInsts] {
      if {![string match $pattern [$inst getName]]} continue
      set master [$inst getMaster]
      set pins {}
      if {[$master isBlock]} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" && [$iterm isInputSignal]
              && [eco_lead_root [$iterm getNet]] eq "clk"} {
            set driver ""
            foreach other [[$iterm getNet] getITerms] {
              if {[$other isOutputSignal]} {
                set driver [$other getInst]
              }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
              error "eco: the clock pin [eco_pin_name $iterm] has no buffer of its own"
            }
            lappend pins [$driver findITerm A]
          }
        }
      } elseif {[string match SDFH* [$master getName]] && [eco_lead_root [[$inst findITerm CLK] getNet]] eq "clk"} {
        lappend pins [$inst findITerm CLK]
      } else {
        continue
      }
      foreach pin [lsort -unique $pins] {
        set now [get_property [get_pins [eco_pin_name $pin]] arrival_max_rise]
        set target [expr {$now - $lead}]
        lassign [$pin getAvgXY] found px py
        set best ""
        set best_distance 1e18
        foreach candidate $candidates {
          lassign $candidate net arrival points
          if {abs($arrival - $target) > 15 || $net eq [$pin getNet]} continue
          foreach point $points {
            lassign $point x y
            set distance [expr {abs($x - $px) + abs($y - $py)}]
            if {$distance < $best_distance} {
              set best $candidate
              set best_distance $distance
            }
          }
        }
        if {$best eq ""} {
          error "eco: no clock net arrives near [format %.1f $target] ps for [eco_pin_name $pin]"
        }
        lassign $best net arrival
        set old [$pin getNet]
        set old_name [$old getName]
        $pin disconnect
        $pin connect $net
        dict set leads [$old getName] 1
        dict set leads [$net getName] 1
        # the old wires no longer reach the pins; the incremental router stopped on them (GRT-0703)
        foreach changed [list $old $net] {
          if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
          }
        }
        # a buffer left driving nothing goes, or the detailed router stops on its output pin (DRT-0222):
        # the lead buffer in front of tile 10 was the only load of the buffer before it
        if {[llength [$old getITerms]] == 1 && [llength [$old getBTerms]] == 0} {
          set orphan [[lindex [$old getITerms] 0] getInst]
          if {![string match BUF* [[$orphan getMaster] getName]]} {
            error "eco: [$orphan getName] is left driving nothing"
          }
          set upstream [[$orphan findITerm A] getNet]
          dict set leads [$upstream getName] 1
          if {[$upstream getWire] ne "NULL"} {
            odb::dbWire_destroy [$upstream getWire]
          }
          puts "eco: [$orphan getName] removed, it drove nothing else"
          odb::dbInst_destroy $orphan
          odb::dbNet_destroy $old
        }
        puts [format "eco: %s, %s from %s (%.1f ps) to %s (%.1f ps), %.1f um away" [$inst getName] [eco_pin_name $pin] \
          $old_name $now [$net getName] $arrival [expr {$best_distance / double($dbu_per_um)}]]
        incr matched
      }
    }
    if {$matched == 0} {
      error "eco: no clock pin matches $pattern"
    }
  }
  report_worst_slack -max
  report_worst_slack -min
  report_checks -path_delay min -group_path_count 8 -format end
  report_checks -path_delay max -group_path_count 8 -format end
}

# ECO_LEAF_BALANCE = 1: the register tree's leaves balanced again on the routed parasitics
# (flow/eco_leaf_balance.tcl, planned here and made after the tile lead has read the parasitics);
# ECO_TILE_LEAD = 1: each tile's clock lead set again on them (flow/eco_tile_lead.tcl)
set leaf_balance_nets {}
set tile_lead_nets {}
set leaf_balance [expr {[info exists ::env(ECO_LEAF_BALANCE)] && $::env(ECO_LEAF_BALANCE)}]
if {$leaf_balance} {
  source $eco_dir/eco_leaf_balance.tcl
}
if {[info exists ::env(ECO_TILE_LEAD)] && $::env(ECO_TILE_LEAD)} {
  source $eco_dir/eco_tile_lead.tcl
}
if {$leaf_balance} {
  leaf_balance_apply
}

# ECO_CLOCK_PAD: pad buffers put in front of a clock gate's CLK pin, as GATE:COUNT. The port registers
# behind the X and dY beat gates read 48 and 42 ps before the mean of all registers at SS in the run of
# b9fc8db, where sign-off allows 44.45 ps (runs/top_closure_eco.rst)
set padded_nets {}
if {[info exists ::env(ECO_CLOCK_PAD)]} {
  set pad_cell BUFx2_ASAP7_75t_L
  set padded 0
  foreach spec $::env(ECO_CLOCK_PAD) {
    lassign [split $spec :] name count
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL"} {
      error "eco: no clock gate $name to pad"
    }
    set iterm [$inst findITerm CLK]
    set before_pad [get_property [get_pins $name/CLK] arrival_max_rise]
    set box [$inst getBBox]
    set location [list [expr {[$box xMin] / double($dbu_per_um)}] [expr {[$box yMin] / double($dbu_per_um)}]]
    for {set index 0} {$index < $count} {incr index} {
      set net [$iterm getNet]
      dict set padded_nets [$net getName] 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      insert_buffer -buffer_cell $pad_cell -net [$net getName] -load_pins [list $name/CLK] -location $location \
        -buffer_name clock_pad_eco_$padded -net_name clock_pad_eco_net_$padded
      [$iterm getNet] setSigType CLOCK
      dict set padded_nets [[$iterm getNet] getName] 1
      incr padded
    }
    puts [format "eco: %s/CLK behind %d more pad buffers, at %.1f ps before them" $name $count $before_pad]
  }

  # the pads are legalized before their nets are estimated, every other cell held
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match clock_pad_eco_* [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# ECO_SPLIT_DRIVERS: instances whose output net is split into four quadrant groups of loads, each behind a
# buffer at its group's centre; ECO_SPLIT_FANOUT adds every buffer with more loads than that. The repair's
# own moves cannot see such a net's wire delay: a net whose pins change is estimated again from placement,
# which showed +10 ps where the routed net read -37.6 ps (runs/tile_eco.rst)
set split_drivers [expr {[info exists ::env(ECO_SPLIT_DRIVERS)] ? $::env(ECO_SPLIT_DRIVERS) : {}}]
if {[info exists ::env(ECO_SPLIT_FANOUT)]} {
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] - 1 > $::env(ECO_SPLIT_FANOUT)} {
      lappend split_drivers [$inst getName]
    }
  }
}
# ECO_CLOCK_SLEW_PS: leaf nets of a clock tree whose slowest register clock pin reads more slew than this at
# the slow corner are split the same way, behind tree buffers. Sign-off read up to 119 ps at TT (limit 60)
# on a few gated leaves of up to ten registers spread over tens of microns (runs/top_rebuild.rst)
# ECO_SHIFT: cells moved by hand, each as NAME:DX:DY in um, before the repair. The memory clock buffers
# stand at their memory's clock pins, at the end of a row beside the macro's halo, where the rails reach
# the straps poorly: sign-off read the worst drop of the top at one of them (runs/top_rebuild.rst)
if {[info exists ::env(ECO_SHIFT)]} {
  foreach spec $::env(ECO_SHIFT) {
    lassign [split $spec :] name dx dy
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no cell $name to move"
    }
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + round($dx * $dbu_per_um)}] [expr {$y + round($dy * $dbu_per_um)}]
    puts "eco: $name moved by $dx, $dy um"
  }
}
# nets that the repair changes lose sign-off's parasitics and are estimated again; with no estimate made
# they fell back to wire-load models with no wire (EST-0027), and a repair judged so read +10 ps where
# sign-off read -201 ps. So the placement estimate is made for every net, once the clock edits above are
# done (the estimator refuses edits made behind its back, EST-0104), and sign-off's parasitics replace it
# on every net whose pins stayed as they were
set edited [concat [dict keys $reclocked_nets] [dict keys $leads] [dict keys $padded_nets] [dict keys $tile_lead_nets] \
  [dict keys $leaf_balance_nets]]
if {[info exists ::env(ECO_SHIFT)]} {
  foreach spec $::env(ECO_SHIFT) {
    foreach iterm [[$block findInst [lindex [split $spec :] 0]] getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        lappend edited [[$iterm getNet] getName]
      }
    }
  }
}
if {$reroute eq "touched"} {
  # the edited nets are routed again globally and estimated from their routes
  global_route -end_incremental
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
if {[llength $edited]} {
  set listing $::env(RESULTS_DIR)/eco_edited_nets.txt
  set file [open $listing w]
  foreach name [lsort -unique $edited] {
    if {[dict exists $nets_before $name]} {
      puts $file $name
    }
  }
  close $file
  foreach corner {slow fast} variable {ECO_SPEF_SLOW ECO_SPEF_FAST} {
    set kept $::env(RESULTS_DIR)/eco_kept_$corner.spef
    exec python3 $eco_dir/spef_drop_nets.py $::env($variable) $kept $listing >@ stdout
    read_spef -corner $corner $kept
    file delete $kept
  }
  # reading a SPEF file leaves every net that it lacks without parasitics, the estimate made above too
  # (seen in the third round: the edited clock nets read 0 fF of wire after it, where their global
  # routes give 28 fF), so each edited net is estimated again on its own. The first two rounds ran without
  # this line, and their edited clock nets were judged without wire (runs/top_rebuild.rst)
  if {$reroute eq "touched"} {
    eco_estimate_nets [lsort -unique $edited]
  } else {
    eco_estimate_nets [lsort -unique $edited] placement
  }
  foreach spec [expr {[info exists ::env(ECO_CLOCK_PAD)] ? $::env(ECO_CLOCK_PAD) : {}}] {
    set name [lindex [split $spec :] 0]
    puts [format "eco: %s/CLK at %.1f ps" $name [get_property [get_pins $name/CLK] arrival_max_rise]]
  }
} else {
  read_spef -corner slow $::env(ECO_SPEF_SLOW)
  read_spef -corner fast $::env(ECO_SPEF_FAST)
}
# the port budgets' reference register sits at the mean clock arrival found when the constraints are read,
# at the top of this script before any wire. The repair of trial 1 judged the dY port's hold paths from
# u_drain.stage_valid[5] so, 16 ps later at FF than the reference of the routed result (runs/top_closure_eco.rst)
read_sdc $::env(WGE_SDC)
unset_case_analysis [get_ports scan_en]
report_worst_slack -max
report_worst_slack -min
if {$leaf_balance} {
  leaf_balance_spread "after the edits"
}
if {[info exists tile_lead_before]} {
  # the arrivals are now read on the edited tree, so the leaf balance's expected shifts are no longer added
  set leaf_balance_shift {}
  tile_lead_report [tile_lead_offsets] "after the edits"
}
if {$reroute eq "touched"} {
  global_route -start_incremental
}

set split_nets {}
foreach driver $split_drivers {
  lappend split_nets [list $driver [get_nets -of_objects [get_pins $driver/Y]] BUFx6f_ASAP7_75t_SL 0]
}
if {[info exists ::env(ECO_CLOCK_SLEW_PS)]} {
  set clock_buffer [lindex $::env(CTS_BUF_LIST) 0]
  set seen {}
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew <= $::env(ECO_CLOCK_SLEW_PS)} continue
    set net [get_nets -of_objects $pin]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} continue
    dict set seen $name 1
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set loads [get_pins -of_objects $net -filter "direction == input"]
    if {[llength $drivers] != 1 || [llength $loads] < 4} continue
    set driver [sta::sta_to_db_inst [get_cells -of_objects $drivers]]
    if {![string match BUF* [[$driver getMaster] getName]]} continue
    lappend split_nets [list eco_clock[dict size $seen] $net $clock_buffer 1]
    puts [format "eco: clock net %s, %d loads, %.1f ps of slew" $name [llength $loads] $slew]
  }
}
foreach entry $split_nets {
  lassign $entry driver net cell clock
  set loads {}
  foreach pin [get_pins -of_objects $net -filter "direction == input"] {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    lappend loads [list $pin $x $y]
  }
  set count [llength $loads]
  set halves {}
  set by_x [lsort -integer -index 1 $loads]
  set half [expr {$count / 2}]
  foreach side [list [lrange $by_x 0 [expr {$half - 1}]] [lrange $by_x $half end]] {
    set by_y [lsort -integer -index 2 $side]
    set quarter [expr {[llength $by_y] / 2}]
    lappend halves [lrange $by_y 0 [expr {$quarter - 1}]] [lrange $by_y $quarter end]
  }
  set index 0
  foreach group $halves {
    if {![llength $group]} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load pin x y
      lappend pins $pin
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / double([llength $group]) / $dbu_per_um}]
    set y [expr {$sum_y / double([llength $group]) / $dbu_per_um}]
    insert_buffer -buffer_cell $cell -net $net -load_pins $pins -location [list $x $y] \
      -buffer_name eco_split_${driver}_$index -net_name eco_split_${driver}_net_$index
    if {$clock} {
      [[sta::sta_to_db_pin [lindex $pins 0]] getNet] setSigType CLOCK
    }
    puts [format "eco: %s split, %d of %d loads behind a buffer at %.2f %.2f um" $driver [llength $group] $count $x $y]
    incr index
  }
}
if {[llength $split_nets]} {
  report_worst_slack -max
  report_worst_slack -min
}

# slew and capacitance first, since sign-off's limits are the Liberty ones; ECO_SKIP_REPAIR_DESIGN = 1
# leaves it out for a layout whose sign-off passes both (the fourth round: slew 311.4 ps at most)
# ECO_SLEW_LIMIT_PS: every net with a pin over this slew at SS on its routed wires gets a strong buffer
# for its loads more than 10 um from its driver. repair_design judges a net on its placement
# estimate, and left net9155 (38 fF routed, 14 fF estimated) at 402 ps, which sign-off read as 380 ps
# after the ECO's route (runs/top_closure_eco.rst)
if {[info exists ::env(ECO_SLEW_LIMIT_PS)]} {
  set file [open $::env(WGE_SDC)]
  set constraint [read $file]
  close $file
  if {![regexp {set_max_transition\s+(\S+)\s+\[current_design\]} $constraint whole sdc_slew]} {
    error "eco: no set_max_transition in $::env(WGE_SDC)"
  }
  set capture $::env(REPORTS_DIR)/eco_slew_routed.rpt
  set_max_transition $::env(ECO_SLEW_LIMIT_PS) [current_design]
  proc eco_slew_report {} {
    report_check_types -max_slew -violators -corner slow
  }
  tee -file $capture -quiet eco_slew_report
  set_max_transition $sdc_slew [current_design]
  set file [open $capture]
  set over {}
  foreach line [split [read $file] \n] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+([0-9.]+)\s+-[0-9.]+\s+\(VIOLATED\)} $line whole pin slew]} {
      set net [get_nets -of_objects [get_pins $pin]]
      if {![dict exists $over [get_full_name $net]]} {
        dict set over [get_full_name $net] [list $pin $slew]
      }
    }
  }
  close $file
  set slew_buffers 0
  dict for {name record} $over {
    set net [sta::sta_to_db_net [get_nets $name]]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [llength [$net getBTerms]]} {
      puts "eco: slew on net $name left to repair_design, it has a port or no cell driving it"
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set far {}
    set all {}
    set farthest 0
    set mx $dx
    set my $dy
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} continue
      set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      lappend all $pin
      lassign [$iterm getAvgXY] found x y
      set distance [expr {abs($x - $dx) + abs($y - $dy)}]
      if {$distance > 10 * $dbu_per_um} {
        lappend far $pin
      }
      if {$distance > $farthest} {
        set farthest $distance
        set mx [expr {($x + $dx) / 2.0}]
        set my [expr {($y + $dy) / 2.0}]
      }
    }
    if {![llength $far]} {
      set far $all
    }
    # halfway to the farthest load: a strong driver alone left 336 ps at the end of a 154 um net
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $name -load_pins $far \
      -location [list [expr {$mx / $dbu_per_um}] [expr {$my / $dbu_per_um}]] \
      -buffer_name eco_slew_$slew_buffers -net_name eco_slew_net_$slew_buffers
    puts [format "eco: %s at %.1f ps, %d of %d loads of %s behind eco_slew_%d" {*}$record [llength $far] [llength $all] \
      $name $slew_buffers]
    incr slew_buffers
  }
  puts "eco: $slew_buffers nets over $::env(ECO_SLEW_LIMIT_PS) ps on their routed wires buffered"
}

set design_repair [expr {![info exists ::env(ECO_SKIP_REPAIR_DESIGN)] || !$::env(ECO_SKIP_REPAIR_DESIGN)}]
if {$design_repair} {
  repair_design -slew_margin 10 -cap_margin 10
}
# the setup repair keeps the buffers that repair_design has just put in: in a dry run it took out all 12 of
# them again, and seven pins went back over the slew limit (up to 374 ps)
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
if {$design_repair} {
  repair_design -slew_margin 10 -cap_margin 10
}

# ECO_HOLD_MARGIN (ps): hold repair as well, for a level whose sign-off reads hold misses
if {[info exists ::env(ECO_HOLD_MARGIN)]} {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}

# ECO_SPEF_FAST_ROUTED: hold repaired a second time on the routed wires at FF, every net whose pins the ECO
# changed on its placement estimate. The shorter of the routed and estimated wires is not always the faster:
# on the estimate's 14 fF net, place9160 took 80 ps where its routed 28 fF net took 61 ps, and that path
# read +12.7 ps in the repair and -1.2 ps at sign-off (runs/top_closure_eco.rst)
if {[info exists ::env(ECO_HOLD_MARGIN)] && [info exists ::env(ECO_SPEF_FAST_ROUTED)]} {
  set pins_now [eco_net_pins $block]
  set changed {}
  dict for {name pins} $pins_now {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend changed $name
    }
  }
  set listing $::env(RESULTS_DIR)/eco_changed_nets.txt
  set file [open $listing w]
  foreach name $changed {
    if {[dict exists $nets_before $name]} {
      puts $file $name
    }
  }
  close $file
  set kept $::env(RESULTS_DIR)/eco_kept_fast_routed.spef
  exec python3 $eco_dir/spef_drop_nets.py $::env(ECO_SPEF_FAST_ROUTED) $kept $listing >@ stdout
  read_spef -corner fast $kept
  file delete $kept
  eco_estimate_nets $changed placement
  puts "eco: hold at FF on routed wires, [llength $changed] changed nets on their estimate"
  report_worst_slack -max
  report_worst_slack -min
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}

# a cell is the same as before at the same place with the same layout: another flavour of the same cell
# shares its layout, so a threshold-voltage swap keeps its wires
# (with ECO_REROUTE = touched; the rounds that route every net again compare the cell's name, as they were run)
proc eco_same_cell {record inst} {
  lassign $record master location
  set now [[$inst getMaster] getName]
  if {[info exists ::env(ECO_REROUTE)] && $::env(ECO_REROUTE) in {touched guides}} {
    return [expr {$location eq [$inst getLocation] && [footprint $master] eq [footprint $now]}]
  }
  return [expr {$location eq [$inst getLocation] && $master eq $now}]
}
# cells that the repair left as they were are locked, so that legalisation moves only new and
# resized ones and their neighbours' wires stay
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [eco_same_cell [dict get $before $name] $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# new and resized cells keep ECO_PAD_SITES empty sites (default 1) to either side while they are legalized:
# at the top, a hold buffer legalized against an untouched flop left that flop's SE pin without an access
# point, and the router stopped (DRT-1231, runs/top_grid.rst)
set pad [expr {[info exists ::env(ECO_PAD_SITES)] ? $::env(ECO_PAD_SITES) : 1}]
set movable {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![[$inst getMaster] isBlock]} {
    lappend movable [$inst getName]
  }
}
if {$pad > 0 && [llength $movable]} {
  set_placement_padding -instances [get_cells $movable] -left $pad -right $pad
}
detailed_placement
if {$pad > 0 && [llength $movable]} {
  set_placement_padding -instances [get_cells $movable] -left 0 -right 0
}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
puts "eco: [llength $locked] cells held in place, [llength $movable] legalized with $pad sites of padding"

# ECO_REPORT_TO: endpoints whose worst hold path at FF is printed in full once the cells are legal
foreach pin [expr {[info exists ::env(ECO_REPORT_TO)] ? $::env(ECO_REPORT_TO) : {}}] {
  report_checks -path_delay min -to [get_pins $pin] -corner fast -format full_clock_expanded -fields {cap slew} -digits 2
}

# every net of a new, resized, moved or removed cell loses its wires, so the router takes it again;
# ECO_NEIGHBOUR_UM > 0 adds the nets of every cell that close to a changed one. At the top, with 1 um, the
# router still stopped with DRT-1231 on the same untouched pin, so wires were not the cause there
set neighbour [expr {[info exists ::env(ECO_NEIGHBOUR_UM)] ? round($::env(ECO_NEIGHBOUR_UM) * $dbu_per_um) : 0}]
set touched {}
set rewired 0
set changed_boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [eco_same_cell [dict get $before $name] $inst]} {
    # a cell in place whose pins changed nets, as a pin swap leaves it: its old and new nets are routed again
    # (with ECO_REROUTE = touched; the earlier rounds routed every net again)
    if {$reroute in {touched guides}} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend nets [[$iterm getNet] getName]
        }
      }
      set old_nets [lindex [dict get $before $name] 2]
      if {$nets ne $old_nets} {
        # only the nets that changed: a load moved behind a new buffer keeps its other nets, its clock's too
        if {[llength $nets] == [llength $old_nets]} {
          foreach net $nets old_net $old_nets {
            if {$net ne $old_net} {
              dict set touched $net 1
              dict set touched $old_net 1
            }
          }
        } else {
          foreach net [concat $nets $old_nets] {
            if {[lsearch -exact $nets $net] < 0 || [lsearch -exact $old_nets $net] < 0} {
              dict set touched $net 1
            }
          }
        }
        incr rewired
      }
    }
    continue
  }
  set box [$inst getBBox]
  lappend changed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set touched [[$iterm getNet] getName] 1
    }
  }
}
if {$neighbour > 0} {
  set bin [expr {20 * $dbu_per_um}]
  set grid {}
  foreach box $changed_boxes {
    lassign $box x0 y0 x1 y1
    for {set bx [expr {($x0 - $neighbour) / $bin}]} {$bx <= ($x1 + $neighbour) / $bin} {incr bx} {
      for {set by [expr {($y0 - $neighbour) / $bin}]} {$by <= ($y1 + $neighbour) / $bin} {incr by} {
        dict lappend grid $bx,$by $box
      }
    }
  }
  set neighbours 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set key [expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]
    if {![dict exists $grid $key] || [[$inst getMaster] isBlock]} {
      continue
    }
    foreach other [dict get $grid $key] {
      lassign $other x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $neighbour && [$box xMin] <= $x1 + $neighbour
          && [$box yMax] >= $y0 - $neighbour && [$box yMin] <= $y1 + $neighbour} {
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
            dict set touched [[$iterm getNet] getName] 1
          }
        }
        incr neighbours
        break
      }
    }
  }
  puts "eco: nets of $neighbours cells beside the changed ones routed again too"
}
foreach name [concat [dict keys $reclocked_nets] [dict keys $leads] [dict keys $tile_lead_nets] [dict keys $leaf_balance_nets]] {
  dict set touched $name 1
}
dict for {name record} $before {
  if {[$block findInst $name] eq "NULL"} {
    foreach net [lindex $record 2] {
      dict set touched $net 1
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_worst_slack -max
report_worst_slack -min
if {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)} {
  puts "eco: dry run; unchanged nets on sign-off's parasitics, changed ones on the placement estimate"
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}
puts "eco: [dict size $touched] nets to route again ($rewired cells in place with pins on other nets)"
# ECO_REROUTE = guides: the repair is judged on the placement estimate, as in the first two rounds; the
# global router then routes the nets without wires, which are the touched ones, since it passes over a net
# that has wires, and every other net keeps the guide of the routed database. The fourth round, whose
# starting layout had 122 nets with guides that missed a pin, stopped the incremental router's mode with
# EST-0104 in hold repair (runs/top_rebuild.rst)
# Congestion left by the global router is passed on to the detailed route, which takes every net again
# along its guide and whose result sign-off's routing check judges: a dry run on the routed database of
# the 6b7477b release, which that release's ECO had already crowded round the x_data pins, stopped here
# with GRT-0116 (1,058 overflows), with or without the gate balance
if {$reroute eq "guides"} {
  eco_global_route_setup
  global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
  set missing 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
        && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr missing
    }
  }
  if {$missing} {
    error "eco: $missing nets to route have no guide after the global route"
  }
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay min -group_path_count 10 -format end
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
  puts "eco: 6_1_eco_grt.odb written; flow/eco_route.tcl routes every net along its guide"
  exit
}
if {$reroute eq "touched"} {
  # the changed nets get their global routes; every net but the database's unguided ones must have guides
  global_route -end_incremental
  set missing {}
  set known [lsort $unguided_before]
  foreach name [eco_unguided $block] {
    if {[lsearch -sorted $known $name] < 0} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "eco: [llength $missing] nets without guides after the incremental route, such as [lrange $missing 0 4]"
  }
  # the forecast: changed nets on their global routes, all others on sign-off's parasitics
  estimate_parasitics -global_routing
  # sign-off's files hold the nets that were there before the ECO; the new ones are on their routes anyway
  set listing $::env(RESULTS_DIR)/eco_touched_nets.txt
  set file [open $listing w]
  foreach name [lsort [dict keys $touched]] {
    if {[dict exists $nets_before $name]} {
      puts $file $name
    }
  }
  close $file
  foreach corner {slow fast} variable {ECO_SPEF_SLOW ECO_SPEF_FAST} {
    set kept $::env(RESULTS_DIR)/eco_kept_$corner.spef
    exec python3 $eco_dir/spef_drop_nets.py $::env($variable) $kept $listing >@ stdout
    read_spef -corner $corner $kept
    file delete $kept
  }
  eco_estimate_nets [dict keys $touched]
  puts "eco: forecast on global routes of the touched nets and sign-off's parasitics of the rest"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_check_types -max_slew -max_capacitance -violators
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  orfs_write_db $::env(RESULTS_DIR)/6_1_eco_grt.odb
  puts "eco: 6_1_eco_grt.odb written; flow/eco_route.tcl routes the touched nets in detail"
  exit
}
# every signal net loses its wires and is routed again, globally and then in detail. The incremental global
# router cannot serve here: started beside the repair, with the placement estimate as the parasitics'
# source, it stopped in repair_timing with GRT-0703; started after the repair, it routed none of the nets
# that the repair had made, and the second round's layout came out with 5,259 nets open, each with
# neither guide nor wire (runs/top_rebuild.rst). Rerouting only the touched nets in detail stopped with
# DRT-1231 (no access point) on untouched flops (runs/tile_eco.rst, runs/top_rebuild.rst)
if {![info exists ::env(ECO_REROUTE)] || $::env(ECO_REROUTE) ne "all"} {
  error "eco: ECO_MOVES=all needs ECO_REROUTE=all, every net routed again"
}
set cleared 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
}
puts "eco: wires of all $cleared signal nets cleared"
# the global route as the flow's own stage sets it up (floorplan.tcl and global_route.tcl of the flow)
if {[info exists ::env(FASTROUTE_TCL)] && $::env(FASTROUTE_TCL) ne ""} {
  source $::env(FASTROUTE_TCL)
} else {
  set_global_routing_layer_adjustment $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) $::env(ROUTING_LAYER_ADJUSTMENT)
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
}
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# ECO_DRY_RUN = 1: the edits and the repair are judged on the legalized placement and the global route of the
# touched nets, and nothing is routed in detail or written
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]
if {$dry_run} {
  puts "eco: dry run ends after the global route"
  exit
}


# should the router still find a pin without an access point (DRT-1231), every signal net loses its wires
# and keeps its guides, and the route starts again; the error's message names no pin, and at the top the
# first ECO stopped so 45 minutes in, on the SE pin of an untouched flop (runs/top_rebuild.rst)
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt} message]} {
    break
  }
  if {$attempt >= 2 || ![string match *DRT-1231* $message]} {
    error $message
  }
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "eco: route attempt $attempt stopped ($message); wires of all $cleared signal nets cleared, guides kept"
}
# antenna repair as the flow's routing stage does it, a few rounds at most
set rounds 0
while {[repair_antennas] && $rounds < 3} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
  incr rounds
}
check_antennas
filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
