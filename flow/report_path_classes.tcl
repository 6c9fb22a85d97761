# Worst setup endpoints at SS in func mode by path class, for the run
# record. Reads the final database with its extracted parasitics (or
# CHECK_DB and CHECK_SPEF) and the functional SDC, takes the worst path to
# each endpoint, and sorts the paths into classes by their start and end:
#   bank read      into a lane operand register, which a weight bank's read
#                  data reaches through the read crossbar
#   accumulate     the INT32 accumulate loop (into acc_top or acc_second)
#   lane           the rest of the lanes
#   fill           the fill path: into the weight banks' inputs and the
#                  prefetch and fill registers
#   ports          from an input port or to an output port
#   crossings      between clk and pclk (bounded by set_max_delay)
#   other          the rest (sequencer, gating, merge, result buffer, APB)
# It prints each class's endpoint count, worst slack and worst path, and a
# table of the 20 worst endpoints with their class.
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/routing.tcl
set ::clock_tree_built 1

lassign [report_database] db spef
# CHECK_SPEF = global takes the global router's parasitics of a database
# before detailed routing.
if { $spef eq "global" } {
  load_stage [file tail $db]
  estimate_parasitics -global_routing
  puts "CLASSES database $db, global-route parasitics, func mode, setup at SS"
} else {
  read_db $db
  foreach corner {ss ff} {
    read_spef -corner $corner $spef
  }
  read_sdc constraints/hortator_func.sdc
  puts "CLASSES database $db, parasitics $spef, func mode, setup at SS"
}

proc class_of { start end start_clock end_clock } {
  if { [regexp {^u_compute\.g_lane\[\d+\]\.u_lane\.weights\[} $end] } {
    return "bank read"
  }
  if { [regexp {^u_compute\.g_lane\[\d+\]\.u_lane\.acc_(top|second)\[} $end] } {
    return accumulate
  }
  if { [string match "u_compute.g_lane*" $end] } {
    return lane
  }
  if { [string first / $start] < 0 || [string first / $end] < 0 } {
    return ports
  }
  if { $start_clock ne $end_clock } {
    return crossings
  }
  if { [string match "g_bank*u_ram/*" $end] || [string match "u_prefetch.*" $end] || [string match "u_fill*" $end] } {
    return fill
  }
  return other
}

set paths [find_timing_paths -path_delay max -corner ss -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 1e30]
puts "CLASSES paths read: [llength $paths]"
set classes {}
set table {}
set seen {}
foreach path $paths {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  # An unclocked start (a reset port under set_max_delay) has no clock.
  if { [catch { get_name [get_property $path startpoint_clock] } start_clock] } {
    set start_clock ""
  }
  if { [catch { get_name [get_property $path endpoint_clock] } end_clock] } {
    set end_clock ""
  }
  set slack [get_property $path slack]
  # One row for each endpoint pin: its worst path, rising or falling.
  if { [dict exists $seen $end] } {
    continue
  }
  dict set seen $end 1
  set class [class_of $start $end $start_clock $end_clock]
  dict incr counts $class
  if { ![dict exists $classes $class] || $slack < [lindex [dict get $classes $class] 0] } {
    dict set classes $class [list $slack $start $end]
  }
  lappend table [list $slack $class $start $end]
}
puts "CLASSES endpoints with a constrained setup path: [dict size $seen]"
foreach class {"bank read" accumulate lane fill ports crossings other} {
  if { ![dict exists $classes $class] } {
    puts "CLASS [format %-11s $class] no endpoints"
    continue
  }
  lassign [dict get $classes $class] slack start end
  puts "CLASS [format %-11s $class] [format %6d [dict get $counts $class]] endpoints, worst [format %7.1f $slack] ps: $start -> $end"
}
puts "WORST 20"
foreach row [lrange [lsort -real -index 0 $table] 0 19] {
  lassign $row slack class start end
  puts "  [format %7.1f $slack]  [format %-11s $class] $start -> $end"
}
