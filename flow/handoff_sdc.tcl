source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(LAYER_PARASITICS_FILE)

set level $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
read_spef $folder/$level.spef

# the mode files count port delays from the register nearest the mean clock arrival, which they find only
# on a built tree; write_sdc then names that register's clock pin, so the written file needs neither the
# sign-off's at_mean_arrival nor a new measurement. With all three corners loaded the pin is the one nearest the
# mean at every corner
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/${level}_$mode.sdc
write_sdc -no_timestamp $folder/${level}_$mode.sdc
