source $::env(FLOW_DIR)/setup.tcl

load_stage 3_place.odb
set block [ord::get_db_block]
set start_time [clock seconds]

# CLOCK PIN BUFFERS
# The clock pins stand on the north edge, across the bank row from the
# logic, and the ports' driver (a BUFx2) took 60 ps at SS over the first
# stretch of the trunk in run r18. A BUFx24 on each pin drives the trunk.
foreach port {clk pclk} {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx24_ASAP7_75t_L] ${port}_pin_buffer]
  set root_net [odb::dbNet_create $block ${port}_root]
  $root_net setSigType CLOCK
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $root_net
  set pin [$bterm getBBox]
  set master [$buffer getMaster]
  $buffer setLocation [expr { ([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2 }] \
    [expr { ([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2 }]
  $buffer setPlacementStatus PLACED
}
step_hash cts clock_pin_buffers

# SRAM CLOCK PINS
# The SRAMs leave the clock net before the tree is built, or the tree builder
# balances them on a macro tree of their own. They are hung back on the
# register tree further down, ahead of the flops that drive them.
set clock_port_net [$block findNet clk_root]
set sram_pins {}
foreach iterm [$clock_port_net getITerms] {
  if { [[[$iterm getInst] getMaster] isBlock] } {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
}
puts "CTS SRAM clock pins taken off the tree: [llength $sram_pins]"

proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# CLOCK GATES
# On trial trees of run r19's placement every register that the clock
# reached last sat behind a clock gate. Three causes were found there, and
# each is taken out before the tree is built:
# - Some gates serve registers across the whole block (a lane pair's span
#   16 to 200 um in x). Each gate's registers are split in halves across the
#   longer side of their bounding box until every part fits in a square of
#   60 um, and every part after the first gets a copy of the gate on the
#   same clock, enable and test enable, at the part's centroid.
# - Some gates stand far from their registers (the gate table's capture gate
#   110 um away), which put repeaters between the gate and its subtree. A
#   gate more than 30 um from its first part's centroid moves there.
# - The RVT gate took 80 ps on a long wire at SS. Every gate takes the SLVT
#   flavour of the same cell, which has the same footprint and function.
set clone_span 60.0                    ;# um
set gate_reach 30.0                    ;# um
set gate_master [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
set dbu [$block getDbUnitsPerMicron]

proc sink_span { sinks } {
  set xs [lmap sink $sinks { lindex $sink 1 }]
  set ys [lmap sink $sinks { lindex $sink 2 }]
  set dx [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set dy [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  return [list $dx $dy]
}

proc split_sinks { sinks limit } {
  lassign [sink_span $sinks] dx dy
  if { max($dx, $dy) <= $limit || [llength $sinks] < 2 } {
    return [list $sinks]
  }
  set axis [expr { $dx >= $dy ? 1 : 2 }]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr { [llength $sorted] / 2 }]
  return [concat [split_sinks [lrange $sorted 0 [expr { $half - 1 }]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

proc centroid { sinks } {
  set sum_x 0
  set sum_y 0
  foreach sink $sinks {
    incr sum_x [lindex $sink 1]
    incr sum_y [lindex $sink 2]
  }
  return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

set clone_count 0
set cloned_gates 0
set moved_gates 0
foreach gate [$block getInsts] {
  if { ![string match ICG* [[$gate getMaster] getName]] } {
    continue
  }
  $gate swapMaster $gate_master
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gated_net getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set parts [split_sinks $sinks [expr { $clone_span * $dbu }]]

  lassign [centroid [lindex $parts 0]] x y
  lassign [$gate getLocation] gate_x gate_y
  if { abs($gate_x - $x) + abs($gate_y - $y) > $gate_reach * $dbu } {
    place_at $gate $x $y
    incr moved_gates
  }

  if { [llength $parts] > 1 } {
    incr cloned_gates
  }
  foreach part [lrange $parts 1 end] {
    incr clone_count
    set clone [odb::dbInst_create $block $gate_master clock_gate_clone_$clone_count]
    set clone_net [odb::dbNet_create $block clock_gate_clone_${clone_count}_gclk]
    $clone_net setSigType CLOCK
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$clone findITerm GCLK] connect $clone_net
    foreach sink $part {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $clone_net
    }
    place_at $clone {*}[centroid $part]
  }
}
puts "CTS clock gates: $clone_count copies for $cloned_gates gates, $moved_gates gates moved to their registers"
detailed_placement -max_displacement 60
step_hash cts clock_gates

# CLOCK TREE
# Run r18's tree used BUFx12 alone, 2,487 of them with 933 dummy loads for
# 11,192 clock pins, one BUFx12 leaf for every 4.5 pins. Leaves now take up
# to 16 pins within 35 um from BUFx4, BUFx8 or BUFx12, which keeps the leaf
# slew near run r18's at SS. Clock gates are sinks of a macro tree of their
# own, with up to 4 gates within 40 um on a buffer: on trial trees that took
# the mean latency at SS from 487 to 474 ps against 8 gates within 60 um. The builder's detours round the SRAMs added about 20 ps of latency
# on trial trees, so it builds without them, and legalisation moves any
# buffer that stands over an SRAM into the channels.
clock_tree_synthesis -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -root_buf BUFx16f_ASAP7_75t_L -sink_clustering_enable -sink_clustering_size 16 -no_obstruction_aware \
  -sink_clustering_max_diameter 35 -dont_use_dummy_load -repair_clock_nets \
  -macro_clustering_size 4 -macro_clustering_max_diameter 40
step_hash cts clock_tree_synthesis
set_propagated_clock [all_clocks]

# The tree builder balances the register tree against the clock gates'
# subtrees from its own estimates, with chains of BUFx16f (delaybuf<N>). In
# trial trees on run r18's placement those chains sat on the latest paths,
# and up to 11 of them stood in a row. They are taken out, and the balance
# passes below set the delay from the timer's arrivals in BUFx2 steps.
set removed 0
foreach inst [$block getInsts] {
  if { ![string match delaybuf_* [$inst getName]] } {
    continue
  }
  set in_net [[$inst findITerm A] getNet]
  set out_net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$out_net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $in_net
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out_net
  incr removed
}
puts "CTS tree builder's balance buffers removed: $removed"
step_hash cts balance_buffers_removed

# GATED SUBTREES
# The builder gives every clock net its root buffer, a BUFx16f, and the
# levels under that root as well, so each of the 258 gated subtrees
# started with up to seven BUFx16f. Inside the gated subtrees they become
# BUFx12: on the trial tree this took the tree's power at TT, with every
# clock toggling, from 20.4 to 18.2 mW, for 10 ps of latency at SS.
set gated_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc resize_gated { net } {
  set count 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if { ![string match BUF* $master_name] } {
      continue
    }
    if { $master_name eq "BUFx16f_ASAP7_75t_L" } {
      $inst swapMaster $::gated_master
      incr count
    }
    incr count [resize_gated [[$inst findITerm Y] getNet]]
  }
  return $count
}

set resized 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    incr resized [resize_gated [[$inst findITerm GCLK] getNet]]
  }
}
puts "CTS gated subtrees: $resized BUFx16f made BUFx12"
step_hash cts gated_subtrees

# The few pclk registers lie across the whole block, and the tree builder's
# long leaf wires gave them 120 ps of slew at SS. Clock wires are cut at
# 70 um, which gave 48 ps at SS on the trial trees.
estimate_parasitics -placement
repair_clock_nets -max_wire_length 70
step_hash cts repair_clock_nets

# CLOCK TREE WALK
# Nodes are the tree's buffers and the clock gates, leaves the registers'
# clock pins. Dummy loads, whose outputs are open, carry no sinks.
proc clock_loads { inst } {
  set loads {}
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if { ![$load isOutputSignal] } {
        lappend loads $load
      }
    }
  }
  return $loads
}

proc clock_input { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK" } {
      return $iterm
    }
  }
  return ""
}

proc is_register_clock { iterm } {
  set inst [$iterm getInst]
  return [expr { [[$inst getMaster] isBlock] || [[$inst getMaster] findMTerm QN] ne "NULL" || [[$inst getMaster] findMTerm Q] ne "NULL" }]
}

# Arrivals are read at the setup corner, late, and at the hold corner, early.
proc pin_arrival { iterm side } {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  return [get_property $pin [expr { $side eq "late" ? "arrival_max_rise" : "arrival_min_rise" }]]
}

proc latest_below { inst } {
  set latest -1.0
  foreach load [clock_loads $inst] {
    if { [is_register_clock $load] } {
      set arrival [pin_arrival $load late]
    } else {
      set arrival [latest_below [$load getInst]]
    }
    set latest [expr { max($latest, $arrival) }]
  }
  dict set ::latest_arrival $inst $latest
  return $latest
}

proc insert_delay { iterm master } {
  set block [ord::get_db_block]
  set name "clock_delay_[incr ::delay_count]"
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend ::delay_buffers $buffer
}

# Delay goes in as high in the tree as the latest register below allows.
proc delay_branch { inst added } {
  set latest [dict get $::latest_arrival $inst]
  if { $latest < 0 } {
    return
  }
  set count [expr { int(($::clock_target - $latest - $added) / $::delay_step) }]
  for { set index 0 } { $index < $count } { incr index } {
    insert_delay [clock_input $inst] $::delay_master
  }
  set added [expr { $added + max(0, $count) * $::delay_step }]
  foreach load [clock_loads $inst] {
    if { ![is_register_clock $load] } {
      delay_branch [$load getInst] $added
    }
  }
}

# CLOCK GATE BALANCE
# The tree builder leaves the gated branches up to 120 ps apart. Every branch
# is delayed up to the latest register of its clock, in steps of one BUFx2,
# in two passes so that the second takes up what the first estimated short.
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set delay_step 30.0                    ;# ps, a little above one BUFx2 at SS until measured
set delay_count 0
set delay_buffers {}
foreach pass {1 2} {
  estimate_parasitics -placement
  if { [llength $delay_buffers] > 0 } {
    set total 0.0
    set fast_total 0.0
    foreach buffer $delay_buffers {
      set total [expr { $total + [pin_arrival [$buffer findITerm Y] late] - [pin_arrival [$buffer findITerm A] late] }]
      set fast_total [expr { $fast_total + [pin_arrival [$buffer findITerm Y] early] - [pin_arrival [$buffer findITerm A] early] }]
    }
    set delay_step [expr { $total / [llength $delay_buffers] }]
    set fast_delay_step [expr { $fast_total / [llength $delay_buffers] }]
    puts "CTS delay step measured at [format %.1f $delay_step] ps at SS and [format %.1f $fast_delay_step] ps at FF"
  }
  foreach port {clk pclk} {
    set roots [[[$block findBTerm $port] getNet] getITerms]
    set latest_arrival {}
    set clock_target -1.0
    foreach root $roots {
      set clock_target [expr { max($clock_target, [latest_below [$root getInst]]) }]
    }
    foreach root $roots {
      delay_branch [$root getInst] 0.0
    }
  }
  puts "CTS balance pass $pass: $delay_count delay buffers"
  step_hash cts "balance_pass_$pass"
}
estimate_parasitics -placement

# SRAM CLOCK TAPS
# Each SRAM hangs on the ungated register tree through two BUFx12, one at
# the tap and one at its clock pin, since the bank pins stand 90 um up the
# channels. At FF the pin arrives 40 ps ahead of the mean of the flops that
# drive the SRAM, which is about 80 ps at SS, so the inputs hold without
# delay cells and the read path gains the same time. The tap is the latest
# one within reach that is early enough with the chain's measured delay, and
# BUFx2 steps after it make up the rest.
set sram_lead 40.0                     ;# ps ahead of the driving flops at FF
set sram_reach 150.0                   ;# um from the clock pin to a tap
set sram_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]

proc ungated_taps { inst } {
  set taps [list $inst]
  foreach load [clock_loads $inst] {
    set master [[$load getInst] getMaster]
    if { ![is_register_clock $load] && [string match BUF* [$master getName]] } {
      lappend taps {*}[ungated_taps [$load getInst]]
    }
  }
  return $taps
}

proc driving_registers { macro } {
  set inputs {}
  foreach iterm [$macro getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL" } {
      lappend inputs [get_pins "[$macro getName]/[[$iterm getMTerm] getName]"]
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells] {
    set inst [sta::sta_to_db_inst $cell]
    set clock [$inst findITerm CLK]
    if { $clock ne "NULL" && [$inst findITerm GCLK] eq "NULL" } {
      lappend registers $clock
    }
  }
  return $registers
}

proc mean_arrival { iterms side } {
  set total 0.0
  foreach iterm $iterms {
    set total [expr { $total + [pin_arrival $iterm $side] }]
  }
  return [expr { $total / [llength $iterms] }]
}

proc distance_to { inst x y } {
  lassign [$inst getLocation] inst_x inst_y
  return [expr { abs($inst_x - $x) + abs($inst_y - $y) }]
}

set taps [ungated_taps [$block findInst clk_pin_buffer]]

# Every chain starts on its nearest tap, which gives its own delay.
set sram_chains {}
foreach pin $sram_pins {
  set macro [$pin getInst]
  set drivers [driving_registers $macro]
  if { [llength $drivers] == 0 } {
    error "no register drives [$macro getName]"
  }
  set pin_x [[$pin getBBox] xCenter]
  set pin_y [[$pin getBBox] yCenter]
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps { list $tap [distance_to $tap $pin_x $pin_y] }]] 0 0]

  set head [odb::dbInst_create $block $sram_master "[$macro getName]_clock_tap"]
  set tail [odb::dbInst_create $block $sram_master "[$macro getName]_clock_pin"]
  set trunk [odb::dbNet_create $block "[$macro getName]_clock_trunk"]
  set branch [odb::dbNet_create $block "[$macro getName]_clock"]
  $trunk setSigType CLOCK
  $branch setSigType CLOCK
  [$head findITerm A] connect [[$nearest findITerm Y] getNet]
  [$head findITerm Y] connect $trunk
  [$tail findITerm A] connect $trunk
  [$tail findITerm Y] connect $branch
  $pin connect $branch
  place_at $head {*}[$nearest getLocation]
  place_at $tail $pin_x $pin_y
  dict set sram_chains $macro [list $pin $drivers $head $nearest]
}
step_hash cts sram_taps

