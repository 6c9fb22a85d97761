source $::env(FLOW_DIR)/setup.tcl

# NETLIST AND CONSTRAINTS
read_verilog $build_dir/1_synth.v
link_design hortator
read_sdc constraints/hortator_func.sdc
apply_dont_use $dont_use_patterns

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um { value } {
  return [expr { double($value) / $::dbu }]
}

proc to_dbu { value } {
  return [expr { round($value * $::dbu) }]
}

proc snap { value grid } {
  return [expr { round($value / $grid) * $grid }]
}

proc instances_of { master_name } {
  set found {}
  foreach inst [$::block getInsts] {
    if { [[$inst getMaster] getName] eq $master_name } {
      dict set found [$inst getName] $inst
    }
  }
  set sorted {}
  foreach name [lsort -dictionary [dict keys $found]] {
    lappend sorted [dict get $found $name]
  }
  return $sorted
}

proc names_of { objects } {
  set names {}
  foreach object $objects {
    lappend names [get_full_name $object]
  }
  return $names
}

# CELL AREA
# Flops are counted at the area of their scan twins, which replace them below.
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + [um [$master getWidth]] * [um [$master getHeight]] }]
    continue
  }
  set twin_name [regsub {^DFFHQN} [$master getName] SDFH]
  if { $twin_name ne [$master getName] } {
    set master [$db findMaster $twin_name]
  }
  set cell_area [expr { $cell_area + [um [$master getWidth]] * [um [$master getHeight]] }]
}

set row_height 0.27
set site_width 0.054
set macro_grid 0.144                   ;# M3 and M5 tracks both cross a macro's pin edge

# FROZEN OUTLINE
# The core sits 8 rows inside the die, so its south edge is on an M4 track.
source $flow_dir/outline.tcl
set die_width $frozen_die_width
set die_height $frozen_die_height
set core_margin $frozen_core_margin
set notch_llx [expr { $die_width - $frozen_notch_width }]
set notch_lly [expr { $die_height - $frozen_notch_height }]
set core_llx $core_margin
set core_lly $core_margin
set core_urx [expr { $die_width - $core_margin }]
set core_ury [expr { $die_height - $core_margin }]
set core_urx_west [expr { $notch_llx - $core_margin }]
set core_ury_east [expr { $notch_lly - $core_margin }]
set core_height [expr { $core_ury - $core_lly }]
foreach {name value grid} [list "core width" [expr { $core_urx - $core_llx }] $site_width \
    "core width west of the notch" [expr { $core_urx_west - $core_llx }] $site_width \
    "core height" $core_height $row_height "core height under the notch" [expr { $core_ury_east - $core_lly }] $row_height] {
  if { abs($value / $grid - round($value / $grid)) > 1e-6 } {
    error "FLOORPLAN frozen outline: $name [format %.3f $value] um is not on the $grid um grid"
  }
}

# The outline was derived from the cell area at 46%; the utilization that
# this netlist reaches in it is reported below. Taps are two endcaps per
# row and one tap per row every two tap distances.
set tap_master_area [expr { 0.108 * $row_height }]
set rows [expr { round($core_height / $row_height) }]
set row_length [expr { $core_urx - $core_llx }]
set tap_area [expr { $rows * (2.0 + $row_length / (2.0 * $tap_distance)) * $tap_master_area }]
puts "FLOORPLAN standard cells with scan flops [format %.1f $cell_area] um2"
puts "FLOORPLAN taps, estimated [format %.1f $tap_area] um2"
puts "FLOORPLAN macros [format %.1f $macro_area] um2"

# BANK ROW
# Eight banks, four pin channels and three gaps between backs fill the core
# west of the notch, with every bank on the 0.144 um macro grid. The
# channel is the widest that fits.
set bank_master [$db findMaster fakeram_256x128]
set bank_width [um [$bank_master getWidth]]
set bank_height [um [$bank_master getHeight]]
set bank_count [llength [instances_of fakeram_256x128]]
set back_gap [expr { ceil($bank_width / $macro_grid) * $macro_grid - $bank_width }]
set pair_count [expr { $bank_count / 2 }]
set west_room [expr { $core_urx_west - $core_llx }]
set channel [expr { ($west_room - $bank_count * $bank_width - ($pair_count - 1) * $back_gap) / $pair_count }]
set channel [expr { floor(($channel + $bank_width) / $macro_grid + 1e-6) * $macro_grid - $bank_width }]

