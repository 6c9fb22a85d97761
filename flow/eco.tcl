source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/routing.tcl
source $flow_dir/eco_hold.tcl
source $flow_dir/eco_cells.tcl

# PASSES
# The first pass starts from the route stage. When it adds cells, it routes
# every signal net again and writes 5_eco_routed.odb, and the threshold
# swaps that it chose on the first wires no longer hold: in run r14 the new
# route left setup at -31.1 ps at SS, against +0.1 ps after the swaps on the
# first route. A second pass (ECO_INPUT = 5_eco_routed) then chooses the
# swaps again on the new wires, and never adds cells.
set input 5_route
if { [info exists ::env(ECO_INPUT)] } {
  set input $::env(ECO_INPUT)
}
set first_pass [expr { $input eq "5_route" }]
set ::clock_tree_built 1
load_routed_stage $input.odb $input.spef
set block [ord::get_db_block]
set start_time [clock seconds]
file delete $build_dir/5_eco_swaps.txt $build_dir/5_eco.odb
if { $first_pass } {
  file delete $build_dir/5_eco_routed.odb $build_dir/5_eco_routed.spef
}
# Each cell's width as routed, so that the ECO's new and resized cells are
# the only ones that legalisation moves.
set existing {}
foreach inst [$block getInsts] {
  dict set existing [$inst getName] [[$inst getMaster] getWidth]
}
set eco_report $reports_dir/eco_timing.rpt
if { !$first_pass } {
  set eco_report $reports_dir/eco_timing_second.rpt
}
set stream [open $eco_report w]
foreach corner {ss ff} {
  puts $stream "before ECO [corner_figures $corner]"
}
close $stream

# The route stage caps the detailed router's passes, and the ECO routes
# again when they left markers. The second pass counts the markers of the
# first pass's route.
set route_markers_report $reports_dir/route_drc.rpt
if { !$first_pass } {
  set route_markers_report $reports_dir/eco_drc.rpt
}
if { ![file exists $route_markers_report] } {
  error "ECO: $route_markers_report is missing, so the routed markers are unknown"
}
set route_markers [count_markers $route_markers_report]
# Slew and capacitance limits, as the routed wires load them. The timer
# gives the test enable nets their slew although the SDC holds scan_en at 0.
proc electrical_violations { } {
  return [expr { [sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] }]
}
set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
set hold_slack [worst_hold_slack]
set electrical [electrical_violations]
puts "ECO before: setup [format %.1f $setup_slack] ps at SS, hold [format %.1f $hold_slack] ps over SS and FF,\
  $electrical slew and capacitance violations, $route_markers router markers"
# Hold is repaired to a margin over the flow's SDC (flow/eco_hold.tcl).
# Setup keeps a margin too: run r13's final database read -5.4 ps at SS in
# the flow's timing and -7.7 ps in the sign-off's, on the same fill port
# path; the reference register of the port budgets and the extraction are
# each the sign-off's own there.
#
# The margins sit 1 ps above the block's integration margin (setup +10 ps
# at SS, hold +5 ps at every corner; specification, section Integration
# margin): run r16's ECO view and its sign-off agreed within 0.1 ps.
set hold_margin 6
set setup_margin 11
if { $setup_slack >= $setup_margin && $hold_slack >= $hold_margin && $electrical == 0 && $route_markers == 0 } {
  puts "ECO nothing to repair"
  write_db $build_dir/5_eco.odb
  file copy -force $build_dir/$input.spef $build_dir/5_eco.spef
  exit
}

# GLOBAL ROUTER
# A cell swap or a new cell reports its nets to the global router, which
# crashes in addDirtyNet when it has not routed in this session, so it
# routes first.
set_route_layer_adjustments
global_route -congestion_iterations 50

