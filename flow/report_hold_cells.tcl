# Hold cells by path class, for the run record. Reads a database (the final
# one, or CHECK_DB with CHECK_SPEF) with the functional SDC at the typical
# corner, takes every cell that hold repair inserted (repair names them
# hold<N>), and sorts them by the paths that they delay:
#   bank inputs   the path ends on an SRAM pin
#   fill ports    the path starts on a fill stream input port
#   APB inputs    the path starts on an APB input port
#   other ports   the path starts on another input port
#   inside pclk   register to register, captured on pclk
#   inside clk    register to register, captured on clk
# A cell on paths of several classes counts in the first class of that list
# that it serves. For each class it prints the cell count by master, the
# cell area and the power at TT with the timer's default activity (an
# estimate: sign-off's power check uses its own workload).
#
# Run with LIB_CORNERS="tt TT", so that setup.tcl reads the typical libraries.
source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/routing.tcl
set ::clock_tree_built 1

if { [dict keys $lib_corners] ne "tt" } {
  error "HOLD CELLS: run with LIB_CORNERS=\"tt TT\""
}
lassign [report_database] db spef
read_db $db
if { $spef eq "placement" } {
  read_sdc constraints/hortator_func.sdc
  set_block_wire_rc
  estimate_parasitics -placement
} else {
  read_spef -corner tt $spef
  read_sdc constraints/hortator_func.sdc
}
puts "HOLD CELLS database $db, parasitics $spef, func mode, TT"

set block [ord::get_db_block]
set scene [sta::find_scene tt]
set pclk_registers {}
foreach register [all_registers -clock pclk -cells] {
  dict set pclk_registers [get_full_name $register] 1
}

proc is_port { pin } {
  return [expr { [string first / [get_full_name $pin]] < 0 }]
}

proc class_of { inst_name } {
  set output [get_pins $inst_name/Y]
  set input [get_pins $inst_name/A]
  set ends [get_fanout -from $output -endpoints_only]
  set starts [get_fanin -to $input -startpoints_only]
  set end_names [lmap pin $ends { get_full_name $pin }]
  set start_ports [lmap pin $starts { expr { [is_port $pin] ? [get_full_name $pin] : [continue] } }]
  foreach name $end_names {
    if { [string first / $name] >= 0 } {
      set inst [[ord::get_db_block] findInst [string range $name 0 [expr { [string last / $name] - 1 }]]]
      if { $inst ne "NULL" && [[$inst getMaster] isBlock] } {
        return "bank inputs"
      }
    }
  }
  foreach name $start_ports {
    if { [string match fill_* $name] } {
      return "fill ports"
    }
  }
  foreach name $start_ports {
    if { [string match apb_* $name] } {
      return "APB inputs"
    }
  }
  if { [llength $start_ports] > 0 } {
    return "other ports"
  }
  foreach name $end_names {
    set slash [string last / $name]
    if { $slash >= 0 && [dict exists $::pclk_registers [string range $name 0 [expr { $slash - 1 }]]] } {
      return "inside pclk"
    }
  }
  return "inside clk"
}

set classes {"bank inputs" "fill ports" "APB inputs" "other ports" "inside pclk" "inside clk"}
foreach class $classes {
  dict set counts $class {}
  dict set areas $class 0.0
  dict set powers $class 0.0
}
set total 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![regexp {^hold\d+$} $name] } {
    continue
  }
  incr total
  set class [class_of $name]
  set master [[$inst getMaster] getName]
  dict set counts $class $master [expr { [dict exists $counts $class $master] ? [dict get $counts $class $master] + 1 : 1 }]
  set area [expr { [ord::dbu_to_microns [[$inst getMaster] getWidth]] * [ord::dbu_to_microns [[$inst getMaster] getHeight]] }]
  dict set areas $class [expr { [dict get $areas $class] + $area }]
  set power [lindex [sta::instance_power [sta::get_instance_error inst $name] $scene] 3]
  dict set powers $class [expr { [dict get $powers $class] + $power }]
}

set total_area 0.0
set total_power 0.0
puts [format "HOLD CELLS %-12s %6s %10s %10s  %s" class cells "area um2" "power uW" masters]
foreach class $classes {
  set cells [tcl::mathop::+ 0 {*}[dict values [dict get $counts $class]]]
  set masters [join [lmap {master count} [dict get $counts $class] { string cat "$count $master" }] ", "]
  puts [format "HOLD CELLS %-12s %6d %10.2f %10.2f  %s" $class $cells [dict get $areas $class] \
    [expr { [dict get $powers $class] * 1e6 }] $masters]
  set total_area [expr { $total_area + [dict get $areas $class] }]
  set total_power [expr { $total_power + [dict get $powers $class] }]
}
puts [format "HOLD CELLS %-12s %6d %10.2f %10.2f" total $total $total_area [expr { $total_power * 1e6 }]]