# A channel carries the signal pins of two banks on the vertical layers M3,
# M5 and M7, and is never narrower than they need.
set bank_signals 0
foreach mterm [$bank_master getMTerms] {
  if { [$mterm getSigType] ne "POWER" && [$mterm getSigType] ne "GROUND" } {
    incr bank_signals
  }
}
set vertical_tracks_per_um [expr { 1.0 / 0.036 + 1.0 / 0.048 + 1.0 / 0.064 }]
set channel_floor [expr { 2 * $bank_signals / $vertical_tracks_per_um }]
if { $channel < $channel_floor } {
  error "FLOORPLAN channel of [format %.3f $channel] um is narrower than the [format %.3f $channel_floor] um that\
    [expr { 2 * $bank_signals }] signals need"
}

set die_polygon [list 0 0 $die_width 0 $die_width $notch_lly $notch_llx $notch_lly $notch_llx $die_height 0 $die_height]
set core_polygon [list $core_llx $core_lly $core_urx $core_lly $core_urx $core_ury_east \
  $core_urx_west $core_ury_east $core_urx_west $core_ury $core_llx $core_ury]
set core_area [expr { ($core_urx - $core_llx) * $core_height - ($core_urx - $core_urx_west) * ($core_ury - $core_ury_east) }]

puts "FLOORPLAN die [format %.3f $die_width] x [format %.3f $die_height] um (aspect [format %.3f [expr { $die_width / $die_height }]])"
puts "FLOORPLAN notch [format %.3f [expr { $die_width - $notch_llx }]] x [format %.3f [expr { $die_height - $notch_lly }]] um\
  ([format %.1f [expr { 100.0 * ($die_width - $notch_llx) / $die_width }]]% x [format %.1f [expr { 100.0 * ($die_height - $notch_lly) / $die_height }]]%)"
puts "FLOORPLAN core [format %.3f [expr { $core_urx - $core_llx }]] x [format %.3f $core_height] um less\
  [format %.3f [expr { $core_urx - $core_urx_west }]] x [format %.3f [expr { $core_ury - $core_ury_east }]] um = [format %.1f $core_area] um2"
puts "FLOORPLAN bank channels [format %.3f $channel] um, gaps between backs [format %.3f $back_gap] um"
puts "FLOORPLAN starting utilization [format %.1f [expr { 100.0 * ($cell_area + $tap_area + $macro_area) / $core_area }]]%"

# The outline is a polygon. OpenROAD cuts the rows to it and covers the notch
# with a placement blockage and obstructions on every layer.
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site $site_name
source $platform_dir/openRoad/make_tracks.tcl

# TIE CELLS
# Synthesis leaves one tie cell of each kind, which is split here into ties
# near their loads.
set tie_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [string match TIEHI* [$master getName]] || [string match TIELO* [$master getName]] } {
    dict set tie_masters [$master getName] $master
  }
}
dict for {tie_name tie_master} $tie_masters {
  foreach mterm [$tie_master getMTerms] {
    if { [$mterm getIoType] eq "OUTPUT" } {
      set tie_pin [lindex [get_lib_pins */$tie_name/[$mterm getName]] 0]
      repair_tie_fanout -separation 5 [get_full_name [get_property $tie_pin lib_cell]]/[$mterm getName]
    }
  }
}

# SCAN FLOPS
# Every DFFHQN becomes the SDFH of the same drive and Vt. SE goes to scan_en,
# and SI to the previous flop of the same clock in name order, closing a ring
# for each clock, until the chain stitching after placement replaces it.
set scan_enable [$block findNet scan_en]
set swapped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![string match DFFHQN* $master_name] } {
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] ne "POWER" && [[$iterm getMTerm] getSigType] ne "GROUND"
         && [$iterm getNet] ne "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [regsub {^DFFHQN} $master_name SDFH]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SE] connect $scan_enable
  dict set swapped $name $twin
}
foreach clock [all_clocks] {
  set chain {}
  foreach register [all_registers -clock $clock -cells] {
    set name [[sta::sta_to_db_inst $register] getName]
    if { [dict exists $swapped $name] } {
      lappend chain $name
    }
  }
  set previous [lindex [lsort -dictionary $chain] end]
  foreach name [lsort -dictionary $chain] {
    set output [[dict get $swapped $previous] findITerm QN]
    if { [$output getNet] eq "NULL" } {
      $output connect [odb::dbNet_create $block "${previous}_scan"]
    }
    [[dict get $swapped $name] findITerm SI] connect [$output getNet]
    set previous $name
  }
}
puts "FLOORPLAN scan flops [dict size $swapped]"

