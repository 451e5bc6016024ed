# flat timing of the top with every tile's netlist and parasitics, one corner a session
set corner $::env(FLAT_CORNER)
set signoff_dir $::env(FLAT_SIGNOFF_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

# libraries of the corner
foreach pattern [list *_LVT_${corner}_* *_SLVT_${corner}_* *_RVT_${corner}_*] {
  foreach lib [glob -nocomplain $platform/asap7sc7p5t_$pattern] {
    read_liberty $lib
  }
}
read_liberty $platform/fakeram_256x64.lib
read_liberty $platform/fakeregfile_128x64.lib

# netlists of both levels
read_verilog $signoff_dir/wge_tile/layout/final.v
read_verilog $signoff_dir/wge_top/layout/final.v
link_design wge_top

read_spef $signoff_dir/wge_top/parasitics/$corner.spef
foreach tile [get_cells -hierarchical -filter "ref_name == wge_tile"] {
  read_spef -path [get_full_name $tile] $signoff_dir/wge_tile/parasitics/$corner.spef
}

# as sign-off reads the SDC: after the tree, so that port budgets count from the mean clock arrival
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
read_sdc constraints/wge_top_func.sdc
set_propagated_clock [all_clocks]

puts "flat corner $corner"
report_checks -path_delay max -group_path_count 1 -digits 1
report_checks -path_delay min -group_path_count 1 -digits 1
puts "flat setup_wns [format %.1f [worst_slack -max]]"
puts "flat hold_wns [format %.1f [worst_slack -min]]"

# operand edge E3 to E4 at every tile, read from the clock-expanded hold path through the tile's op_load
# pin: once as timed (with the SDC's derates) for the slack, once without derates for the clock skew
set tiles {}
foreach cell [get_cells -hierarchical -filter "ref_name == wge_tile"] {
  lappend tiles [get_full_name $cell]
}
foreach tile [lsort $tiles] {
  puts "flat e3_e4 $tile"
  report_checks -path_delay min -through [get_pins $tile/op_load] -format full_clock_expanded -digits 1
}
unset_timing_derate
foreach tile [lsort $tiles] {
  puts "flat e3_e4_nominal $tile"
  report_checks -path_delay min -through [get_pins $tile/op_load] -format full_clock_expanded -digits 1
}
exit