# Twice, since the trunk's length changes with the tap.
foreach pass {1 2} {
  estimate_parasitics -placement
  set moves {}
  dict for {macro chain} $sram_chains {
    lassign $chain pin drivers head tap
    set target [expr { [mean_arrival $drivers early] - $sram_lead }]
    set chain_delay [expr { [pin_arrival $pin early] - [pin_arrival [$tap findITerm Y] early] }]
    set pin_x [[$pin getBBox] xCenter]
    set pin_y [[$pin getBBox] yCenter]
    set best $tap
    set best_arrival -1.0
    foreach candidate $taps {
      if { [distance_to $candidate $pin_x $pin_y] > $sram_reach * [$block getDbUnitsPerMicron] } {
        continue
      }
      set arrival [pin_arrival [$candidate findITerm Y] early]
      if { $arrival + $chain_delay <= $target && $arrival > $best_arrival } {
        set best $candidate
        set best_arrival $arrival
      }
    }
    lappend moves $macro $best
  }
  foreach {macro tap} $moves {
    lassign [dict get $sram_chains $macro] pin drivers head
    set input [$head findITerm A]
    $input disconnect
    $input connect [[$tap findITerm Y] getNet]
    place_at $head {*}[$tap getLocation]
    dict set sram_chains $macro [list $pin $drivers $head $tap]
  }
}
step_hash cts sram_tap_moves

