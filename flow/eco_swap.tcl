# make top-eco-touchup: the ECO's second pass, on the routed database and the flow's extraction of it
# (6_final.spef, which gave the closure rebuild's sign-off figures to the picosecond). Only threshold-voltage
# flavours change: the flavours of a cell share its layout, so every wire stays as it was routed and the
# figures read here are the ones that the database will show once extracted again.
#   hold: on each path at FF with less than ECO_SWAP_HOLD_MARGIN ps of hold slack, the combinational cells
#     of the data path go one flavour slower (SLVT to LVT, LVT to RVT), nearest the endpoint first, one at a
#     time, each kept only if setup through it stays at ECO_SWAP_SETUP_FLOOR ps or more and the slew at its
#     loads at ECO_SWAP_SLEW_FLOOR ps or less
#   setup: on each path at SS with less than ECO_SWAP_SETUP_MARGIN ps, the combinational cells go one flavour
#     faster, kept only if hold through them stays at the hold margin (or where it was)
#   slew: the driver of each pin over its slew limit goes one flavour faster, kept only if hold through it
#     stays at ECO_SWAP_HOLD_MARGIN ps or more (or where it was)
# After the swaps, the tool's running worst slack (report_worst_slack, report_tns) read -557 ps on the
# closure rebuild where report_checks and the extraction of the written database read +5.1 ps; the stage's
# figures are report_checks's, and the flow's report after it extracts the database again.
# The stage fails if a cell changes anything but its flavour; it ends with the slack, slew and the count of
# swaps in its log, and writes 6_1_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set ::clock_tree_built 1
read_sdc $::env(WGE_SDC)
unset_case_analysis [get_ports scan_en]
read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)

proc swap_env {name default} {
  expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set hold_margin [swap_env ECO_SWAP_HOLD_MARGIN 3]
set setup_floor [swap_env ECO_SWAP_SETUP_FLOOR 2]
set slew_floor [swap_env ECO_SWAP_SLEW_FLOOR 300]
set rounds [swap_env ECO_SWAP_ROUNDS 8]

set db [ord::get_db]
set block [ord::get_db_block]
report_worst_slack -max
report_worst_slack -min
# the worst slack in ps (the command returns seconds)
proc worst_of {min_max} {
  set value [sta::worst_slack_cmd $min_max]
  if {![string is double -strict $value]} {
    error "eco_swap: no worst $min_max slack ($value)"
  }
  return [expr {$value * 1e12}]
}
set setup_start [worst_of max]
# setup may already sit below the floor somewhere; a swap must then not make the worst path worse
set setup_floor [expr {min($setup_floor, $setup_start)}]

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

proc flavour_of {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master whole base vt]} {
    return {}
  }
  return [list $base $vt]
}
# the next flavour in the given direction (slower or faster), or "" at the end of the range
proc next_flavour {master direction} {
  set parts [flavour_of $master]
  if {![llength $parts]} {
    return ""
  }
  lassign $parts base vt
  set order {R L SL}
  set index [lsearch $order $vt]
  set index [expr {$direction eq "slower" ? $index - 1 : $index + 1}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set name $base[lindex $order $index]
  if {[$::db findMaster $name] eq "NULL"} {
    return ""
  }
  return $name
}
# a flavour swap through the database (dbInst swapMaster): the timing graph follows the new master, and
# every net keeps the parasitics read from the extraction
proc swap_to {inst_name master} {
  set inst [$::block findInst $inst_name]
  set new [$::db findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "eco_swap: cannot swap $inst_name to $master"
  }
  if {![$inst swapMaster $new]} {
    error "eco_swap: $inst_name refused $master"
  }
}
proc output_pins {inst_name} {
  get_pins -quiet -of_objects [get_cells $inst_name] -filter "direction == output"
}
proc worst_setup_through {inst_name} {
  set worst 1e9
  foreach pin [output_pins $inst_name] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc worst_hold_through {inst_name} {
  set worst 1e9
  foreach pin [output_pins $inst_name] {
    set slack [get_property $pin slack_min]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc worst_load_slew {inst_name} {
  set worst 0
  foreach pin [output_pins $inst_name] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set slew [get_property $load slew_max]
      if {$slew ne "" && $slew > $worst} {
        set worst $slew
      }
    }
  }
  return $worst
}

set swaps 0
set kept_slower 0
set kept_faster 0
# hold, round by round: the paths under the margin at the fast corner
set tried {}
proc clock_cell {inst_name} {
  set inst [$::block findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
for {set round 1} {$round <= $rounds} {incr round} {
  # every figure is read before the first swap of the round: a path end does not outlive a change
  set work {}
  foreach end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    if {[get_property $end slack] >= $hold_margin} continue
    set cells {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      # combinational cells of the data path only: no register, gate, block or clock buffer changes here
      if {[string match SDF* $master] || [string match ICG* $master] || [string match DFF* $master]
          || [$::db findMaster $master] eq "NULL" || [[$::db findMaster $master] isBlock]
          || [clock_cell $name]} continue
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] [lreverse $cells]]
  }
  if {![llength $work]} {
    puts "eco_swap: round $round, no hold path under $hold_margin ps"
    break
  }
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    # nearest the endpoint first
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_min] >= $hold_margin} break
      if {[dict exists $tried $name]} continue
      dict set tried $name 1
      set master [get_property [get_cells $name] ref_name]
      set slower [next_flavour $master slower]
      if {$slower eq ""} continue
      swap_to $name $slower
      incr swaps
      set setup [worst_setup_through $name]
      set slew [worst_load_slew $name]
      if {$setup < $setup_floor || $slew > $slew_floor} {
        swap_to $name $master
        puts [format "eco_swap: %s back to %s (setup %.1f ps, slew %.1f ps)" $name $master $setup $slew]
        continue
      }
      incr kept_slower
      incr changed
      puts [format "eco_swap: hold at %s, %s %s -> %s (setup through it %.1f ps, endpoint now %.1f ps)" \
        $endpoint $name $master $slower $setup [get_property [get_pins $endpoint] slack_min]]
    }
  }
  report_worst_slack -min
  if {!$changed} {
    puts "eco_swap: round $round swapped nothing more for hold"
    break
  }
}

