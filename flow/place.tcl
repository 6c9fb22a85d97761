source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/png.tcl

load_stage 3_gpl.odb
set block [ord::get_db_block]
set start_time [clock seconds]

# PORT BUFFERS
# The SDC holds scan_en at 0, and buffer_ports and repair_design leave a
# constant net alone. The enable switches in shift mode, so the case analysis
# is lifted for the repair and the SDC is read again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs
step_hash place buffer_ports

# Each port buffer moves onto its pin, so that the port drives almost no wire.
# The north pins stand 84 um above the logic, across the bank row, and their
# buffers are legalised into the bank channels.
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1 } {
    continue
  }
  set buffer [[lindex [$net getITerms] 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax] - [[$buffer getMaster] getWidth]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax] - [[$buffer getMaster] getHeight]) / 2 }]
  $buffer setLocation $x $y
  incr moved
}
puts "PLACE port buffers moved onto their pins: $moved"
step_hash place port_buffers_moved

# RESET GATES AT THE PINS
# Each handshake output is gated by its own copy of the core reset
# synchroniser, and the bound from rst_n (one period less the output
# budget) holds the copy's clear arc, the gate and the wire to the pin. The
# gate, its copy and the buffers that global placement put after them move
# next to the port buffer, so that the wire lies on the output flop's path
# instead, which starts a clock-to-output later than rst_n. In the
# placement of commit 44a9f78 the gate stood by cmd_ready's flop, 255 ps of
# wire from the pin, and the bound was missed by 28.3 ps.
proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return ""
}
foreach port {cmd_ready rsp_valid fill_tready act_tready res_tvalid} {
  set buffer [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
  set gate [net_driver [[$buffer findITerm A] getNet]]
  set chain {}
  while { $gate ne "" && [string match BUF* [[$gate getMaster] getName]] } {
    lappend chain $gate
    set gate [net_driver [[$gate findITerm A] getNet]]
  }
  if { $gate eq "" } {
    error "PLACE no gate drives the port buffer of $port"
  }
  set copy ""
  foreach iterm [$gate getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set driver [net_driver [$iterm getNet]]
      set copy_chain {}
      while { $driver ne "" && [string match BUF* [[$driver getMaster] getName]] } {
        lappend copy_chain $driver
        set driver [net_driver [[$driver findITerm A] getNet]]
      }
      if { $driver ne "" && [string match u_core_reset.g_copy*second_stage* [$driver getName]] } {
        set copy $driver
        set chain [concat $chain $copy_chain]
      }
    }
  }
  if { $copy eq "" } {
    error "PLACE no copy of the core reset synchroniser drives [$gate getName], the gate of $port"
  }
  # The copy's own first stage, which feeds it alone through the inverter
  # after its inverting output, goes with it.
  set first [net_driver [[$copy findITerm D] getNet]]
  while { $first ne "" && [regexp {^(BUF|INV)} [[$first getMaster] getName]] } {
    lappend chain $first
    set first [net_driver [[$first findITerm A] getNet]]
  }
  if { $first eq "" || ![string match u_core_reset.g_copy*first_stage* [$first getName]] } {
    error "PLACE the first stage of [$copy getName], the copy of $port, is not its own"
  }
  set ties {}
  foreach iterm [$first getITerms] {
    if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" } {
      set driver [net_driver [$iterm getNet]]
      if { $driver ne "" && [string match TIE* [[$driver getMaster] getName]] } {
        lappend ties $driver
      }
    }
  }
  set box [$buffer getBBox]
  set x [$box xMin]
  foreach cell [concat $chain [list $gate $copy $first] $ties] {
    set x [expr { $x - [[$cell getMaster] getWidth] }]
    $cell setLocation $x [$box yMin]
  }
  puts "PLACE $port: [$gate getName], [$copy getName], [$first getName] and [llength $chain] buffers moved beside its port buffer"
}
step_hash place reset_gates_moved

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
step_hash place repair_design
read_sdc constraints/hortator_func.sdc

# LEGALISATION
# A few cells end global placement over a macro or the notch, further from a
# free site than the default search of 27 um reaches.
detailed_placement -max_displacement 60
step_hash place detailed_placement

# Legalisation stretches a few repaired nets again, which a second short
# repair takes back.
estimate_parasitics -placement
repair_design
step_hash place repair_design_2
detailed_placement -max_displacement 60
step_hash place detailed_placement_2
mirror_cells PLACE
step_hash place mirror_cells

# SETUP REPAIR
# Sizing and buffering of the paths that the netlist's wire load left short,
# chiefly the fill write data from the east wing to the banks. Hold waits for
# the clock tree.
estimate_parasitics -placement
on_one_thread repair_timing -setup -setup_margin 10 -skip_pin_swap
step_hash place repair_timing
detailed_placement -max_displacement 60
step_hash place detailed_placement_3
check_placement -verbose
set place_minutes [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]]
puts "PLACE runtime $place_minutes min"

# REPORTS
# Setup at SS and hold at FF, with the derates and uncertainty of the SDC.
estimate_parasitics -placement
set timing_report $reports_dir/place_timing.rpt
tee -file $timing_report {report_tns -max -digits 1}
tee -file $timing_report -append {report_wns -max -digits 1}
tee -file $timing_report -append {report_worst_slack -max -digits 1}
tee -file $timing_report -append {report_worst_slack -min -digits 1}
report_checks -corner ss -path_delay max -group_path_count 20 -fields {slew cap input_pins fanout} \
  -digits 1 >> $timing_report
report_checks -corner ff -path_delay min -group_path_count 5 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/place_electrical.rpt
tee -file $reports_dir/place_cells.rpt -quiet {report_cell_usage -verbose}
report_core_figures PLACE

# SUPPLY CONNECTIONS
# Repair and port buffers join the grid here.
check_supply_connections PLACE
step_hash place global_connect

write_db $build_dir/3_place.odb
save_layout_image $reports_dir/place.png false