# A BUFx2 in a chain is faster than the tree's average step, so the steps
# are added in rounds until each pin is within half a step of its target.
foreach pass {1 2 3} {
  estimate_parasitics -placement
  dict for {macro chain} $sram_chains {
    lassign $chain pin drivers head
    set target [expr { [mean_arrival $drivers early] - $sram_lead }]
    set count [expr { round(($target - [pin_arrival $pin early]) / $fast_delay_step) }]
    for { set index 0 } { $index < $count } { incr index } {
      insert_delay [$head findITerm A] $delay_master
    }
  }
}
step_hash cts sram_delay_steps
estimate_parasitics -placement
set tree_minutes [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]]
puts "CTS tree built in $tree_minutes min"

# TREE REPORTS
# Skew and latency at each corner, the worst clock pin slew, and the SRAM
# clocks against the flops that drive them.
set clock_report $reports_dir/cts_clock.rpt
file delete $clock_report
foreach corner {ss ff} {
  tee -file $clock_report -append -quiet [list report_clock_latency -scenes $corner -digits 1]
  tee -file $clock_report -append -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
  tee -file $clock_report -append -quiet [list report_clock_skew -hold -scenes $corner -digits 1]
}
# The tool's skew report counts clock gates and SRAMs as sinks, so the
# registers' own spread is listed too.
set stream [open $clock_report a]
foreach clock {clk pclk} {
  set pins {}
  foreach register [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $register]
    if { ![[$inst getMaster] isBlock] } {
      lappend pins [$inst findITerm CLK]
    }
  }
  foreach {corner side} {ss late ff early} {
    set arrivals [lsort -real [lmap pin $pins { pin_arrival $pin $side }]]
    set count [llength $arrivals]
    puts $stream [format "%s registers at %s, %s: %d, mean %.1f, min %.1f, max %.1f, 1%% to 99%% %.1f to %.1f ps" \
      $clock $corner $side $count [expr { [tcl::mathop::+ {*}$arrivals] / $count }] [lindex $arrivals 0] \
      [lindex $arrivals end] [lindex $arrivals [expr { $count / 100 }]] [lindex $arrivals [expr { $count - 1 - $count / 100 }]]]
  }
}
close $stream