# SETUP BY THRESHOLD VOLTAGE
# The kit's LVT, RVT and SLVT cells share their layout, so a swap needs no
# new wire and the extracted parasitics stay valid. In run r9, 20 swaps
# took setup at SS from -78.7 to +0.1 ps. In this session, though, the
# global router takes the wires off every net of a swapped cell (51 nets
# were open in run r9's GDS), so without a reroute below the swaps are
# written to a list, and flow/eco_swaps.tcl makes them on the routed
# database in a session without the router.
proc vt_free_name { master_name } {
  regsub {_ASAP7_75t_(L|R|SL)$} $master_name {} base
  return $base
}
# The cells whose master differs from the routed database's, as a list of
# threshold swaps {name master} and a list of other resizes
# {name before after}.
proc eco_changes { masters_before } {
  set swaps {}
  set resized {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if { [dict exists $masters_before $name] && [dict get $masters_before $name] ne $master } {
      if { [vt_free_name [dict get $masters_before $name]] eq [vt_free_name $master] } {
        lappend swaps [list $name $master]
      } else {
        lappend resized [list $name [dict get $masters_before $name] $master]
      }
    }
  }
  return [list $swaps $resized]
}
set masters_before {}
foreach inst [$block getInsts] {
  dict set masters_before [$inst getName] [[$inst getMaster] getName]
}
# Repair may also resize a cell, which changes its outline. A route below
# keeps such resizes; without one they cannot be made, so each is undone,
# its cell is held, and the swaps are chosen again around it. In run r14c
# one resize left out (OR5x1 to OR5x2 on a bank write-data path) took the
# final database from +5.2 to -10.7 ps at SS.
set new_cells [expr { $first_pass && (![info exists ::env(ECO_NEW_CELLS)] || $::env(ECO_NEW_CELLS) ne "0") }]
set held {}
for { set round 1 } { $round <= 3 } { incr round } {
  on_one_thread repair_timing -setup -sequence vt_swap -repair_tns 100 -setup_margin $setup_margin
  set setup_slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene ss] max]]
  puts "ECO round $round: worst setup slack at SS after threshold swaps [format %.1f $setup_slack] ps"
  # Hold misses that a slower flavour of a cell on the path mends need no
  # new cell, so they are tried before the reroute below, and are listed
  # with the setup swaps.
  set hold_swapped [hold_vt_swaps $hold_margin 50 ECO]
  puts "ECO $hold_swapped threshold swaps for hold, worst hold slack [format %.1f [worst_hold_slack]] ps over SS and FF"
  lassign [eco_changes $masters_before] swaps resized
  puts "ECO [llength $swaps] threshold swaps, [llength $resized] other resizes"
  if { [llength $resized] == 0 || ($new_cells && [worst_hold_slack] < $hold_margin) || $round == 3 } {
    break
  }
  foreach change $resized {
    lassign $change name before after
    set inst [$block findInst $name]
    $inst swapMaster [[ord::get_db] findMaster $before]
    $inst setDoNotTouch 1
    lappend held $inst
  }
  puts "ECO round $round: [llength $resized] resizes undone and their cells held"
}
foreach inst $held {
  $inst setDoNotTouch 0
}

# SLEW BY THRESHOLD VOLTAGE
# Drivers of pins over the slew limit take a faster flavour of their cell
# (flow/eco_cells.tcl). The test enable nets are among them: the repairs
# after the tree stage leave a constant net alone, and the SDC holds
# scan_en at 0. A pin that still misses is reported after the ECO and
# judged by the sign-off.
set slew_swapped [eco_slew_vt_swaps $hold_margin]
lassign [eco_changes $masters_before] swaps resized
puts "ECO $slew_swapped threshold swaps for slew, [electrical_violations] slew and capacitance violations,\
  [llength $swaps] threshold swaps in all"

