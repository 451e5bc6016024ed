# the router used the last M3 track beside the notch and left an M2 via cover touching the notch's
# obstruction (one spacing marker at dw_data[21], run release_1_0), so M2 and M3 keep a strip of 45 nm
# clear along both notch edges; the final report deletes these obstructions, so the ECO's route sets them again
source $::env(BLOCK_DIR)/plan.tcl
set keepout_block [ord::get_db_block]
set keepout_dbu [$keepout_block getDbUnitsPerMicron]
set keepout_tech [[ord::get_db] getTech]
set keepout_h [expr {round($plan(half) * $keepout_dbu)}]
set keepout_s [expr {round($plan(side) * $keepout_dbu)}]
set keepout_w [expr {round(0.045 * $keepout_dbu)}]

foreach layer {M2 M3} {
  set tech_layer [$keepout_tech findLayer $layer]
  odb::dbObstruction_create $keepout_block $tech_layer [expr {$keepout_h - $keepout_w}] $keepout_h $keepout_h $keepout_s
  odb::dbObstruction_create $keepout_block $tech_layer $keepout_h [expr {$keepout_h - $keepout_w}] $keepout_s $keepout_h
}
puts "notch keep-out: M2 and M3, [expr {$keepout_w / double($keepout_dbu)}] um along both notch edges"
