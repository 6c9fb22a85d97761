# Single-cycle path check (specification, section Pipeline): the two paths
# that the block keeps in one clock cycle by design stay intact in the
# netlist.
#  1. Bank read to lane operand: every lane operand register (weights) is
#     reached from a weight bank's read-data pins through combinational
#     logic only, so that the path is timed as one cycle from the SRAM clock.
#  2. INT32 accumulate loop: every accumulator register's D input depends on
#     its own output with no register between.
# It prints each class's register count and worst setup slack at SS, and
# exits with 1 on any miss.
#
# Input, by environment:
#   CHECK_DB       a database (default: the placed one), with CHECK_SPEF for
#                  extracted parasitics, else placement estimates
#   CHECK_NETLIST  a synthesized netlist instead of a database (no
#                  parasitics); used for the bad-input test in
#                  tests/single_cycle
source $::env(FLOW_DIR)/setup.tcl

set misses 0
proc miss { text } {
  puts "SINGLE-CYCLE FAIL $text"
  incr ::misses
}

if { [info exists ::env(CHECK_NETLIST)] } {
  read_verilog $::env(CHECK_NETLIST)
  link_design hortator
  read_sdc constraints/hortator_func.sdc
  set source "netlist $::env(CHECK_NETLIST), no parasitics"
} else {
  set db $build_dir/3_place.odb
  if { [info exists ::env(CHECK_DB)] } {
    set db $::env(CHECK_DB)
  }
  read_db $db
  if { [info exists ::env(CHECK_SPEF)] } {
    foreach corner {ss ff} {
      read_spef -corner $corner $::env(CHECK_SPEF)
    }
    read_sdc constraints/hortator_func.sdc
    set source "database $db with $::env(CHECK_SPEF)"
  } else {
    read_sdc constraints/hortator_func.sdc
    set_block_wire_rc
    estimate_parasitics -placement
    set source "database $db, placement estimates"
  }
}
puts "SINGLE-CYCLE input: $source"

# REGISTERS OF EACH CLASS
set operand_registers {}
set accumulator_registers {}
set lanes {}
foreach cell [get_cells *] {
  set name [get_full_name $cell]
  if { [regexp {^u_compute\.g_lane\[(\d+)\]\.u_lane\.weights\[\d+\]} $name -> lane] } {
    lappend operand_registers $cell
    dict set lanes $lane 1
  } elseif { [regexp {^u_compute\.g_lane\[(\d+)\]\.u_lane\.acc_(top|second)\[\d+\]} $name -> lane] } {
    lappend accumulator_registers $cell
    dict set lanes $lane 1
  }
}
set lane_count [dict size $lanes]
puts "SINGLE-CYCLE lanes found: $lane_count"
if { $lane_count == 0 } {
  miss "no lane registers found"
}
if { [llength $operand_registers] != 128 * $lane_count } {
  miss "[llength $operand_registers] lane operand registers, expected [expr { 128 * $lane_count }]"
}
if { [llength $accumulator_registers] != 64 * $lane_count } {
  miss "[llength $accumulator_registers] accumulator registers, expected [expr { 64 * $lane_count }]"
}

proc data_pin { cell } {
  set pin [get_pins -quiet -of_objects $cell -filter "lib_pin_name == D"]
  if { [llength $pin] != 1 } {
    miss "[get_full_name $cell] has no single D pin"
    return ""
  }
  return $pin
}

# The bank read-data pins are the weight SRAMs' rd_out pins.
set bank_pins {}
foreach cell [get_cells *] {
  if { [get_property $cell ref_name] eq "fakeram_256x128" } {
    lappend bank_pins {*}[get_pins -of_objects $cell -filter "direction == output"]
  }
}
set bank_pin_names [dict create]
foreach pin $bank_pins {
  dict set bank_pin_names [get_full_name $pin] 1
}
puts "SINGLE-CYCLE bank read-data pins: [llength $bank_pins]"
if { [llength $bank_pins] == 0 } {
  miss "no weight bank read-data pins found"
}

# Worst setup slack at SS over the paths from (-from) or through (-through)
# the given objects to the given endpoints; a class with no constrained path
# is a miss.
proc worst_setup { label key objects to } {
  if { [llength $to] == 0 || [llength $objects] == 0 } {
    miss "$label: nothing to time"
    return "none"
  }
  set paths [find_timing_paths $key $objects -to $to -path_delay max -corner ss]
  if { [llength $paths] == 0 } {
    miss "$label: no constrained setup path"
    return "none"
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return [format %.1f $worst]
}

# Each register of a class whose D pin fails the test is a miss; the first
# ten are named. Returns the D pins and the count of misses.
proc check_class { registers test message more } {
  set pins {}
  set class_misses 0
  foreach cell $registers {
    set d [data_pin $cell]
    if { $d eq "" } {
      continue
    }
    lappend pins $d
    if { ![$test $cell $d] } {
      incr class_misses
      if { $class_misses <= 10 } {
        miss "[format $message [get_full_name $cell]]"
      }
    }
  }
  if { $class_misses > 10 } {
    miss "[expr { $class_misses - 10 }] $more"
  }
  return [list $pins $class_misses]
}

# 1. BANK READ TO LANE OPERAND
# The fan-in cone stops at register and macro outputs, so a bank's read data
# pin in it is joined to D by combinational logic only.
proc reached_from_bank { cell d } {
  foreach pin [get_fanin -to $d -flat] {
    if { [dict exists $::bank_pin_names [get_full_name $pin]] } {
      return 1
    }
  }
  return 0
}
lassign [check_class $operand_registers reached_from_bank \
  "lane operand register %s is not reached from a bank's read data through combinational logic" \
  "more lane operand registers not reached from a bank"] operand_pins operand_misses
set operand_slack [worst_setup "bank read to lane operand" -through $bank_pins $operand_pins]
puts "SINGLE-CYCLE bank read to lane operand: [llength $operand_pins] registers,\
  [expr { [llength $operand_pins] - $operand_misses }] reached combinationally, worst setup slack at SS $operand_slack ps"

# 2. INT32 ACCUMULATE LOOP
# The startpoints of D's fan-in are the clock pins of the registers that
# launch into it; the register's own clock pin among them means that its
# output reaches its input with no register between.
proc feeds_itself { cell d } {
  set own [get_full_name $cell]
  foreach pin [get_fanin -to $d -flat -startpoints_only] {
    if { [get_full_name [get_cells -of_objects $pin]] eq $own } {
      return 1
    }
  }
  return 0
}
lassign [check_class $accumulator_registers feeds_itself \
  "accumulator register %s does not feed its own D input through combinational logic" \
  "more accumulator registers without their own loop"] accumulator_pins accumulator_misses
set accumulator_slack [worst_setup "INT32 accumulate loop" -from $accumulator_registers $accumulator_pins]
puts "SINGLE-CYCLE INT32 accumulate loop: [llength $accumulator_pins] registers,\
  [expr { [llength $accumulator_pins] - $accumulator_misses }] with their own loop, worst setup slack at SS $accumulator_slack ps"

if { $misses > 0 } {
  puts "SINGLE-CYCLE FAIL: $misses misses"
  exit 1
}
puts "SINGLE-CYCLE PASS"