# MACROS
# Banks stand in pairs along the north edge of the west part, the left bank of
# a pair mirrored so that the two pin edges face across the channel. Their read
# data pins are the lowest on the edge, next to the crossbar below. They drop
# by less than 0.048 um from the core edge to put their pins on M4 tracks.
set bank_y [expr { floor(($core_ury - $bank_height) / 0.048 + 1e-6) * 0.048 }]
set x $core_llx
set index 0
foreach bank [instances_of fakeram_256x128] {
  set orientation [expr { $index % 2 == 0 ? "MY" : "R0" }]
  place_macro -macro_name [$bank getName] -location [list $x $bank_y] -orientation $orientation
  set x [expr { $x + $bank_width + ($index % 2 == 0 ? $channel : $back_gap) }]
  incr index
}

# The activation store sits on the south edge at the middle, pins to the west
# towards lanes 0 and 1, and the scale store stands back to back with it,
# pins to the east towards lanes 2 and 3 and the fill path.
set activation [lindex [instances_of fakeram7_64x256] 0]
set scale [lindex [instances_of fakeram_256x64] 0]
set activation_width [um [[$activation getMaster] getWidth]]
set activation_height [um [[$activation getMaster] getHeight]]
set scale_width [um [[$scale getMaster] getWidth]]
set scale_gap [expr { ceil($activation_width / $macro_grid) * $macro_grid - $activation_width }]
set pair_width [expr { $activation_width + $scale_gap + $scale_width }]
set activation_x [snap [expr { ($core_llx + $core_urx - $pair_width) / 2.0 }] $macro_grid]
place_macro -macro_name [$activation getName] -location [list $activation_x $core_lly] -orientation R0
place_macro -macro_name [$scale getName] -location [list [expr { $activation_x + $activation_width + $scale_gap }] $core_lly] -orientation MY

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts "FLOORPLAN macro [$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
      at [format %.3f [um [$box xMin]]] [format %.3f [um [$box yMin]]]"
  }
}

# KEEP-OUTS
# Nothing is placed in the 12 um in front of the activation store's pins.
# tapcell cuts rows only around macros, so the rows under this keep-out are
# cut here, which also keeps taps out of it.
proc cut_rows_under { box } {
  foreach row [$::block getRows] {
    set row_box [$row getBBox]
    if { [$row_box yMin] >= [$box yMax] || [$row_box yMax] <= [$box yMin]
         || [$row_box xMin] >= [$box xMax] || [$row_box xMax] <= [$box xMin] } {
      continue
    }
    set site [$row getSite]
    set site_step [$row getSpacing]
    set orientation [$row getOrient]
    set name [$row getName]
    set x_start [$row_box xMin]
    set x_end [$row_box xMax]
    set y [$row_box yMin]
    set west_sites [expr { ([$box xMin] - $x_start) / $site_step }]
    set east_start [expr { $x_start + (([$box xMax] - $x_start + $site_step - 1) / $site_step) * $site_step }]
    set east_sites [expr { ($x_end - $east_start) / $site_step }]
    odb::dbRow_destroy $row
    if { $west_sites > 0 } {
      odb::dbRow_create $::block ${name}_west $site $x_start $y $orientation HORIZONTAL $west_sites $site_step
    }
    if { $east_sites > 0 } {
      odb::dbRow_create $::block ${name}_east $site $east_start $y $orientation HORIZONTAL $east_sites $site_step
    }
  }
}

set activation_box [$activation getBBox]
set activation_keepout [odb::dbBlockage_create $block [to_dbu [expr { $activation_x - 12.0 }]] [$activation_box yMin] \
  [$activation_box xMin] [$activation_box yMax]]
cut_rows_under [$activation_keepout getBBox]

# The bank channels are for the pins' escape, so global placement keeps out
# of them, while buffers from later repair may still be legalised there.
set banks [instances_of fakeram_256x128]
for { set index 0 } { $index < [llength $banks] } { incr index 2 } {
  set left [[lindex $banks $index] getBBox]
  set right [[lindex $banks [expr { $index + 1 }]] getBBox]
  set channel_blockage [odb::dbBlockage_create $block [$left xMax] [$left yMin] [$right xMin] [$left yMax]]
  $channel_blockage setSoft
}

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x 1.08 -halo_width_y 1.08

