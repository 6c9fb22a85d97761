source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/png.tcl
source $flow_dir/routing.tcl

# The detailed route starts from the repaired global route of the global
# route stage (flow/global_route.tcl), whose guides the database holds, so
# that a build stopped here starts again from it.
set ::clock_tree_built 1
load_stage 5_1_grt.odb
set block [ord::get_db_block]
set start_time [clock seconds]
file delete $reports_dir/route_drc.rpt
set timing_report $reports_dir/route_timing.rpt
close [open $timing_report w]

# DETAILED ROUTE
# The passes are capped, so that a route that does not converge still
# reaches the final stage and sign-off, which count its markers. Run r7 took
# 30 to 50 minutes a pass and still had 5,472 markers after three. The
# marker report is also written every second pass.
set detail_start [clock seconds]
detailed_route -output_drc $reports_dir/route_drc.rpt -drc_report_iter_step 2 -droute_end_iter 10 -verbose 1
step_hash route detailed_route
# An empty report stands for a route without markers, so that the ECO can
# tell it from a route that never ran.
if { ![file exists $reports_dir/route_drc.rpt] } {
  close [open $reports_dir/route_drc.rpt w]
}
set violations [count_markers $reports_dir/route_drc.rpt]
puts "ROUTE detailed route done in [format %.1f [expr { ([clock seconds] - $detail_start) / 60.0 }]] min,\
  $violations violations"

# ROUTED TIMING
write_routed_stage 5_route.odb 5_route.spef
set stream [open $timing_report a]
foreach corner {ss ff} {
  puts $stream "detailed route [corner_figures $corner]"
}
puts $stream "detailed route violations $violations"
close $stream
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing_report
puts "ROUTE runtime [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]] min"
