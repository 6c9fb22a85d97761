# CHECK_DB names the database (default: the placed one). CHECK_GLOBAL = 1
# marks a database from global placement, before legalisation, on which
# cells may still overlap macros: the keep-outs are then counted and
# printed, not judged (CI stops its flow there; make signoff judges them on
# the final database).
set database $::env(BUILD_DIR)/3_place.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
set global_only [expr { [info exists ::env(CHECK_GLOBAL)] && $::env(CHECK_GLOBAL) eq "1" }]
read_db $database
puts "CHECK $database[expr { $global_only ? " (global placement, before legalisation)" : "" }]"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

# A miss whose key stands in signoff/pending is printed as open and does not
# fail the check, as signoff treats its own listed items.
set pending_keys {}
if { [file exists signoff/pending] } {
  set stream [open signoff/pending]
  foreach line [split [read $stream] "\n"] {
    if { [string trim $line] ne "" && ![string match "#*" [string trim $line]] } {
      lappend pending_keys [lindex [split [string trim $line]] 0]
    }
  }
  close $stream
}

proc fail { message { key "" } } {
  if { $key ne "" && $key in $::pending_keys } {
    puts "CHECK OPEN $message (pending as $key)"
    return
  }
  puts "CHECK FAIL $message"
  incr ::failures
}

proc pass { message } {
  puts "CHECK ok   $message"
}

proc polygon_points { polygon } {
  set points [$polygon getPoints]
  set coordinates {}
  for { set index 0 } { $index < [$points size] } { incr index } {
    set point [$points get $index]
    lappend coordinates [$point getX] [$point getY]
  }
  return $coordinates
}

proc polygon_area { coordinates } {
  set area 0.0
  set count [expr { [llength $coordinates] / 2 }]
  for { set index 0 } { $index < $count } { incr index } {
    set next [expr { ($index + 1) % $count }]
    set x0 [lindex $coordinates [expr { 2 * $index }]]
    set y0 [lindex $coordinates [expr { 2 * $index + 1 }]]
    set x1 [lindex $coordinates [expr { 2 * $next }]]
    set y1 [lindex $coordinates [expr { 2 * $next + 1 }]]
    set area [expr { $area + double($x0) * $y1 - double($x1) * $y0 }]
  }
  return [expr { abs($area) / 2.0 / $::dbu / $::dbu }]
}

proc overlaps { a b } {
  return [expr { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
                 && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] }]
}

# OUTLINE
# The die is a 4:3 rectangle less its northeast corner, 35% of the width by
# 40% of the height.
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set die_points [polygon_points [$block getDieAreaPolygon]]
set notch_llx $die_width
set notch_lly $die_height
foreach {x y} $die_points {
  if { $y == $die_height && $x > 0 } {
    set notch_llx $x
  }
  if { $x == $die_width && $y > 0 } {
    set notch_lly $y
  }
}
set aspect [expr { double($die_width) / $die_height }]
set notch_width_share [expr { double($die_width - $notch_llx) / $die_width }]
set notch_height_share [expr { double($die_height - $notch_lly) / $die_height }]
set outline "die [format %.3f [um $die_width]] x [format %.3f [um $die_height]] um, aspect [format %.4f $aspect],\
  notch [format %.1f [expr { 100 * $notch_width_share }]]% x [format %.1f [expr { 100 * $notch_height_share }]]%"
if { abs($aspect / (4.0 / 3.0) - 1.0) > 0.01 || abs($notch_width_share - 0.35) > 0.01
     || abs($notch_height_share - 0.40) > 0.01 } {
  fail "outline: $outline"
} else {
  pass "outline: $outline"
}

# FROZEN OUTLINE
# The die polygon must be exactly the frozen one, and every signal pin must
# stand where the released LEF has it, on the same layer. CHECK_PINS_LEF
# names another LEF to compare with.
source $::env(FLOW_DIR)/outline.tcl
proc to_dbu { value } {
  return [expr { round($value * $::dbu) }]
}
set frozen_llx [to_dbu [expr { $frozen_die_width - $frozen_notch_width }]]
set frozen_lly [to_dbu [expr { $frozen_die_height - $frozen_notch_height }]]
set frozen_points [list 0 0 [to_dbu $frozen_die_width] 0 [to_dbu $frozen_die_width] $frozen_lly \
  $frozen_llx $frozen_lly $frozen_llx [to_dbu $frozen_die_height] 0 [to_dbu $frozen_die_height]]
