source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PROJECT_DIR)/flow/handoff_notch.tcl
load_design 6_final.odb 6_final.sdc

set level $::env(DESIGN_NAME)
set folder $::env(HANDOFF_DIR)
set block [ord::get_db_block]

# layout
set database $::env(RESULTS_DIR)/6_final.odb
set layout $::env(RESULTS_DIR)/6_final.gds
if {[file mtime $layout] < [file mtime $database]} {
  error "handoff: $layout is older than $database; write the layout of this database first"
}
file copy -force $layout $folder/$level.gds

# abstract
# the kit's tech LEF defines no OVERLAP layer, so the top's L outline goes out as a rectangle whose notch
# must be obstructed on every routing layer; the system obstructions over the notch give the region. The
# abstract leaves the cut layers open there, which is harmless, as no via fits without metal above and below
write_abstract_lef -bloat_occupied_layers $folder/$level.lef
set cutouts {}
set dbu [$block getDbUnitsPerMicron]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {![$obstruction isSystemReserved] || [[$box getTechLayer] getType] ne "ROUTING"} {
    continue
  }
  lappend cutouts [list [[$box getTechLayer] getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
puts "handoff: [check_notch $folder/$level.lef $cutouts]"

# netlists
write_verilog -remove_cells [find_physical_only_masters] $folder/$level.v
write_verilog -include_pwr_gnd $folder/${level}_pg.v

# parasitics
# the kit's LEF gives the cut layers no resistance; load_design has read the flow's RC file, which sets them,
# so the vias are extracted with the resistance that the flow and sign-off use
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    puts "handoff: cut [$layer getName] [$layer getResistance] ohm"
  }
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $folder/$level.spef
