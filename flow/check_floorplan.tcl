set database $::env(BUILD_DIR)/3_place.odb
if { [info exists ::env(CHECK_DB)] } {
  set database $::env(CHECK_DB)
}
read_db $database
puts "CHECK $database"

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc fail { message } {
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

# UTILIZATION
set core_area [polygon_area [polygon_points [$block getCoreAreaPolygon]]]
set instance_area 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set instance_area [expr { $instance_area + [um [$master getWidth]] * [um [$master getHeight]] }]
  if { [$master isBlock] } {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set utilization [expr { 100.0 * $instance_area / $core_area }]
pass "utilization [format %.1f $utilization]% (cells, taps and macros [format %.1f $instance_area] um2\
  over the notched core [format %.1f $core_area] um2)"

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
      if { $intruders < 10 } {
        fail "cell [$cell getName] lies in the keep-out of $name"
      }
      incr intruders
    }
  }
}
if { $intruders == 0 } {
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
