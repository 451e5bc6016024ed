# the notch keep-out strips (notch_keepout.tcl) only steer the router, and sign-off judges wires against
# every obstruction that the database holds: in the release run of 6b7477b a wire end of dw_data[78] on M4
# touched a strip, 45 nm from the notch, where nothing is drawn. The database keeps the notch's own
# obstruction and drops the strips
read_db $::env(KEEPOUT_ODB)
source $::env(BLOCK_DIR)/plan.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set half [expr {round($plan(half) * $dbu)}]
set width [expr {round(0.045 * $dbu)}]
set strips {}
foreach obstruction [$block getObstructions] {
  if {[$obstruction isSystemReserved]} continue
  set box [$obstruction getBBox]
  set layer [[$box getTechLayer] getName]
  if {$layer ni {M2 M3 M4 M5 M6 M7}} continue
  set east [expr {[$box xMin] == $half - $width && [$box xMax] == $half && [$box yMin] >= $half}]
  set north [expr {[$box yMin] == $half - $width && [$box yMax] == $half && [$box xMin] >= $half}]
  if {$east || $north} {
    lappend strips $obstruction
  }
}
if {![llength $strips]} {
  error "notch_keepout_remove: no keep-out strip in $::env(KEEPOUT_ODB)"
}
foreach obstruction $strips {
  odb::dbObstruction_destroy $obstruction
}
puts "notch keep-out: [llength $strips] strips removed, [llength [$block getObstructions]] obstructions left"
write_db $::env(KEEPOUT_ODB)