report_core_figures FLOORPLAN

# PINS
# Ports are spread along their stretch of edge in the order given,
# alternating between two layers. Each pin is snapped to its layer's track
# and to a slot pitch of 0.192 um on that layer.
set pin_pitch 0.192
set pin_depth 0.2
array set track_offset {M4 0.012 M5 0.012 M6 0.016 M7 0.016}
array set layer_width {M4 0.024 M5 0.024 M6 0.032 M7 0.032}

proc place_edge_pins { ports edge from to layers } {
  set count [llength $ports]
  set step [expr { ($to - $from) / $count }]
  set index 0
  foreach port $ports {
    set layer [lindex $layers [expr { $index % [llength $layers] }]]
    set offset $::track_offset($layer)
    set along [expr { $from + ($index + 0.5) * $step }]
    set along [expr { $offset + [snap [expr { $along - $offset }] $::pin_pitch] }]
    set width $::layer_width($layer)
    switch $edge {
      north {
        set location [list $along [expr { $::die_height - $::pin_depth / 2.0 }]]
        set size [list $width $::pin_depth]
      }
      south {
        set location [list $along [expr { $::pin_depth / 2.0 }]]
        set size [list $width $::pin_depth]
      }
      east {
        set location [list [expr { $::die_width - $::pin_depth / 2.0 }] $along]
        set size [list $::pin_depth $width]
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -pin_size $size
    incr index
  }
}

set corner_keepout 5.0
# The north ports go west to east by where their logic sits: the APB
# registers in the west, the command queue and the response register in the
# east wing under the notch. In name order (run r10) the command pins stood
# at about x = 83 um and the response pins at 154 um, while their registers
# sat at x = 245 to 262 um, so each command and response bit crossed the
# bank row and up to 170 um along it; rsp_data[12]'s output path had a
# 175 um wire from a BUFx2 that read 375 ps of slew at SS once routed.
# rst_n comes last, at the east end: it forces cmd_ready, rsp_valid and
# fill_tready low through the east wing's logic within one period less the
# output budget, and from the middle of the edge (run r13a) those paths
# missed by 25.0, 20.6 and 10.2 ps after placement.
set north_ports {}
foreach group {apb_* {pclk presetn} scan_* clk cmd_* rsp_* rst_n} {
  lappend north_ports {*}[lsort -dictionary [names_of [get_ports $group]]]
}
place_edge_pins $north_ports north $corner_keepout [expr { $notch_llx - $corner_keepout }] {M5 M7}
set fill_ports [lsort -dictionary [names_of [get_ports fill_*]]]
place_edge_pins $fill_ports east $corner_keepout [expr { $notch_lly - $corner_keepout }] {M4 M6}

# Activation pins sit under the store at two pins a slot, result pins under
# merge at the east end at one pin a slot.
set activation_ports [lsort -dictionary [names_of [get_ports act_*]]]
set activation_span [expr { [llength $activation_ports] * $pin_pitch / 2.0 }]
set activation_centre [expr { $activation_x + $activation_width / 2.0 }]
place_edge_pins $activation_ports south [expr { $activation_centre - $activation_span / 2.0 }] \
  [expr { $activation_centre + $activation_span / 2.0 }] {M5 M7}
set result_ports [lsort -dictionary [names_of [get_ports res_*]]]
set result_span [expr { [llength $result_ports] * $pin_pitch }]
place_edge_pins $result_ports south [expr { $die_width - $corner_keepout - $result_span }] \
  [expr { $die_width - $corner_keepout }] {M5 M7}

# POWER GRID
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.48 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays stand 34 nm apart, and the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}

# Over the banks two strap pairs per bank leave M5 to the pin escape.
define_pdn_grid -name banks -macro -cells fakeram_256x128 -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.072 -pitch 8.4 -offset 4.0
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}

define_pdn_grid -name stores -macro -cells {fakeram_256x64 fakeram7_64x256} -voltage_domains CORE -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid stores -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.0
add_pdn_connect -grid stores -layers {M4 M5}
add_pdn_connect -grid stores -layers {M5 M6}

pdngen

# DATABASE AND PICTURE
set_block_routing_layers
step_hash floorplan end
write_db $build_dir/2_floorplan.odb
source $flow_dir/png.tcl
save_layout_image $reports_dir/floorplan.png true