# SLEW, CAPACITANCE AND HOLD
# Paths that the swaps leave under the hold margin get a delay cell each,
# and drivers over the slew limit a larger cell on the way
# (flow/eco_cells.tcl). Run r19 added cells only below 0 ps and ended at
# +0.85 ps at FF, under the integration margin. The new and
# resized cells are legalised around the kept cells, and then every signal
# net is routed again from new guides, which takes about as long as the
# route stage's detailed route. Rerouting only the nets of the changed
# cells, with the other wires kept, took as long per pass on run r10's
# database and stopped three times on scan pins of untouched flops that
# had lost their access points (DRT-1231, run r11), so it is not used.
# Slew or capacitance misses alone do not start the second route; they are
# reported below and judged by the sign-off. ECO_NEW_CELLS = 0 leaves out
# the new cells and the second route, and keeps the swaps alone: a hold
# miss that they leave then stands for the sign-off to judge.
set eco_markers $route_markers
set routed 0
set hold_slack [worst_hold_slack]
if { $hold_slack < $hold_margin && !$new_cells } {
  puts "ECO new cells left out (ECO_NEW_CELLS = 0): worst hold slack [format %.1f $hold_slack] ps stays"
}
if { $hold_slack < $hold_margin && $new_cells } {
  set resized_drivers [eco_slew_drivers]
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  set hold_cells [eco_hold_cells $hold_margin 15]
  set_dont_use $delay_cells
  puts "ECO cells: [llength $hold_cells] delay cells, [llength $resized_drivers] drivers resized,\
    worst hold slack [format %.1f [worst_hold_slack]] ps, [electrical_violations] slew and capacitance violations"

  set fixed {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $existing [$inst getName]]
         && [dict get $existing [$inst getName]] == [[$inst getMaster] getWidth] } {
      $inst setPlacementStatus LOCKED
      lappend fixed $inst
    }
  }
  detailed_placement
  foreach inst $fixed {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect

  set cleared 0
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      incr cleared
    }
  }
  puts "ECO [expr { [llength [$block getInsts]] - [dict size $existing] }] new cells, $cleared nets routed again"
  global_route -congestion_iterations 50
  set routed 1
}

# MARKERS
# Without new cells, the detailed router goes on from the kept wires and
# the markers that the route stage left. No run has needed this yet. The
# second pass routes nothing: markers that the first pass's route left
# stand for the sign-off to judge.
if { $routed || ($first_pass && $route_markers > 0) } {
  set detail_start [clock seconds]
  file delete $reports_dir/eco_drc.rpt
  detailed_route -output_drc $reports_dir/eco_drc.rpt -droute_end_iter 10 -verbose 1
  if { ![file exists $reports_dir/eco_drc.rpt] } {
    close [open $reports_dir/eco_drc.rpt w]
  }
  set eco_markers [count_markers $reports_dir/eco_drc.rpt]
  puts "ECO detailed route: $eco_markers markers, against $route_markers after the route stage,\
    [format %.1f [expr { ([clock seconds] - $detail_start) / 60.0 }]] min"

  write_routed_stage 5_eco_routed.odb 5_eco_routed.spef
  file delete $build_dir/5_eco_swaps.txt
} else {
  # Only threshold swaps are listed. A resize changes the cell's outline,
  # which would need legalising and new wires, so it is left out here and
  # its slack is reported below as the database will have it.
  foreach change $resized {
    lassign $change name before after
    puts "ECO left out: $name from $before to $after"
    [$block findInst $name] swapMaster [[ord::get_db] findMaster $before]
  }
  set stream [open $build_dir/5_eco_swaps.txt w]
  foreach swap $swaps {
    puts $stream [join $swap " "]
  }
  close $stream
  file delete $build_dir/5_eco.odb
}

# TIMING AFTER THE ECO
set stream [open $eco_report a]
foreach corner {ss ff} {
  puts $stream "after ECO [corner_figures $corner]"
}
puts $stream "slew and capacitance violations [electrical_violations] after the ECO"
close $stream
report_check_types -max_slew -max_capacitance -violators -digits 1 >> $eco_report
set stream [open $eco_report a]
puts $stream "router markers $route_markers after the route stage, $eco_markers after the ECO"
close $stream
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $eco_report
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $eco_report
puts "ECO runtime [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]] min"
