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
write_timing_model -scene $corner -library_name ${level}_$name $folder/${level}_$name.lib
