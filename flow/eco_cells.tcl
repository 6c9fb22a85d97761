# NEW CELLS ON THE ROUTED DATABASE
# Hold misses that no threshold swap mends get a delay cell in front of the
# endpoint, and nets over the slew limit a larger driver. The edits are
# judged on the extracted parasitics of the nets that they leave alone,
# where the resizer's repair commands would first replace every net's
# parasitics with placement estimates.

# Delay cells, weakest first; they are kept from the other repairs.
set eco_delay_masters {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

# Worst hold slack of each endpoint under the margin, over SS and FF, as a
# dict from the endpoint's name to its slack in ps.
proc eco_hold_endpoints { margin } {
  set endpoints {}
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 \
      -endpoint_path_count 1 -scenes $corner]
    set found {}
    foreach path $paths {
      lappend found [get_full_name [get_property $path endpoint]] [get_property $path slack]
    }
    foreach {name slack} $found {
      if { ![dict exists $endpoints $name] || $slack < [dict get $endpoints $name] } {
        dict set endpoints $name $slack
      }
    }
  }
  return $endpoints
}

proc eco_pin_hold_slack { pin } {
  set worst {}
  foreach corner {ss ff} {
    set paths [find_timing_paths -path_delay min -to $pin -scenes $corner -endpoint_path_count 1]
    foreach path $paths {
      set slack [get_property $path slack]
      if { $worst eq {} || $slack < $worst } {
        set worst $slack
      }
    }
  }
  return $worst
}

proc eco_pin_driver_inst { pin } {
  set net [get_nets -of_objects $pin]
  foreach other [get_pins -of_objects $net] {
    if { [get_property $other direction] eq "output" } {
      return [sta::sta_to_db_inst [get_cells -of_objects $other]]
    }
  }
  error "ECO cells: the net of [get_full_name $pin] has no cell driver"
}

