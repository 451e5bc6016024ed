# the L-shaped die gives the block a system-reserved obstruction over the notch, which the flow's final
# report tries to delete before writing the DEF and stops (ODB-1111); such obstructions are kept
rename odb::dbObstruction_destroy wge_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {[$obstruction isSystemReserved]} {
    return
  }
  wge_obstruction_destroy $obstruction
}
