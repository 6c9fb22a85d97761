set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir $::env(BUILD_DIR)
set flow_dir $::env(FLOW_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set_thread_count $::env(THREADS)

set vt_tags {L R SL}
set sram_masters {fakeram_256x128 fakeram_256x64 fakeram7_64x256}

# LIBRARY EXCHANGE FORMAT
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $vt_tags {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  read_lef $platform_dir/lef/$sram.lef
}

# LIBERTY AT SS AND FF
source $platform_dir/liberty_suppressions.tcl
define_corners ss ff
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} {ss SS ff FF} {
  foreach vt $vt_tags {
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  # The SRAM views are typical only, so both corners read the same file.
  foreach sram $sram_masters {
    read_liberty -corner $corner $lib_dir/$sram.lib
  }
}

# CELLS KEPT FROM REPAIR
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
proc apply_dont_use { patterns } {
  foreach pattern $patterns {
    set cells [get_lib_cells -quiet */$pattern]
    if { [llength $cells] > 0 } {
      set_dont_use $cells
    }
  }
}

# SITE AND TAPS
set site_name asap7sc7p5t
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# ROUTING LAYERS
proc set_block_routing_layers { } {
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
}

# WIRE PARASITICS
proc set_block_wire_rc { } {
  source $::platform_dir/setRC.tcl
  # The platform averages clock wires at 51 ohm/um, and the tree will run on
  # M5 at 19 ohm/um.
  set_wire_rc -clock -layer M5
}

proc load_stage { odb_name } {
  read_db $::build_dir/$odb_name
  read_sdc constraints/hortator_func.sdc
  apply_dont_use $::dont_use_patterns
  set_block_wire_rc
  set_block_routing_layers
}

# CORE FIGURES
# Utilization counts cells, taps and macros over the notched core.
proc report_core_figures { stage } {
  set block [ord::get_db_block]
  set points [[$block getCoreAreaPolygon] getPoints]
  set count [$points size]
  set twice_area 0.0
  for { set index 0 } { $index < $count } { incr index } {
    set here [$points get $index]
    set next [$points get [expr { ($index + 1) % $count }]]
    set twice_area [expr { $twice_area + double([$here getX]) * [$next getY] - double([$next getX]) * [$here getY] }]
  }
  set core_area [expr { abs($twice_area) / 2.0 / pow([$block getDbUnitsPerMicron], 2) }]

  set cells 0
  set taps 0
  set macros 0
  set cell_area 0.0
  set total_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
    set total_area [expr { $total_area + $area }]
    if { [$master isBlock] } {
      incr macros
    } elseif { [$master getName] eq $::tap_master } {
      incr taps
    } else {
      incr cells
      set cell_area [expr { $cell_area + $area }]
    }
  }
  puts "$stage cells $cells ([format %.1f $cell_area] um2), taps $taps, macros $macros,\
    utilization [format %.1f [expr { 100.0 * $total_area / $core_area }]]% of the notched core ([format %.1f $core_area] um2)"
}

# SLACK AT ONE CORNER
proc corner_figures { corner } {
  set scene [sta::find_scene $corner]
  set figures {}
  foreach {side name} {max setup min hold} {
    lappend figures "$name WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]] ps\
      TNS [format %.1f [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]] ps"
  }
  return "$corner: [join $figures {, }]"
}

# WORST HOLD SLACK
# Sign-off judges hold at every corner. At global route in run r9 the pclk
# scan chain missed hold at SS too (-28.9 ps, against -144.3 ps at FF), so
# the repairs and the ECO read the worse of the two corners.
proc worst_hold_slack { } {
  set worst {}
  foreach corner {ss ff} {
    set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] min]]
    if { $worst eq {} || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# HOLD REPAIR
# Hold is repaired in two passes. The first uses buffers only. A buffer
# gives 12 to 16 ps at FF, so a path is mended to within a few ps of its
# margin; one HB4xp67 gives about 40 ps at FF and 100 to 130 ps at SS, and a
# path that needs a little more than one of them gets two. On the fill
# input ports this overshoot cost the setup at SS that run r13 missed: their
# budgets count from the reference register's clock, which gets the late
# latency for setup and the early one for hold without reconvergence credit
# against the capture clock (76 ps at SS and 48 ps at FF in run r14's tree),
# so the ports have a narrow window between setup at SS and hold at FF. The
# second pass lets in the platform's HB delay cells, which repair otherwise
# keeps out, for paths that buffers leave short, such as the pclk scan
# chain with its 250 ps of hold uncertainty. Repair gives up on a path after a few cells (RSZ-0064), so each pass is
# called again while the worst slack improves.
proc repair_hold_rounds { margin stage pass } {
  for { set round 1 } { $round <= 4 } { incr round } {
    set before [worst_hold_slack]
    if { $before >= 0 } {
      break
    }
    repair_timing -hold -hold_margin $margin
    set after [worst_hold_slack]
    puts "$stage hold $pass round $round: worst hold slack over SS and FF [format %.1f $before] to [format %.1f $after] ps"
    if { $after <= $before } {
      break
    }
  }
}

proc repair_hold { margin stage } {
  repair_hold_rounds $margin $stage buffers
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  unset_dont_use $delay_cells
  repair_hold_rounds $margin $stage "delay cells"
  set_dont_use $delay_cells
}

# SUPPLY CONNECTIONS
# Every cell joins the grid, and a cell left off either supply stops the
# flow. The grid's connectivity is checked on a legal placement only: after
# global placement the cells sit off their rows, and their rail shapes do
# not touch the grid yet.
proc check_supply_connections { stage { legal 1 } } {
  global_connect
  set unconnected 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if { ($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL" } {
        puts "$stage unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        incr unconnected
      }
    }
  }
  if { $legal } {
    check_power_grid -net VDD
    check_power_grid -net VSS
  }
  if { $unconnected > 0 } {
    puts "$stage error: $unconnected supply pins are unconnected"
    exit 1
  }
}
