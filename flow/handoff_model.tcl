# write_timing_model counts the clock port's driving cell into every arc, so the model is written without drivers
rename set_driving_cell handoff_set_driving_cell
proc set_driving_cell {args} {}

# the flow's final constraints rather than the func mode's, which hold scan_en at 0 and would leave it
# without arcs in the model
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set level $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
read_spef $folder/$level.spef
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
set name [dict get {slow SS typical TT fast FF} $corner]
set model $folder/${level}_$name.lib
write_timing_model -scene $corner -library_name ${level}_$name $model

# early model
# write_timing_model fills each clock-to-output table from the late arrival alone, while the kit's pin
# capacitance ranges make the early arrival up to 28 ps sooner at SS. The early copy, read with
# read_liberty -min, lowers each such table by its port's spread, taken without derating as in the model.
unset_timing_derate
set spread [dict create]
foreach port [get_ports -filter "direction == output"] {
  set pin [sta::find_pin [get_full_name $port]]
  foreach edge {rise fall} {
    set late [get_property $pin arrival_max_$edge]
    set early [get_property $pin arrival_min_$edge]
    if {[string is double -strict $late] && [string is double -strict $early]} {
      dict set spread [get_full_name $port] $edge [expr {$late - $early}]
    }
  }
}

set input [open $model]
set output [open $folder/${level}_${name}_early.lib w]
set pin ""
set clocked 0
set table ""
while {[gets $input line] >= 0} {
  if {[regexp {^library \((\S+)\) \{$} $line -> library]} {
    set line "library (${library}_early) \{"
  } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clocked 0
  } elseif {[regexp {^\s*timing_type : (\S+);} $line -> type]} {
    set clocked [expr {$type in {rising_edge falling_edge}}]
  } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);)$} $line -> head values tail]
            && $clocked && $table in {cell_rise cell_fall}
            && [dict exists $spread $pin [string range $table 5 end]]} {
    set shift [dict get $spread $pin [string range $table 5 end]]
    set lowered {}
    foreach value [split $values ,] {
      lappend lowered [format %.5f [expr {[string trim $value] - $shift}]]
    }
    set line "$head[join $lowered ,]$tail"
  }
  puts $output $line
}
close $input
close $output
