# make top-eco3-final, after flow/eco.tcl with ECO_REROUTE = touched: the detailed route of the ECO's
# 6_1_eco_grt.odb, then antenna repair and fill, written as 6_1_eco.odb.
# ECO_ROUTE = touched: the nets without wires (those that the ECO touched) are routed from their guides,
# and every other wire stays as sign-off read it.
# ECO_ROUTE = all: every signal wire is cleared and each net is routed from its guide; the untouched nets
# keep the guides of the routed database, so they are routed again along the same paths.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_eco_grt.odb 6_final.sdc
set block [ord::get_db_block]
if {[info exists ::env(ROUTE_KEEPOUT_TCL)]} {
  source $::env(ROUTE_KEEPOUT_TCL)
}
set mode [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "touched"}]
if {$mode ni {touched all}} {
  error "eco_route: ECO_ROUTE is $mode, not touched or all"
}

proc eco_clear_all {block} {
  set cleared 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  return $cleared
}

set open 0
set unguided 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[$net getWire] eq "NULL"} {
    incr open
    if {[llength [$net getGuides]] == 0 && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unguided
    }
  }
}
puts "eco_route: $open signal nets without wires, $unguided of them with two pins or more and no guide"
if {$unguided} {
  error "eco_route: $unguided nets to route have no guide"
}
if {$mode eq "all"} {
  puts "eco_route: wires of all [eco_clear_all $block] signal nets cleared, guides kept"
}

# the router reports a pin without an access point (DRT-1231) only in its messages, and the error that
# reaches the script says no more than the code; each attempt's messages are kept, and the pin's net and the nets of the
# cells beside it lose their wires before the next attempt. The first ECO at the top stopped so on the SE
# pins of flops that it had not touched (runs/top_grid.rst, runs/top_rebuild.rst). Should a pin repeat or
# the attempts run out, every wire is cleared and the route starts again from the guides.
proc eco_detailed_route {} {
  detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt
}
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round(2.0 * $dbu)}]
set seen_pins {}
for {set attempt 1} {1} {incr attempt} {
  set capture $::env(REPORTS_DIR)/eco_route_attempt$attempt.log
  # tee keeps the router's messages in a file of their own (log_begin caught none of them)
  set failed [catch {tee -file $capture eco_detailed_route} message]
  if {!$failed} {
    puts "eco_route: routed at attempt $attempt"
    break
  }
  if {![string match *DRT-1231* $message] || $attempt >= 5} {
    error $message
  }
  set file [open $capture]
  set text [read $file]
  close $file
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  set names {}
  # the message escapes the brackets of a bus bit; the database names some cells with the escapes kept
  # (u_drain.operand_bank\[62\]$_SDFF_PP0_ in the closure rebuild) and others without
  foreach {whole name} $pins {
    lappend names $name
  }
  set repeated 0
  foreach name $names {
    if {[dict exists $seen_pins $name]} {
      set repeated 1
    }
    dict set seen_pins $name 1
  }
  if {![llength $names] || $repeated || $attempt >= 3} {
    puts "eco_route: attempt $attempt stopped with DRT-1231 ([join $names {, }]); wires of all [eco_clear_all $block] signal nets cleared, guides kept"
    continue
  }
  set cleared {}
  foreach name $names {
    set slash [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      set plain [string map {\\ {}} $name]
      set inst [$block findInst [string range $plain 0 [expr {[string last / $plain] - 1}]]]
    }
    if {$inst eq "NULL"} {
      error "eco_route: no cell for the pin $name that DRT-1231 names"
    }
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach}]
    set y0 [expr {[$box yMin] - $reach}]
    set x1 [expr {[$box xMax] + $reach}]
    set y1 [expr {[$box yMax] + $reach}]
    foreach other [$block getInsts] {
      set obox [$other getBBox]
      if {[$obox xMax] < $x0 || [$obox xMin] > $x1 || [$obox yMax] < $y0 || [$obox yMin] > $y1} continue
      if {[[$other getMaster] isBlock]} continue
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          lappend cleared [$net getName]
        }
      }
    }
  }
  puts "eco_route: attempt $attempt stopped with DRT-1231 at [join $names {, }]; wires of [llength $cleared] nets within 2 um cleared"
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
