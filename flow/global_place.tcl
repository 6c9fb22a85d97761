source $::env(FLOW_DIR)/setup.tcl

load_stage 2_floorplan.odb
set start_time [clock seconds]

# GLOBAL PLACEMENT
# The density target sits 0.10 above the cells' share of the free rows. At
# 0.20 above (run r7) the logic packed into the middle of the block, with
# the south corners and the east wing empty, and detailed routing of the
# crossbar strip under the banks still had 5,472 markers after three passes.
set block [ord::get_db_block]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr { $row_area + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]] }]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![$master isBlock] } {
    set cell_area [expr { $cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }
}
set density [format %.2f [expr { min(0.70, $cell_area / $row_area + 0.10) }]]
puts "PLACE cell area [format %.1f $cell_area] um2 over [format %.1f $row_area] um2 of rows, density target $density"

global_placement -timing_driven -routability_driven -density $density
step_hash gpl global_placement
source $flow_dir/scan_stitch.tcl
step_hash gpl scan_stitch
set gpl_minutes [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]]
puts "GLOBAL PLACE runtime $gpl_minutes min"
report_core_figures "GLOBAL PLACE"
check_supply_connections "GLOBAL PLACE" 0
write_db $build_dir/3_gpl.odb
