# diagnosis of wge_top's clock tree, not a check: for one corner, every leaf net that clocks registers
# with its registers' arrival, and the path from the clk port down to it, stage by stage (cell delay,
# fanout, half-perimeter of the net, wire delay to the next stage). Reads a placed database on the
# estimate, or a routed one with a SPEF.
#   openroad -exit scripts/clock_paths.tcl with CLOCK_CORNER (slow, fast), CLOCK_ODB, CLOCK_TILE_LIB,
#   CLOCK_SPEF (empty for the estimate); the report goes to stdout
set corner $::env(CLOCK_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7
set code [dict get {slow SS fast FF typical TT} $corner]
foreach vt {L SL} {
  foreach name [list AO_${vt}VT_${code}_nldm_211120.lib.gz INVBUF_${vt}VT_${code}_nldm_220122.lib.gz \
                  OA_${vt}VT_${code}_nldm_211120.lib.gz SIMPLE_${vt}VT_${code}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${code}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(CLOCK_TILE_LIB)
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $project/constraints/wge_top_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $project/flow/wge_top/setup.tcl
  estimate_parasitics -placement
}

proc ps {pin} {
  set value [get_property $pin arrival_max_rise]
  # in the libraries' unit, ps
  if {![string is double -strict $value] || abs($value) > 1e5} {
    return -1
  }
  return [expr {$value}]
}
proc pin_of {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc hpwl {net} {
  global dbu
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
# input pin of a tree cell: A of a buffer, CLK of a clock gate
proc tree_input {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  return ""
}

# the chain of stages from the port to a net: each stage is the cell driving the net
proc chain {net} {
  set stages {}
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set source [driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    set input [tree_input $inst]
    if {$input eq ""} {
      break
    }
    set stages [linsert $stages 0 [list $inst $input $source $net]]
    set net [$input getNet]
  }
  return $stages
}

set leaves {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set net [$iterm getNet]
  dict lappend leaves [$net getName] [ps $pin]
}
puts "clock_paths corner $corner leaves [dict size $leaves]"
set rows {}
dict for {name times} $leaves {
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  lappend rows [list $name $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [llength $times]]
}
set rows [lsort -real -index 1 $rows]
foreach row $rows {
  lassign $row name mean low high count
  puts [format "leaf %-40s %4d flops mean %7.1f min %7.1f max %7.1f ps" $name $count [expr {$mean}] \
    [expr {$low}] [expr {$high}]]
}

proc show {name} {
  global block
  set net [$block findNet $name]
  puts "path to $name"
  foreach stage [chain $net] {
    lassign $stage inst input output out_net
    set in [ps [pin_of $input]]
    set out [ps [pin_of $output]]
    set loads [expr {[llength [$out_net getITerms]] - 1}]
    set extra {}
    foreach iterm [$out_net getITerms] {
      set other [[$iterm getInst] getName]
      if {[string match clock_memory_* $other] || [string match clock_pad_* $other] || [string match clock_lag_* $other]} {
        lappend extra $other
      }
    }
    puts [format "  %-44s %-22s in %7.1f out %7.1f cell %6.1f loads %3d hpwl %6.1f um %s" [$inst getName] \
      [[$inst getMaster] getName] $in $out [expr {$out - $in}] $loads \
      [hpwl $out_net] [join $extra ,]]
  }
}
set count [llength $rows]
set shown [expr {min(8, $count)}]
puts "earliest leaves"
foreach row [lrange $rows 0 [expr {$shown - 1}]] {
  show [lindex $row 0]
}
puts "latest leaves"
foreach row [lrange $rows end-[expr {$shown - 1}] end] {
  show [lindex $row 0]
}
puts "clock_paths end"
