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
# A report may ask for other corners (LIB_CORNERS="tt TT" for power).
source $platform_dir/liberty_suppressions.tcl
set lib_corners {ss SS ff FF}
if { [info exists ::env(LIB_CORNERS)] } {
  set lib_corners $::env(LIB_CORNERS)
}
define_corners {*}[dict keys $lib_corners]
set lib_dir $platform_dir/lib/NLDM
foreach {corner tag} $lib_corners {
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
# Repair may size the scan flops (SDFHx1 to x4 share their pins), which it
# never inserts. Run r16's worst setup path started on an SDFHx1 whose
# clock-to-output took 114 ps at SS into five loads, and the flops were kept
# from repair until this release. The falling-edge scan flops stay out.
set dont_use_patterns {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4*}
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

# HOLD REPAIR BY PATH CLASS
# A hold cell is chosen by the room that the path has for setup.
#
# Delay cells where setup has room. One HB4xp67 gives about 40 ps at FF
# and 100 to 130 ps at SS, where a BUFx2 gives 11 to 16 ps at FF: run r16's
# pclk paths (250 ps of hold uncertainty) and APB input paths, which keep
# some 9 ns of setup, carried chains of 16 to 22 BUFx2 each. The first pass
# lets in the delay cells and asks repair to keep hold_setup_room of setup
# on every path that it delays (repair checks each cell's delay at SS
# against the path's setup slack less that margin, and takes the cell back
# when the worst setup slack falls below it), so the delay cells go only to
# paths that keep several hundred ps of setup: inside pclk, from the APB
# inputs, and any clk path with that room.
#
# Paths inside pclk get pclk_hold_extra more hold margin in that pass, by a
# pclk-to-pclk hold uncertainty that much above the SDC's for the pass
# alone. Run r16's worst hold after the detailed route was on such a path
# (u_apb.apb_request to u_apb.apb_write_data[1], -6.7 ps at FF, from at
# least +9.2 ps after the global-route repair), and so was its worst hold
# at sign-off (apb_paddr[11] to u_apb.apb_word_address[7], +1.9 ps at FF).
# In run r20 the detailed route took 19.6 ps of hold from such a path
# (apb_paddr[8] to u_apb.apb_word_address[6], -3.9 ps at sign-off), more than
# the 15 ps given then, so the extra is now 30 ps. Their setup pays nothing
# for it. A margin of 25 ps on every path with room
# instead took 9,610 delay cells at the tree stage (an experiment on run
# r16's tree), most of them on clk paths that held already.
#
# Buffers where setup is tight. The second pass mends the rest with
# buffers, which fit a path to within a few ps of its margin: the fill
# input ports, whose budgets count from the reference register's clock
# (late latency for setup, early for hold, without reconvergence credit
# against the capture clock), have a narrow window between setup at SS and
# hold at FF, and a delay cell's 100 to 130 ps at SS cost run r13 its setup
# there. This pass keeps setup_margin of setup.
#
# A last pass lets the delay cells in again at the caller's margins for
# what buffers leave. Repair gives up on a path after a few cells
# (RSZ-0064), so each pass is called again while it adds cells, up to four
# rounds.
set hold_setup_room 300
set pclk_hold_extra 30

# The SDC's hold uncertainty of a clock, in ps.
proc sdc_hold_uncertainty { clock } {
  set stream [open constraints/hortator_func.sdc]
  set text [read $stream]
  close $stream
  if { ![regexp "\nset_clock_uncertainty -hold (\\S+) \\\[get_clocks $clock\\\]" $text -> value] } {
    error "HOLD: no hold uncertainty for $clock in constraints/hortator_func.sdc"
  }
  return $value
}

proc repair_hold_rounds { margin stage pass setup_margin } {
  set block [ord::get_db_block]
  for { set round 1 } { $round <= 4 } { incr round } {
    set before [worst_hold_slack]
    set cells_before [llength [$block getInsts]]
    on_one_thread repair_timing -hold -hold_margin $margin -setup_margin $setup_margin
    set added [expr { [llength [$block getInsts]] - $cells_before }]
    puts "$stage hold $pass round $round: $added cells, worst hold slack over SS and FF\
      [format %.1f $before] to [format %.1f [worst_hold_slack]] ps"
    if { $added == 0 } {
      break
    }
  }
}

proc repair_hold { margin stage { setup_margin 0 } } {
  set delay_cells [get_lib_cells */HB*xp67_ASAP7*]
  set pclk [get_clocks pclk]
  unset_dont_use $delay_cells
  set_clock_uncertainty -from $pclk -to $pclk -hold [expr { [sdc_hold_uncertainty pclk] + $::pclk_hold_extra }]
  repair_hold_rounds $margin $stage "delay cells with setup room" $::hold_setup_room
  unset_clock_uncertainty -from $pclk -to $pclk -hold
  set_dont_use $delay_cells
  repair_hold_rounds $margin $stage buffers $setup_margin
  unset_dont_use $delay_cells
  repair_hold_rounds $margin $stage "delay cells" $setup_margin
  set_dont_use $delay_cells
}

# ONE THREAD
# repair_timing -setup in the installed OpenROAD (26Q2) gave other bytes in
# one of six runs at 7 threads from run r16's tree (with the same log and
# slacks), and at one thread the same bytes as the other runs at 7. It
# therefore runs at one thread, and so does every other repair_timing
# (hold, and the ECO's threshold swaps), which shares its code. At one
# thread the tree stage's setup repair took 22 minutes against 11 at 7.
proc on_one_thread { args } {
  set_thread_count 1
  set code [catch { uplevel 1 $args } result options]
  set_thread_count $::env(THREADS)
  return -options $options $result
}

# MIRRORING
# optimize_mirroring flips cells about their vertical axis where that
# shortens their nets (1.2 to 1.5% of HPWL on this block), and gave two
# builds other orientations from one database: 9 cells in two runs at 7
# threads, and 36,974 against 36,975 cells mirrored at one thread in the
# tree stages of runs r17x and r17y (runs/r17_repeatability.rst). It is
# replaced by this pass (45 s on run r16's tree, 874,891.8 to 862,011.9 um,
# where optimize_mirroring reached 861,918.7 um), which visits the placed standard cells in the
# database's order, flips each one (N to FN, FS to S and back, which keeps
# its sites and rails) and keeps the flip only where the half-perimeter of
# its signal nets, in database units, gets shorter. Nets with more than
# mirror_net_pins pins are left out: one cell moves their box little, and
# they would make the pass slow.
set mirror_net_pins 64
set mirror_flip {R0 MY MY R0 MX R180 R180 MX}

proc net_hpwl { net } {
  set x_min {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if { $x_min eq {} } {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    } else {
      set x_min [expr { min($x_min, $x) }]
      set x_max [expr { max($x_max, $x) }]
      set y_min [expr { min($y_min, $y) }]
      set y_max [expr { max($y_max, $y) }]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    if { $x_min eq {} } {
      lassign [list $x $x $y $y] x_min x_max y_min y_max
    } else {
      set x_min [expr { min($x_min, $x) }]
      set x_max [expr { max($x_max, $x) }]
      set y_min [expr { min($y_min, $y) }]
      set y_max [expr { max($y_max, $y) }]
    }
  }
  if { $x_min eq {} } {
    return 0
  }
  return [expr { $x_max - $x_min + $y_max - $y_min }]
}

proc mirror_cells { stage } {
  set block [ord::get_db_block]
  set flipped 0
  set gain 0
  set total_before 0
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock] } {
      continue
    }
    set orient [$inst getOrient]
    if { ![dict exists $::mirror_flip $orient] } {
      continue
    }
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}
           || [$net getITermCount] + [$net getBTermCount] > $::mirror_net_pins || $net in $nets } {
        continue
      }
      lappend nets $net
    }
    if { [llength $nets] == 0 } {
      continue
    }
    set before 0
    foreach net $nets {
      incr before [net_hpwl $net]
    }
    lassign [$inst getLocation] x y
    $inst setOrient [dict get $::mirror_flip $orient]
    $inst setLocation $x $y
    set after 0
    foreach net $nets {
      incr after [net_hpwl $net]
    }
    if { $after < $before } {
      incr flipped
      incr gain [expr { $before - $after }]
    } else {
      $inst setOrient $orient
      $inst setLocation $x $y
    }
  }
  puts "$stage mirroring: $flipped cells flipped, their nets [format %.1f [ord::dbu_to_microns $gain]] um shorter"
}

# STEP HASHES
# Each stage writes the SHA-256 of its database after every step that
# changes it, to reports/hashes_<stage>.txt, so that two builds of one
# commit can be compared step by step and the first step that parts them
# named. OpenROAD writes a database byte for byte the same from the same
# content (runs r15 and r16 gave equal 4_1_tree.odb files).
proc step_hash { stage step } {
  set file $::build_dir/step_hash_[pid].odb
  write_db $file
  set hash [lindex [exec sha256sum $file] 0]
  file delete $file
  set report $::reports_dir/hashes_$stage.txt
  if { ![info exists ::step_hash_started($stage)] } {
    set ::step_hash_started($stage) 1
    set stream [open $report w]
  } else {
    set stream [open $report a]
  }
  puts $stream "$stage $step $hash"
  close $stream
  puts "HASH $stage $step $hash"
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
