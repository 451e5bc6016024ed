# make top-eco-final: the placement (Steiner) estimate of every net of the routed database, written as SPEF
# for flow/spef_min_nets.py. The writer adds the corner to the name: ECO_ESTIMATE_SPEF = DIR/estimate gives
# DIR/estimate_fast.spef and DIR/estimate_slow.spef. The clock nets are listed in DIR/estimate_clock_nets.txt,
# since the merge keeps their routed wires
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set base $::env(ECO_ESTIMATE_SPEF)
estimate_parasitics -placement -spef_file $base.spef
foreach corner {fast slow} {
  if {![file exists ${base}_$corner.spef] || [file size ${base}_$corner.spef] == 0} {
    error "eco_estimate: no estimate written to ${base}_$corner.spef"
  }
}
set file [open ${base}_clock_nets.txt w]
set count 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK"} {
    puts $file [$net getName]
    incr count
  }
}
close $file
if {$count == 0} {
  error "eco_estimate: no clock net in the database"
}
puts "eco_estimate: ${base}_fast.spef written, $count clock nets listed"