set frozen_text "[format %.3f $frozen_die_width] x [format %.3f $frozen_die_height] um less a notch of\
  [format %.3f $frozen_notch_width] x [format %.3f $frozen_notch_height] um"
proc point_set { coordinates } {
  set pairs {}
  foreach {x y} $coordinates {
    lappend pairs "$x,$y"
  }
  return [lsort -unique $pairs]
}
if { [point_set $die_points] ne [point_set $frozen_points] || $die_width != [to_dbu $frozen_die_width]
     || $die_height != [to_dbu $frozen_die_height] || $notch_llx != $frozen_llx || $notch_lly != $frozen_lly } {
  fail "frozen outline: the die polygon is ([join $die_points {, }]) dbu, not $frozen_text"
} else {
  pass "frozen outline: $frozen_text"
}
set core_box [$block getCoreArea]
set margin [to_dbu $frozen_core_margin]
if { [$core_box xMin] != $margin || [$core_box yMin] != $margin
     || [$core_box xMax] != $die_width - $margin || [$core_box yMax] != $die_height - $margin } {
  fail "frozen outline: the core is not [format %.2f $frozen_core_margin] um inside the die"
}

set pins_lef $frozen_pins_lef
if { [info exists ::env(CHECK_PINS_LEF)] } {
  set pins_lef $::env(CHECK_PINS_LEF)
}
if { ![file exists $pins_lef] } {
  fail "frozen pins: $pins_lef is missing"
} else {
  set stream [open $pins_lef]
  set pin_name ""
  set layer ""
  set lef_size ""
  set lef_pins {}
  foreach line [split [read $stream] "\n"] {
    set line [string trim $line]
    if { [regexp {^SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $line -> width height] } {
      set lef_size [list [to_dbu $width] [to_dbu $height]]
    } elseif { [regexp {^PIN\s+(\S+)$} $line -> pin_name] } {
      set layer ""
    } elseif { [regexp {^END\s+(\S+)$} $line -> ended] && $ended eq $pin_name } {
      set pin_name ""
    } elseif { $pin_name ne "" && [regexp {^LAYER\s+(\S+)\s*;} $line -> layer] } {
    } elseif { $pin_name ne "" && $layer ne "" && [regexp {^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> x0 y0 x1 y1] } {
      dict lappend lef_pins $pin_name [list $layer [to_dbu $x0] [to_dbu $y0] [to_dbu $x1] [to_dbu $y1]]
    }
  }
  close $stream
  if { $lef_size ne [list [to_dbu $frozen_die_width] [to_dbu $frozen_die_height]] } {
    fail "frozen pins: $pins_lef gives the size [join $lef_size { by }] dbu, not the frozen die"
  }
  set moved 0
  set compared 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
      continue
    }
    set shapes {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set released {}
    if { [dict exists $lef_pins $name] } {
      set released [dict get $lef_pins $name]
    }
    incr compared
    if { [lsort $shapes] ne [lsort $released] } {
      if { $moved < 10 } {
        fail "frozen pins: $name is at {$shapes}, the released LEF has {$released} (dbu)"
      }
      incr moved
    }
  }
  foreach name [dict keys $lef_pins] {
    if { $name ne "VDD" && $name ne "VSS" && [$block findBTerm $name] eq "NULL" } {
      fail "frozen pins: the released LEF has $name, which the block lacks"
      incr moved
    }
  }
  if { $moved == 0 } {
    pass "frozen pins: $compared signal pins where $pins_lef has them"
  } elseif { $moved > 10 } {
    fail "frozen pins: [expr { $moved - 10 }] more pins moved"
  }
}

# UTILIZATION
# Fillers and decaps of the routed database count as free sites.
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
set instance_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
  if { [string match FILLER* [$master getName]] || [string match DECAP* [$master getName]] } {
    continue
  }
  set instance_area [expr { $instance_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}
set utilization [expr { 100.0 * $instance_area / $core_area }]
pass "utilization [format %.1f $utilization]% (cells, taps and macros [format %.1f $instance_area] um2\
  over the notched core [format %.1f $core_area] um2)"

# CELL COUNT
# Standard cells without the physical-only taps, fillers and decaps, against
# the planned size of about 80,000 that the specification's opening section
# derives from the synthesis at LANES = 3 (the requirements' estimate was
# about 52,000). More than 10% either way is a miss.
set planned_cells 80000
set taps 0
set fillers 0
set decaps 0
set logic_cells 0
set slvt_cells 0
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if { [string match TAPCELL* $master_name] } {
    incr taps
  } elseif { [string match FILLER* $master_name] } {
    incr fillers
  } elseif { [string match DECAP* $master_name] } {
    incr decaps
  } else {
    incr logic_cells
    if { [string match *_SL $master_name] } {
      incr slvt_cells
    }
  }
}
set cell_ratio [expr { double($logic_cells) / $planned_cells }]
set cell_count "$logic_cells standard cells, [format %.2f $cell_ratio] times the planned $planned_cells\
  (besides $taps taps, $fillers fillers, $decaps decaps)"
# The stages after global placement add the clock tree, the hold cells and
# repair's buffers (run r16: 73,099 cells at global placement, 84,528 in the
# final database) and remove only a few, so on a global placement only the
# upper bound can be judged; the lower one is printed, and judged on the
# final database in make signoff.
if { $cell_ratio > 1.10 || ($cell_ratio < 0.90 && !$global_only) } {
  fail "cell count: $cell_count" placed_cells
} elseif { $cell_ratio < 0.90 } {
  puts "CHECK note cell count: $cell_count, below the band at global placement, which the later stages add to;\
    the lower bound is judged on the final database"
} else {
  pass "cell count: $cell_count"
}

# SLVT SHARE
set slvt_limit 28.0
if { $logic_cells == 0 } {
  fail "SLVT share: no standard cells"
} else {
  set slvt_share [expr { 100.0 * $slvt_cells / $logic_cells }]
  set slvt_count "SLVT share [format %.2f $slvt_share]% ($slvt_cells of $logic_cells cells), limit $slvt_limit%"
  if { $slvt_share > $slvt_limit } {
    fail $slvt_count
  } else {
    pass $slvt_count
  }
}

# MACROS
# R0 and MY only, inside the core, clear of each other, and with every M4
# pin on an M4 track.
set m4_offset [expr { round(0.012 * $dbu) }]
set m4_pitch [expr { round(0.048 * $dbu) }]
set core_box [$block getCoreArea]
set failures_before $failures
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  set orientation [$macro getOrient]
  if { $orientation ne "R0" && $orientation ne "MY" } {
    fail "macro $name is $orientation"
  }
  if { [$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin]
       || [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]
       || ([$box xMax] > $notch_llx && [$box yMax] > $notch_lly) } {
    fail "macro $name lies outside the notched core"
  }
  if { [$macro getPlacementStatus] ne "FIRM" && [$macro getPlacementStatus] ne "LOCKED" } {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  set off_track 0
  foreach iterm [$macro getITerms] {
    if { [[$iterm getMTerm] getSigType] eq "POWER" || [[$iterm getMTerm] getSigType] eq "GROUND" } {
      continue
    }
    set pin_box [$iterm getBBox]
    set centre [expr { ([$pin_box yMin] + [$pin_box yMax]) / 2 }]
    if { ($centre - $m4_offset) % $m4_pitch != 0 } {
      incr off_track
    }
  }
  if { $off_track > 0 } {
    fail "macro $name has $off_track pins off the M4 tracks"
  }
  foreach other $macros {
    if { $other ne $macro && [overlaps $box [$other getBBox]] } {
      fail "macro $name overlaps [$other getName]"
    }
  }
}
if { $failures == $failures_before } {
  pass "[llength $macros] macros in R0 or MY, inside the core, apart and on track"
}

# KEEP-OUTS
# No cell within the row halo of a macro, and none in the 12 um channel in
# front of the activation store's pins, which needs a hard blockage.
set halo [expr { round(1.0 * $dbu) }]
set activation_channel [expr { round(12.0 * $dbu) }]
set keepouts {}
foreach macro $macros {
  set box [$macro getBBox]
  lappend keepouts [list [$macro getName] [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
    [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
  if { [[$macro getMaster] getName] ne "fakeram7_64x256" } {
    continue
  }
  set pins_west [expr { [$macro getOrient] eq "R0" }]
  set channel_xmin [expr { $pins_west ? [$box xMin] - $activation_channel : [$box xMax] }]
  set channel_xmax [expr { $pins_west ? [$box xMin] : [$box xMax] + $activation_channel }]
  lappend keepouts [list "[$macro getName] pin channel" $channel_xmin [$box yMin] $channel_xmax [$box yMax]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if { ![$blockage isSoft] && [$blocked xMin] <= $channel_xmin && [$blocked xMax] >= $channel_xmax
         && [$blocked yMin] <= [$box yMin] && [$blocked yMax] >= [$box yMax] } {
      set covered 1
    }
  }
  if { !$covered } {
    fail "no hard placement blockage over the activation store's pin channel"
  }
}
set unplaced 0
foreach cell $cells {
  if { ![$cell isPlaced] } {
    incr unplaced
  }
}
if { $unplaced > 0 } {
  fail "$unplaced cells are not placed"
}
set intruders 0
foreach cell $cells {
  set box [$cell getBBox]
  foreach keepout $keepouts {
    lassign $keepout name xmin ymin xmax ymax
    if { [$box xMin] < $xmax && $xmin < [$box xMax] && [$box yMin] < $ymax && $ymin < [$box yMax] } {
      if { $intruders < 10 && !$global_only } {
        fail "cell [$cell getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if { $global_only } {
  puts "CHECK not judged: $intruders cells over the [llength $keepouts] macro keep-outs before legalisation"
} elseif { $intruders == 0 } {
  pass "no cell in the [llength $keepouts] macro keep-outs"
} elseif { $intruders > 10 } {
  fail "[expr { $intruders - 10 }] more cells in macro keep-outs"
}

# PINS
# fill_* on the east edge below the notch on M4 or M6, act_* and res_* on the
# south edge, every other signal port on the north edge west of the notch,
# the last two on M5 or M7. No pin on the west edge or the notch edges.
set edge_layers {east {M4 M6} south {M5 M7} north {M5 M7}}
set misplaced 0
set pin_count 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] eq "POWER" || [$bterm getSigType] eq "GROUND" } {
    continue
  }
  if { [string match fill_* $name] } {
    set wanted east
  } elseif { [string match act_* $name] || [string match res_* $name] } {
    set wanted south
  } else {
    set wanted north
  }
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if { [llength $boxes] == 0 } {
    fail "port $name has no pin"
    incr misplaced
    continue
  }
  foreach box $boxes {
    incr pin_count
    set layer [[$box getTechLayer] getName]
    if { [$box xMax] == $die_width && [$box yMax] <= $notch_lly } {
      set edge east
    } elseif { [$box yMin] == 0 } {
      set edge south
    } elseif { [$box yMax] == $die_height && [$box xMax] <= $notch_llx } {
      set edge north
    } elseif { [$box xMin] == 0 } {
      set edge west
    } elseif { [$box xMax] >= $notch_llx && [$box yMax] >= $notch_lly } {
      set edge notch
    } else {
      set edge inside
    }
    if { $edge ne $wanted || [lsearch -exact [dict get $edge_layers $wanted] $layer] < 0 } {
      if { $misplaced < 10 } {
        fail "port $name is on the $edge edge on $layer, wanted the $wanted edge on [dict get $edge_layers $wanted]"
      }
      incr misplaced
    }
  }
}
if { $misplaced == 0 } {
  pass "$pin_count signal pins on their edges and layers"
} elseif { $misplaced > 10 } {
  fail "[expr { $misplaced - 10 }] more pins off their edges"
}

# SCAN FLOPS
# No flop without scan is left, and every scan flop has SE driven from
# scan_en, through buffers at most, and SI connected.
proc reaches_scan_enable { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] eq "scan_en" } {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
    if { $net eq "NULL" } {
      return 0
    }
  }
  return 0
}

set plain_flops 0
set scan_flops 0
set bad_scan_pins 0
set enable_nets {}
foreach cell $cells {
  set master_name [[$cell getMaster] getName]
  if { [string match DFFHQN* $master_name] || [string match DFFLQN* $master_name] } {
    incr plain_flops
  } elseif { [string match SDF* $master_name] } {
    incr scan_flops
    set enable [[$cell findITerm SE] getNet]
    set input [[$cell findITerm SI] getNet]
    if { $enable eq "NULL" || $input eq "NULL" } {
      incr bad_scan_pins
      continue
    }
    if { ![dict exists $enable_nets $enable] } {
      dict set enable_nets $enable [reaches_scan_enable $enable]
    }
    if { ![dict get $enable_nets $enable] } {
      incr bad_scan_pins
    }
  }
}
if { $plain_flops > 0 || $scan_flops == 0 || $bad_scan_pins > 0 } {
  fail "scan: $scan_flops scan flops, $plain_flops flops without scan, $bad_scan_pins with SE or SI not connected to scan"
} else {
  pass "scan: $scan_flops scan flops, none without scan, SE from scan_en on all"
}

# SCAN CHAINS
# Each chain is walked back from scan_out through QN and SI to scan_in, past
# any buffers and inverters that repair added. An inverter flips what every
# later flop captures, so the polarities are compared with the chain report
# that the shift simulation reads.
proc repeater_kind { master_name } {
  if { [string match INV* $master_name] || [string match CKINV* $master_name] } {
    return inverter
  }
  if { [string match BUF* $master_name] || [string match HB* $master_name] } {
    return buffer
  }
  return ""
}

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return ""
}

proc scan_source { net } {
  set inversions 0
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return [list stop "an unconnected pin" $inversions]
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [list port [string map {\\ {}} [$bterm getName]] $inversions]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return [list stop "the undriven net [$net getName]" $inversions]
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match SDF* $master_name] && [[$driver getMTerm] getName] eq "QN" } {
      return [list flop $inst $inversions]
    }
    set kind [repeater_kind $master_name]
    if { $kind eq "" } {
      return [list stop "the cell [$inst getName] ($master_name)" $inversions]
    }
    if { $kind eq "inverter" } {
      incr inversions
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list stop "a path of 64 repeaters" $inversions]
}