proc eco_pin_setup_slack { pin } {
  set paths [find_timing_paths -path_delay max -to $pin -scenes ss -endpoint_path_count 1]
  if { [llength $paths] == 0 } {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}

# A delay cell goes between an endpoint and its net, beside the endpoint's
# cell, and further ones in front of it while the endpoint misses the hold
# margin and keeps the setup margin at SS. Each starts as the weakest delay
# cell and takes the next one while the endpoint misses and setup allows.
# Returns the new cells' names.
proc eco_hold_cells { hold_margin setup_margin } {
  set added {}
  set skipped {}
  set endpoints [eco_hold_endpoints $hold_margin]
  puts "ECO cells: [dict size $endpoints] endpoints under the $hold_margin ps hold margin"
  dict for {name slack} $endpoints {
    if { [string first / $name] < 0 } {
      lappend skipped "$name (a port)"
      continue
    }
    set pin [get_pins $name]
    # The delay cell goes on the endpoint's pin, not on its cell's origin:
    # an SRAM's pin lies up to 47 um from the macro's origin, a wire that a
    # delay cell cannot drive within the slew limit.
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [ord::dbu_to_microns [expr { ([$box xMin] + [$box xMax]) / 2 }]]
    set y [ord::dbu_to_microns [expr { ([$box yMin] + [$box yMax]) / 2 }]]
    for { set step 1 } { $step <= 6 } { incr step } {
      set hold [eco_pin_hold_slack $pin]
      if { $hold eq {} || $hold >= $hold_margin } {
        break
      }
      # The weakest delay cell adds about 35 ps at SS.
      set setup [eco_pin_setup_slack $pin]
      if { $setup ne {} && $setup < $setup_margin + 35 } {
        lappend skipped "$name (hold [format %.1f $hold] ps, setup [format %.1f $setup] ps at SS)"
        break
      }
      set index [expr { [llength $added] + 1 }]
      insert_buffer -buffer_cell [lindex $::eco_delay_masters 0] -load_pins $pin -location [list $x $y] \
        -buffer_name eco_hold_$index -net_name eco_hold_net_$index
      # insert_buffer appends a number to the names that it is given, so the
      # new cell is found as the endpoint's driver.
      set cell [eco_pin_driver_inst $pin]
      if { ![string match eco_hold_* [$cell getName]] } {
        error "ECO cells: the cell in front of $name is [$cell getName], not a new delay cell"
      }
      lappend added [$cell getName]
      # A stronger delay cell while setup allows it.
      foreach master_name [lrange $::eco_delay_masters 1 end] {
        set setup [eco_pin_setup_slack $pin]
        set hold [eco_pin_hold_slack $pin]
        if { $hold >= $hold_margin || ($setup ne {} && $setup < $setup_margin) } {
          break
        }
        set before [[$cell getMaster] getName]
        $cell swapMaster [[ord::get_db] findMaster $master_name]
        set setup [eco_pin_setup_slack $pin]
        if { $setup ne {} && $setup < $setup_margin } {
          $cell swapMaster [[ord::get_db] findMaster $before]
          break
        }
      }
    }
  }
  foreach entry $skipped {
    puts "ECO cells: left $entry"
  }
  return $added
}

# Pins over the slew limit, read from the timer's own report, as a dict
# from the pin's name to its limit in ps.
proc eco_slew_pins { } {
  set report $::reports_dir/eco_slew_pins.rpt
  report_check_types -max_slew -violators -digits 1 > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if { [regexp {^(\S+)\s+([-0-9.]+)\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit] } {
      dict set pins $pin $limit
    } elseif { [regexp {VIOLATED} $line] } {
      error "ECO cells: cannot read the slew report line '$line'"
    }
  }
  close $stream
  return $pins
}

# A net over the limit gets the smallest driver of the same function whose
# slew at every load of the net keeps 10% under the limit, on the net's
# extracted wire. Returns the resized cells' names.
proc eco_slew_drivers { } {
  set db [ord::get_db]
  set resized {}
  dict for {name limit} [eco_slew_pins] {
    set net [get_nets -of_objects [get_pins $name]]
    set driver {}
    foreach pin [get_pins -of_objects $net] {
      if { [get_property $pin direction] eq "output" } {
        set driver $pin
      }
    }
    if { $driver eq {} } {
      puts "ECO cells: left $name, whose net has no cell driver"
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if { [lsearch $resized [$inst getName]] >= 0 } {
      continue
    }
    set original [[$inst getMaster] getName]
    set candidates {}
    foreach equiv [sta::find_equiv_cells [lindex [get_lib_cells */$original] 0]] {
      set equiv_name [get_name $equiv]
      set master [$db findMaster $equiv_name]
      # Cells that the platform keeps from repair stay out here too.
      if { $master eq "NULL" || [string match *xp* $equiv_name] || [$master getWidth] < [[$inst getMaster] getWidth] } {
        continue
      }
      dict set candidates $equiv_name [$master getWidth]
    }
    set chosen {}
    foreach equiv_name [lsort -command [list eco_by_width $candidates] [dict keys $candidates]] {
      $inst swapMaster [$db findMaster $equiv_name]
      set worst 0.0
      foreach pin [get_pins -of_objects $net] {
        if { [get_property $pin direction] eq "input" } {
          set worst [expr { max($worst, [get_property $pin slew_max]) }]
        }
      }
      if { $worst <= 0.9 * $limit } {
        set chosen $equiv_name
        break
      }
    }
    if { $chosen eq {} } {
      $inst swapMaster [$db findMaster $original]
      puts "ECO cells: no driver of $original's function keeps $name under 90% of its limit"
      continue
    }
    puts "ECO cells: [$inst getName] from $original to $chosen for $name,\
      [format %.1f $worst] ps at the worst load against the $limit ps limit"
    lappend resized [$inst getName]
  }
  return $resized
}

proc eco_by_width { widths a b } {
  set difference [expr { [dict get $widths $a] - [dict get $widths $b] }]
  if { $difference != 0 } {
    return $difference
  }
  return [string compare $a $b]
}

# SLEW BY THRESHOLD VOLTAGE
# A driver of a pin over the slew limit takes the next faster flavour of
# its cell (RVT to LVT, LVT to SLVT), which shares the layout, so no wire
# changes and the extracted parasitics stay valid. A swap that takes the
# worst hold slack below the margin, or lower where it already was below,
# is taken back. Returns the number of cells swapped; pins left over the
# limit are reported by the ECO.
proc faster_master { master_name } {
  if { [regsub {_ASAP7_75t_R$} $master_name {_ASAP7_75t_L} faster] } {
    return $faster
  }
  if { [regsub {_ASAP7_75t_L$} $master_name {_ASAP7_75t_SL} faster] } {
    return $faster
  }
  return {}
}

proc eco_slew_vt_swaps { hold_margin } {
  set db [ord::get_db]
  set swapped 0
  for { set round 1 } { $round <= 2 } { incr round } {
    set drivers {}
    dict for {name limit} [eco_slew_pins] {
      # Ports have no instance part in their names.
      if { [string first / $name] < 0 } {
        puts "ECO slew: left $name, a port"
        continue
      }
      set net [get_nets -of_objects [get_pins $name]]
      foreach pin [get_pins -of_objects $net] {
        if { [get_property $pin direction] eq "output" } {
          set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
          if { $inst ne "NULL" && ![[$inst getMaster] isBlock] } {
            dict set drivers [$inst getName] $inst
          }
        }
      }
    }
    if { [dict size $drivers] == 0 } {
      break
    }
    set round_swaps 0
    dict for {name inst} $drivers {
      set before [[$inst getMaster] getName]
      set faster [faster_master $before]
      if { $faster eq {} || [$db findMaster $faster] eq "NULL" } {
        puts "ECO slew: $name ($before) has no faster flavour"
        continue
      }
      set hold_before [worst_hold_slack]
      $inst swapMaster [$db findMaster $faster]
      set hold_after [worst_hold_slack]
      if { $hold_after < $hold_margin && $hold_after < $hold_before } {
        $inst swapMaster [$db findMaster $before]
        puts "ECO slew: $name from $before to $faster taken back, worst hold slack\
          [format %.1f $hold_before] to [format %.1f $hold_after] ps"
        continue
      }
      puts "ECO slew: $name from $before to $faster"
      incr round_swaps
    }
    incr swapped $round_swaps
    if { $round_swaps == 0 } {
      break
    }
  }
  return $swapped
}