set slew_lines {}
foreach clock {clk pclk} {
  set worst_slew 0.0
  set worst_pin ""
  foreach register [all_registers -clock $clock -clock_pins] {
    set slew [get_property $register slew_max]
    if { $slew > $worst_slew } {
      set worst_slew $slew
      set worst_pin [get_full_name $register]
    }
  }
  lappend slew_lines "$clock worst clock pin slew at SS [format %.1f $worst_slew] ps at $worst_pin"
  puts "CTS [lindex $slew_lines end]"
}
set stream [open $clock_report a]
puts $stream [join $slew_lines "\n"]
puts $stream "delay buffers in the tree: $delay_count"
close $stream

set macro_report [open $reports_dir/cts_macro_clocks.rpt w]
puts $macro_report [format "%-28s %8s %8s %8s %8s %8s %8s %7s" SRAM "clk SS" "flops" "early" "clk FF" "flops" "early" drivers]
dict for {macro chain} $sram_chains {
  lassign $chain clock_pin drivers
  set row [list [$macro getName]]
  foreach side {late early} {
    set macro_arrival [pin_arrival $clock_pin $side]
    set flop_arrival [mean_arrival $drivers $side]
    lappend row [format %.1f $macro_arrival] [format %.1f $flop_arrival] [format %.1f [expr { $flop_arrival - $macro_arrival }]]
  }
  puts $macro_report [format "%-28s %8s %8s %8s %8s %8s %8s %7d" {*}$row [llength $drivers]]
}
close $macro_report