# A flop's clock is the port reached back from its CLK pin through the
# tree's buffers and inverters and through the clock gates.
proc clock_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return "no clock"
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [net_driver $net]
    if { $driver eq "" } {
      return "the undriven net [$net getName]"
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if { [string match ICG* $master_name] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [repeater_kind $master_name] ne "" } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "the cell [$inst getName] ($master_name)"
    }
  }
  return "a path of 64 clock cells"
}

set scan_cells {}
foreach cell $cells {
  if { [string match SDF* [[$cell getMaster] getName]] } {
    dict set scan_cells [string map {\\ {}} [$cell getName]] $cell
  }
}
set ports {}
foreach bterm [$block getBTerms] {
  dict set ports [string map {\\ {}} [$bterm getName]] $bterm
}

set chain_count 16
set failures_before $failures
set input_ports [llength [lsearch -all -glob [dict keys $ports] {scan_in\[*\]}]]
set output_ports [llength [lsearch -all -glob [dict keys $ports] {scan_out\[*\]}]]
if { $input_ports != $chain_count || $output_ports != $chain_count } {
  fail "$input_ports scan_in and $output_ports scan_out ports for $chain_count chains"
}

set chain_of {}
set clock_of_net {}
set traced {}
set lengths {}
for { set index 0 } { $index < $chain_count } { incr index } {
  set clock [expr { $index < $chain_count - 1 ? "clk" : "pclk" }]
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"
  if { ![dict exists $ports $scan_in] || ![dict exists $ports $scan_out] } {
    fail "scan chain $index has no $scan_in or $scan_out port"
    continue
  }

  set flops {}
  set names {}
  set gaps {}
  set net [[dict get $ports $scan_out] getNet]
  while { 1 } {
    lassign [scan_source $net] kind source inversions
    lappend gaps $inversions
    if { $kind ne "flop" } {
      break
    }
    set name [string map {\\ {}} [$source getName]]
    if { [dict exists $chain_of $name] } {
      set kind stop
      set source "$name, a flop of chain [dict get $chain_of $name]"
      break
    }
    dict set chain_of $name $index
    lappend flops $source
    lappend names $name
    set net [[$source findITerm SI] getNet]
  }
  set off_clock 0
  foreach flop $flops name $names {
    set clock_net [[$flop findITerm CLK] getNet]
    if { ![dict exists $clock_of_net $clock_net] } {
      dict set clock_of_net $clock_net [clock_source $clock_net]
    }
    if { [dict get $clock_of_net $clock_net] ne $clock } {
      if { $off_clock == 0 } {
        set stray "$name on [dict get $clock_of_net $clock_net]"
      }
      incr off_clock
    }
  }
  if { $off_clock > 0 } {
    fail "scan chain $index has $off_clock of [llength $flops] flops not on $clock, first $stray"
  }

  if { $kind ne "port" || $source ne $scan_in } {
    set reached [expr { $kind eq "port" ? "the port $source" : $source }]
    fail "scan chain $index runs back from $scan_out over [llength $flops] flops to $reached, not to $scan_in"
    continue
  }
  set names [lreverse $names]
  set gaps [lreverse $gaps]

  set polarities {}
  set inverted 0
  foreach gap [lrange $gaps 0 end-1] {
    set inverted [expr { ($inverted + $gap) % 2 }]
    lappend polarities [expr { $inverted ? "inverted" : "true" }]
    set inverted [expr { 1 - $inverted }]
  }
  set inverted [expr { ($inverted + [lindex $gaps end]) % 2 }]
  set output [expr { $inverted ? "inverted" : "true" }]
  dict set traced $index [list $clock $names $polarities $output]
  dict lappend lengths $clock [llength $names]

  if { [llength $names] == 0 } {
    fail "scan chain $index holds no flop"
  } elseif { [string match *.first_stage* [lindex $names end]] } {
    fail "scan chain $index ends on the synchroniser stage [lindex $names end]"
  }
}

