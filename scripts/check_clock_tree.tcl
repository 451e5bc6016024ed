# clock arrivals and hold buffers of wge_top, one corner a session
set corner $::env(CLOCK_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7

# libraries of the corner, as the flow lists them for LVT and SLVT
foreach vt {L SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(CLOCK_TILE_LIB)
read_db $::env(CLOCK_ODB)
set block [ord::get_db_block]

# every master with signal pins must have timing, or its clock pins would read as unclocked
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      incr signals
    }
  }
  if {$signals && [get_lib_cells -quiet */$name] eq ""} {
    error "clock: no liberty cell for $name"
  }
}

set ::clock_tree_built 1
read_sdc $project/constraints/wge_top_func.sdc
set_propagated_clock [all_clocks]
unset_timing_derate

# the estimate needs the clocks defined first, so that clock nets take the clock layer's RC
puts "clock parasitics begin"
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  puts "clock parasitics spef"
} else {
  source $project/flow/wge_top/setup.tcl
  estimate_parasitics -placement
  puts "clock parasitics estimate"
}
puts "clock parasitics end"

# kind of each master: buffer or inverter (passed through), gate (a clock gate, passed through its
# clock pin), or other; with the input pin that the clock takes
proc cell_kind {master} {
  global kinds
  set name [$master getName]
  if {[dict exists $kinds $name]} {
    return [dict get $kinds $name]
  }
  set result {other {}}
  set cell [get_lib_cells -quiet */$name]
  if {$cell ne "" && ![$master isBlock]} {
    set inputs {}
    set clocks {}
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "input"} {
        lappend inputs [get_name $port]
        if {[get_property $port is_clock]} {
          lappend clocks [get_name $port]
        }
      }
    }
    if {[get_property $cell is_buffer] && [llength $inputs] == 1} {
      set result [list buffer [lindex $inputs 0]]
    } elseif {[get_property $cell is_inverter] && [llength $inputs] == 1} {
      set result [list inverter [lindex $inputs 0]]
    } elseif {[string match ICG* $name] && [llength $clocks] == 1} {
      set result [list gate [lindex $clocks 0]]
    }
  }
  dict set kinds $name $result
  return $result
}
set kinds {}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "clock: [$inst getName] has no output"
}

# root port and nearest clock gate above a clock net, through buffers, inverters and gates
proc trace {net} {
  global traced
  set name [$net getName]
  if {[dict exists $traced $name]} {
    return [dict get $traced $name]
  }
  set result ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set result [list [$bterm getName] -]
    }
  }
  if {$result eq ""} {
    set source [driver $net]
    if {$source eq ""} {
      error "clock: net $name has no driver"
    }
    set inst [$source getInst]
    lassign [cell_kind [$inst getMaster]] kind input
    if {$kind eq "other"} {
      error "clock: net $name is driven by [$inst getName] ([[$inst getMaster] getName]), not a buffer or clock gate"
    }
    set result [trace [[$inst findITerm $input] getNet]]
    if {$kind eq "gate"} {
      set result [list [lindex $result 0] [$inst getName]]
    }
  }
  dict set traced $name $result
  return $result
}
set traced {}

# the arrival of a rise at the pin, midway between early and late as the tile's latency file takes it;
# early and late differ by a few picoseconds here even without derates, through the min and max slews
proc arrival {pin} {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($early) > 1e5 || abs($late) > 1e5} {
    error "clock: no clock arrival at [get_full_name $pin] ($early, $late)"
  }
  return [format "%.2f %.2f" $early $late]
}

proc report_sink {kind pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "clock: [get_full_name $pin] is not connected"
  }
  lassign [trace $net] root gate
  set source [driver $net]
  set leaf [expr {$source eq "" ? [$net getName] : [[$source getInst] getName]}]
  puts [format "clock sink %s %s %s %s %s %s %s" $kind $root [[$iterm getInst] getName]/[[$iterm getMTerm] getName] \
    [arrival $pin] [$net getName] $leaf $gate]
}

# registers of the top: every edge-triggered cell that is not a macro
set flops {}
set register_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  if {![[$inst getMaster] isBlock]} {
    dict set flops [$inst getName] 1
    lappend register_pins $pin
  }
}
puts "clock flops [dict size $flops]"
foreach pin $register_pins {
  report_sink register $pin
}

# memories and tiles
set memories 0
set tiles 0
foreach cell [get_cells * -filter "ref_name =~ fake*"] {
  incr memories
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] in {clk rclk wclk}} {
      report_sink memory $pin
    }
  }
}
foreach cell [get_cells * -filter "ref_name == wge_tile"] {
  incr tiles
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "clk"} {
      report_sink tile $pin
    }
  }
}
puts "clock macros $memories memories $tiles tiles"

# endpoint classes behind a net, through buffers and inverters. The kit's scan flop has only a QN
# output, so most register-to-register paths pass an inverter before the next D or SI pin
proc endpoints {net} {
  global reached flops
  if {$net eq "NULL"} {
    return other
  }
  set name [$net getName]
  if {[dict exists $reached $name]} {
    return [dict get $reached $name]
  }
  set classes {}
  if {[llength [$net getBTerms]]} {
    dict set classes other 1
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[lindex [cell_kind $master] 0] in {buffer inverter}} {
      foreach class [endpoints [output_net $inst]] {
        dict set classes $class 1
      }
    } elseif {[dict exists $flops [$inst getName]]} {
      dict set classes [expr {$pin eq "SI" ? "scan" : ($pin eq "CLK" ? "other" : "data")}] 1
    } elseif {[string match fake* [$master getName]]} {
      dict set classes memory 1
    } elseif {[$master getName] eq "wge_tile"} {
      dict set classes tile 1
    } else {
      dict set classes other 1
    }
  }
  if {![dict size $classes]} {
    dict set classes other 1
  }
  dict set reached $name [dict keys $classes]
  return [dict keys $classes]
}
set reached {}

# hold buffers, as repair_timing names them, by the endpoint classes that their chain reaches
set hold {}
set hold_masters {}
set total 0
foreach inst [$block getInsts] {
  if {![regexp {^hold[0-9]+$} [$inst getName]]} {
    continue
  }
  incr total
  set master [[$inst getMaster] getName]
  dict incr hold_masters $master
  if {[lindex [cell_kind [$inst getMaster]] 0] ne "buffer"} {
    puts "clock hold_not_buffer [$inst getName] $master"
    continue
  }
  dict incr hold [join [lsort [endpoints [output_net $inst]]] +]
}
puts "clock hold total $total"
dict for {master count} $hold_masters {
  puts "clock hold master $master $count"
}
dict for {classes count} $hold {
  puts "clock hold class $classes $count"
}
puts "clock end"
