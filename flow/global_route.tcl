source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/png.tcl
source $flow_dir/routing.tcl

set ::clock_tree_built 1
load_stage 4_cts.odb
set block [ord::get_db_block]
set start_time [clock seconds]

set_route_layer_adjustments

# GLOBAL ROUTE
# The route is allowed to finish with overflow, so that the congestion map
# can be drawn, and the stage stops on it below.
file delete $reports_dir/congestion.rpt $reports_dir/route_drc.rpt $reports_dir/congestion_repair_design.rpt \
  $reports_dir/congestion_repair_timing.rpt $reports_dir/congestion_repair_slew.rpt
global_route -congestion_report_file $reports_dir/congestion.rpt -congestion_iterations 50 -allow_congestion -verbose
step_hash grt global_route

set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 \
  -display_option [list "Heat Maps/Routing Congestion" true] \
  -display_option {Layers/M1 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $reports_dir/congestion.png

set overflow [count_markers $reports_dir/congestion.rpt]
puts "ROUTE global route overflow in $overflow gcells"
if { $overflow > 0 } {
  puts "ROUTE error: global route overflows, see $reports_dir/congestion.png"
  exit 1
}

estimate_parasitics -global_routing
set timing_report $reports_dir/grt_timing.rpt
set stream [open $timing_report w]
foreach corner {ss ff} {
  puts $stream "global route [corner_figures $corner]"
}
close $stream
puts "ROUTE global route done in [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]] min"

# REPAIR ON GLOBAL-ROUTE PARASITICS
# The tree stage repairs on placement estimates only. In run r9 the routed
# block then missed slew at SS on 17 pins (hold cells driving clock-gate
# enables; 6 of them already after the tree in run r10), hold on the scan
# inputs, and setup by 78.7 ps at SS after detailed routing, and each ECO
# that adds cells costs a second detailed route. Slew and capacitance are
# therefore repaired here with a margin for the extracted wires, then setup
# at SS and hold over SS and FF, and the moved cells are legalised and their
# nets routed again before the guides are written.
#
# The margin follows run r10, whose 2,003 nets over 60 um with more than
# 100 ps of slew read, at SS, extracted against global-route estimates, a
# ratio of 1.08 at the median, 1.25 at the 90th percentile, 1.42 at the 99th
# and 1.53 at most; the longer the net, the wider the spread. A margin of
# 15% covers a ratio of 1.18 only, and rsp_data[12]'s 175 um wire (274.6 ps
# estimated, 375.1 ps extracted) broke the 320 ps limit. A slew margin of
# 35% covers a ratio of 1.54. Capacitance grows with the wire alone, less
# than slew, and keeps a margin of 25%.
set slew_margin 35
set cap_margin 25

# Setup and hold are repaired here with margins for the detailed route,
# which moves the slacks that these estimates give. The worst setup at SS
# and hold at FF after this repair and after the detailed route were:
#   run r14c   setup  -5.7 to -24.9 ps (-19.2)   hold +4.6 to -0.4 ps  (-5.0)
#   run r15    setup  -3.5 to -21.7 ps (-18.2)   hold +9.1 to +1.1 ps  (-8.0)
#   run r16    setup  -1.0 to -13.0 ps (-12.0)   hold +9.2 to -6.7 ps (-15.9)
#   run r16b   setup  -1.9 to -23.0 ps (-21.1)   hold +9.2 to -1.1 ps (-10.3)
# (run r16b is a clean-clone rebuild of run r16's design files; runs/README.rst).
# The setup margin covers the largest setup shift, so that the detailed
# route lands at about zero or above and the ECO's threshold swaps take the
# rest to the integration margin (+10 ps at SS; specification, section
# Integration margin). The largest hold shift, 15.9 ps in run r16, was on a
# pclk path, which the repair's first pass gives 15 ps more margin than the
# rest (setup.tcl, HOLD REPAIR BY PATH CLASS); the other shifts were 5.0 to
# 10.3 ps. The hold margin covers those with the +5 ps of the integration
# margin on top. The buffers on tight paths keep 10 ps of
# setup, so that hold repair does not spend what the setup margin bought.
set grt_setup_margin 22
set grt_hold_margin 15
set grt_hold_setup_margin 10
set repair_start [clock seconds]
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_electrical_before.rpt
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
step_hash grt repair_design
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_design.rpt
step_hash grt incremental_route_1
estimate_parasitics -global_routing
on_one_thread repair_timing -setup -repair_tns 100 -setup_margin $grt_setup_margin
step_hash grt repair_timing_setup
repair_hold $grt_hold_margin ROUTE $grt_hold_setup_margin
step_hash grt repair_hold
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_timing.rpt
step_hash grt incremental_route_2
estimate_parasitics -global_routing

# Setup and hold repair and the new routes after them can leave nets over
# the slew limit: in run r12, 13 pins of one BUFx5 net with 26 loads read
# 372 ps at SS against 320. Slew and capacitance are therefore repaired a
# second time.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
step_hash grt repair_design_2
global_route -start_incremental
detailed_placement -max_displacement 60
global_route -end_incremental -congestion_report_file $reports_dir/congestion_repair_slew.rpt
step_hash grt incremental_route_3
check_placement -verbose
estimate_parasitics -global_routing
set repaired_overflow [expr { [count_markers $reports_dir/congestion_repair_design.rpt] \
  + [count_markers $reports_dir/congestion_repair_timing.rpt] + [count_markers $reports_dir/congestion_repair_slew.rpt] }]
puts "ROUTE repair on global-route parasitics took [format %.1f [expr { ([clock seconds] - $repair_start) / 60.0 }]] min,\
  overflow after it in $repaired_overflow gcells"
if { $repaired_overflow > 0 } {
  puts "ROUTE error: incremental global route after repair overflows"
  exit 1
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/grt_electrical.rpt
set stream [open $timing_report a]
foreach corner {ss ff} {
  puts $stream "after global-route repair [corner_figures $corner]"
}
close $stream
write_guides $build_dir/route.guide
write_db $build_dir/5_1_grt.odb
puts "GLOBAL ROUTE runtime [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]] min"