set unchained {}
foreach name [dict keys $scan_cells] {
  if { ![dict exists $chain_of $name] } {
    lappend unchained $name
  }
}
if { [llength $unchained] > 0 } {
  fail "[llength $unchained] of [dict size $scan_cells] scan flops are on no chain, first [lindex $unchained 0]"
}
if { $failures == $failures_before } {
  set spans {}
  dict for {clock counts} $lengths {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    set span [expr { $shortest == $longest ? $shortest : "$shortest to $longest" }]
    lappend spans "[llength $counts] on $clock of $span flops"
  }
  pass "scan chains: $chain_count from scan_in to scan_out, [join $spans {, }],\
    every scan flop on exactly one chain and on its chain's clock"
}

# CHAIN REPORT
# The report written at placement must still describe the database.
set chain_report [file join [file dirname $database] reports scan_chains.txt]
set failures_before $failures
if { ![file readable $chain_report] } {
  fail "no chain report at $chain_report"
} else {
  set headers {}
  set listed {}
  set stream [open $chain_report]
  while { [gets $stream line] >= 0 } {
    if { [regexp {^chain (\d+) clock (\S+) length (\d+) .* output (\S+)$} $line -> index clock length output] } {
      dict set headers $index [list $clock $length $output]
      dict set listed $index {}
    } elseif { [regexp {^\s+\d+ (\S+) (\S+)$} $line -> name polarity] } {
      dict lappend listed $index $name $polarity
    }
  }
  close $stream
  if { [dict size $headers] != $chain_count } {
    fail "the chain report lists [dict size $headers] chains, not $chain_count"
  }

  dict for {index chain} $traced {
    if { ![dict exists $headers $index] } {
      fail "scan chain $index is not in the chain report"
      continue
    }
    lassign $chain clock names polarities output
    set found [list $clock [llength $names] $output]
    if { $found ne [dict get $headers $index] } {
      fail "scan chain $index traced as clock, length, output {$found}, reported as {[dict get $headers $index]}"
    }
    set reported [dict get $listed $index]
    set position 0
    foreach name $names polarity $polarities {reported_name reported_polarity} $reported {
      if { $name ne $reported_name || $polarity ne $reported_polarity } {
        fail "scan chain $index flop $position traced as {$name $polarity}, reported as {$reported_name $reported_polarity}"
        break
      }
      incr position
    }
  }
  if { $failures == $failures_before } {
    pass "chain report $chain_report agrees flop by flop with the [dict size $traced] traced chains"
  }
}

# ROUTING LAYERS
# Signals route on M2 to M7, and nothing of the block is drawn on M8 or M9.
set top_signal [$block getMaxRoutingLayer]
set m7_level [[$tech findLayer M7] getRoutingLevel]
if { $top_signal < 1 || $top_signal > $m7_level } {
  fail "signal routing is allowed up to level $top_signal, above M7"
} else {
  pass "signal routing up to [[$tech findRoutingLayer $top_signal] getName]"
}
set upper_shapes 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $m7_level } {
        incr upper_shapes
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if { [[$box getTechLayer] getRoutingLevel] > $m7_level } {
        incr upper_shapes
      }
    }
  }
}
if { $upper_shapes > 0 } {
  fail "$upper_shapes supply or pin shapes above M7"
} else {
  pass "no supply or pin shape above M7"
}

if { $failures > 0 } {
  puts "CHECK FAILED with $failures findings"
  exit 1
}
puts "CHECK PASSED"