# setup, round by round: the paths under ECO_SWAP_SETUP_MARGIN ps at the slow corner, their combinational
# cells one flavour faster (LVT to SLVT), nearest the endpoint first, each kept only if hold through it stays
# at the hold margin or where it was. The closure rebuild's route passed setup (+5.1 ps); a route that
# lengthens a net can leave a path short, and this keeps it from needing another route
set setup_margin [swap_env ECO_SWAP_SETUP_MARGIN 3]
set kept_setup 0
set setup_tried {}
for {set round 1} {$round <= $rounds} {incr round} {
  set work {}
  foreach end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
      -group_path_count 200 -endpoint_path_count 1] {
    if {[get_property $end slack] >= $setup_margin} continue
    set cells {}
    foreach point [get_property $end points] {
      set cell [get_cells -quiet -of_objects [get_property $point pin]]
      if {$cell eq ""} continue
      set name [get_full_name $cell]
      set master [get_property $cell ref_name]
      if {[string match SDF* $master] || [string match ICG* $master] || [string match DFF* $master]
          || [$::db findMaster $master] eq "NULL" || [[$::db findMaster $master] isBlock]
          || [clock_cell $name]} continue
      if {[lsearch -exact $cells $name] < 0} {
        lappend cells $name
      }
    }
    lappend work [list [get_full_name [get_property $end endpoint]] [lreverse $cells]]
  }
  if {![llength $work]} {
    puts "eco_swap: round $round, no setup path under $setup_margin ps"
    break
  }
  set changed 0
  foreach item $work {
    lassign $item endpoint cells
    foreach name $cells {
      if {[get_property [get_pins $endpoint] slack_max] >= $setup_margin} break
      if {[dict exists $setup_tried $name]} continue
      dict set setup_tried $name 1
      set master [get_property [get_cells $name] ref_name]
      set faster [next_flavour $master faster]
      if {$faster eq ""} continue
      set hold_before [worst_hold_through $name]
      swap_to $name $faster
      incr swaps
      set hold [worst_hold_through $name]
      if {$hold < min($hold_margin, $hold_before)} {
        swap_to $name $master
        puts [format "eco_swap: %s back to %s (hold %.1f ps)" $name $master $hold]
        continue
      }
      incr kept_setup
      incr changed
      puts [format "eco_swap: setup at %s, %s %s -> %s (endpoint now %.1f ps)" \
        $endpoint $name $master $faster [get_property [get_pins $endpoint] slack_max]]
    }
  }
  if {!$changed} {
    puts "eco_swap: round $round swapped nothing more for setup"
    break
  }
}

# slew: the drivers of the pins over their limit
proc slew_violators {} {
  set text ""
  with_output_to_variable text { report_check_types -max_slew -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line whole pin]} {
      lappend pins $pin
    } elseif {[string match *VIOLATED* $line]} {
      error "eco_swap: unparsed slew line: $line"
    }
  }
  return $pins
}
set slew_tried {}
for {set round 1} {$round <= $rounds} {incr round} {
  set pins [slew_violators]
  if {![llength $pins]} {
    puts "eco_swap: round $round, no pin over its slew limit"
    break
  }
  set changed 0
  foreach pin_name $pins {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $pin_name]
    }
    if {$pin eq ""} {
      error "eco_swap: no pin $pin_name"
    }
    set net [get_nets -quiet -of_objects $pin]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} continue
    set cell [get_cells -of_objects $drivers]
    set name [get_full_name $cell]
    if {[dict exists $slew_tried $name]} continue
    dict set slew_tried $name 1
    set master [get_property $cell ref_name]
    set faster [next_flavour $master faster]
    if {$faster eq ""} continue
    set hold_before [worst_hold_through $name]
    swap_to $name $faster
    incr swaps
    set hold [worst_hold_through $name]
    if {$hold < min($hold_margin, $hold_before)} {
      swap_to $name $master
      puts [format "eco_swap: %s back to %s (hold %.1f ps)" $name $master $hold]
      continue
    }
    incr kept_faster
    incr changed
    puts [format "eco_swap: slew, %s %s -> %s (slew at its loads now %.1f ps)" $name $master $faster [worst_load_slew $name]]
  }
  if {!$changed} {
    puts "eco_swap: round $round swapped nothing more for slew"
    break
  }
}

# nothing but flavours may have changed
set flavoured 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    error "eco_swap: a cell $name was added"
  }
  lassign [dict get $before $name] master location
  set now [[$inst getMaster] getName]
  if {[$inst getLocation] ne $location || [lindex [flavour_of $now] 0] ne [lindex [flavour_of $master] 0]} {
    if {$now ne $master} {
      error "eco_swap: $name changed from $master at $location to $now at [$inst getLocation]"
    }
  }
  if {$now ne $master} {
    incr flavoured
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  error "eco_swap: cells were removed"
}
puts "eco_swap: $swaps swaps tried, $kept_slower kept for hold, $kept_setup for setup, $kept_faster for slew, $flavoured cells now of another flavour"
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -violators
report_checks -path_delay min -corner fast -group_path_count 10 -format end
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay max -format full_clock_expanded
orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
