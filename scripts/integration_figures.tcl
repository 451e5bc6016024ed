# clock arrival at the port registers and port slack of wge_top, one corner a session
set corner $::env(FIGURES_CORNER)
set project [file dirname [file dirname [file normalize [info script]]]]
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
suppress_message STA 1212

# libraries of the corner
foreach vt {L SL} {
  foreach name [list AO_${vt}VT_${corner}_nldm_211120.lib.gz INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
                  OA_${vt}VT_${corner}_nldm_211120.lib.gz SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz \
                  SEQ_${vt}VT_${corner}_nldm_220123.lib] {
    read_liberty $platform/asap7sc7p5t_$name
  }
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeregfile_128x64.lib
read_liberty $::env(FIGURES_TILE_LIB)
read_db $::env(FIGURES_ODB)

# every master with signal pins needs a timing view, or its pins would drop out of the classes
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [get_lib_cells -quiet */$name] eq ""} {
      error "figures: no liberty cell for $name"
    }
  }
}

# the SPEF is read before the constraints, as sign-off does, so that the reference registers of the
# port delays are chosen on the extracted arrivals, and once more after them, because the timer keeps
# the reduced net models that it built while the constraints were read and a later set_load misses them
proc read_parasitics {} {
  set spef $::env(FIGURES_SPEF)
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
puts "figures parasitics begin"
if {$::env(FIGURES_SPEF) ne ""} {
  read_parasitics
}
puts "figures parasitics end"

# functional constraints, as sign-off reads them
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [dict get {SS slow FF fast} $corner]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
cd $project
read_sdc constraints/wge_top_func.sdc
set_propagated_clock [all_clocks]
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

puts "figures parasitics begin"
if {$::env(FIGURES_SPEF) ne ""} {
  read_parasitics
  puts "figures parasitics spef"
  report_parasitic_annotation -report_unannotated
  puts "figures annotation end"

  # outputs left without a net (the tree's dummy loads) are the only drivers that may lack parasitics
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] eq "NULL"} {
        puts "figures floating [$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
} else {
  source $project/flow/wge_top/setup.tcl
  estimate_parasitics -placement
  puts "figures parasitics estimate"
}
puts "figures parasitics end"

# arrival at every register clock pin as the constraints' at_mean_arrival measures it, macros and clock gates left out
set registers {}
dict for {clock pins} [::clock_arrival::latencies [::clock_arrival::macros]] {
  dict for {pin corners} $pins {
    if {[dict size $corners] != 1} {
      error "figures: [get_full_name $pin] has [dict size $corners] analysis corners"
    }
    set instance [get_name [$pin instance]]
    dict set registers $instance $clock
    puts [format "figures arrival %s %s %.2f" $clock $instance [expr {[lindex [dict values $corners] 0] * 1e12}]]
  }
  puts [format "figures mean %s %.2f" $clock [mean_clock_arrival $clock]]
}

# port classes: the registers that the inputs reach or that drive the outputs, through enabled arcs only,
# so that scan_en at 0 holds the scan paths out
set classes {
  x_inputs       in  {x_data[*] x_valid}
  dy_inputs      in  {dy_data[*] dy_valid}
  dw_ready       in  {dw_ready}
  ready_outputs  out {x_ready dy_ready}
  dw_outputs     out {dw_data[*] dw_valid}
  ring_inputs    in  {ring_in_data[*] ring_in_valid ring_out_ready}
  ring_outputs   out {ring_in_ready ring_out_data[*] ring_out_valid}
  resets         in  {rst_n ring_rst_n}
}
foreach {class direction names} $classes {
  set ports [get_ports $names]
  if {[llength $ports] == 0} {
    error "figures: no ports $names"
  }
  if {$direction eq "in"} {
    set pins [sta::get_fanout -from $ports -flat -endpoints_only -trace_arcs enabled]
    set side -from
  } else {
    set pins [sta::get_fanin -to $ports -flat -startpoints_only -trace_arcs enabled]
    set side -to
  }
  set members {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      continue
    }
    set instance [get_name [$pin instance]]
    if {[dict exists $registers $instance]} {
      dict set members $instance 1
    }
  }
  puts "figures class $class [llength $ports] [dict size $members]"
  foreach instance [dict keys $members] {
    puts "figures member $class $instance"
  }

  # worst path of the class, setup and hold
  foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths $side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "figures slack $class $check none"
      continue
    }
    set path [lindex $paths 0]
    puts [format "figures slack %s %s %.2f %s %s" $class $check [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts "figures end"