write_db $build_dir/4_1_tree.odb

# TIMING REPAIR
# Port budgets count from the registers' mean clock arrival once the tree
# exists, so the SDC is read again. Setup is repaired at SS and hold at FF,
# with a margin for the block's hold at the top level.
set ::clock_tree_built 1
read_sdc constraints/hortator_func.sdc
estimate_parasitics -placement

# The gate copies and moves stretch the enable and test enable nets across
# the block. On run r20's tree stage the enables reached 1,166 ps of slew,
# and the test enables, which the SDC holds at 0 so that the global-route
# repair leaves them alone, still had 609 ps at the ECO. They are repaired
# here with the case analysis lifted, as at placement.
unset_case_analysis [get_ports scan_en]
set cells_before_repair [llength [$block getInsts]]
repair_design
puts "CTS enable repair: [expr { [llength [$block getInsts]] - $cells_before_repair }] cells"
step_hash cts repair_design
read_sdc constraints/hortator_func.sdc
estimate_parasitics -placement

set timing_report $reports_dir/cts_timing.rpt
set stream [open $timing_report w]
foreach corner {ss ff} {
  puts $stream "before repair [corner_figures $corner]"
}
close $stream

set repair_start [clock seconds]
on_one_thread repair_timing -setup -repair_tns 100
step_hash cts repair_timing_setup
set cells_before_hold [llength [$block getInsts]]
# Most hold fixes sit on input ports, whose min delay counts from the mean
# clock arrival, and on pclk paths with their 250 ps of hold uncertainty.
repair_hold 10 CTS
step_hash cts repair_hold
set hold_buffers [expr { [llength [$block getInsts]] - $cells_before_hold }]
puts "CTS repair took [format %.1f [expr { ([clock seconds] - $repair_start) / 60.0 }]] min, $hold_buffers hold buffers"

# LEGALISATION
detailed_placement -max_displacement 60
step_hash cts detailed_placement
mirror_cells CTS
step_hash cts mirror_cells
check_placement -verbose
estimate_parasitics -placement

set stream [open $timing_report a]
foreach corner {ss ff} {
  puts $stream "after repair [corner_figures $corner]"
}
puts $stream "hold buffers $hold_buffers"
close $stream
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/cts_electrical.rpt
report_core_figures CTS
set cts_minutes [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]]
puts "CTS runtime $cts_minutes min"

# SUPPLY CONNECTIONS
global_connect
step_hash cts global_connect
write_db $build_dir/4_cts.odb
