# ROUTING HELPERS FOR THE ROUTE, ECO AND FINAL STAGES

# LAYER ADJUSTMENTS
# Less of M2 and M3 is offered to the global router than of the upper
# layers, so that long wires climb. With 0.25 on every layer (runs r7 and
# r8) M2 and M3 were 33 to 37% used and M7 4%, the congestion map was
# hottest in the crossbar strip under the banks, and detailed routing of run
# r7 stalled at about 5,500 markers. The route and ECO stages set them, and
# the shared setup does not, because the placer would read them too.
proc set_route_layer_adjustments { } {
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.40
  set_global_routing_layer_adjustment M4 0.30
  set_global_routing_layer_adjustment M5-M7 0.15
}

# ROUTER MARKERS
# Both routers write one "violation type" line per marker.
proc count_markers { report } {
  set count 0
  if { [file exists $report] } {
    set stream [open $report]
    foreach line [split [read $stream] "\n"] {
      if { [string match "violation type:*" $line] } {
        incr count
      }
    }
    close $stream
  }
  return $count
}

# DATABASE OF A REPORT
# The final database and its parasitics, or CHECK_DB and CHECK_SPEF.
proc report_database { } {
  set db $::build_dir/6_final.odb
  set spef $::build_dir/6_final.spef
  if { [info exists ::env(CHECK_DB)] } {
    set db $::env(CHECK_DB)
  }
  if { [info exists ::env(CHECK_SPEF)] } {
    set spef $::env(CHECK_SPEF)
  }
  return [list $db $spef]
}

# UNDATED PARASITICS
# write_spef puts the time of writing on its *DATE line, so two builds of
# one layout give files that differ there alone. The line is cleared, so
# that a rebuild can be compared with a released file byte for byte.
proc write_undated_spef { file } {
  write_spef $file
  exec sed -i {1,20s/^\*DATE .*/*DATE ""/} $file
  set stream [open $file]
  set head [read $stream 4096]
  close $stream
  if { ![string match "*\n\*DATE \"\"\n*" $head] } {
    error "SPEF: no *DATE line was cleared in $file"
  }
}

# ROUTED DATABASE AND PARASITICS
# The database is written before extraction, which drops the router's
# patches. One extraction serves both corners, since ASAP7 has one rule
# set, and it is read per corner so that the fast corner gets its own
# annotation.
proc write_routed_stage { odb_name spef_name } {
  write_db $::build_dir/$odb_name
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_undated_spef $::build_dir/$spef_name
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/$spef_name
  }
}

# ROUTED STAGE
# A routed stage reads its extracted parasitics before the constraints. The
# port budgets are set against the register whose clock arrives nearest the
# mean (at_mean_arrival), and that register and its arrival then follow the
# extracted tree, as in the sign-off. Read after the constraints, as in run
# r10's ECO, the budgets stood on a register chosen without wire parasitics,
# and an input port's hold path read +0.4 ps at FF where the sign-off read
# -1.9 ps; read first, the same database gives -1.8 ps.
proc load_routed_stage { odb_name spef_name } {
  read_db $::build_dir/$odb_name
  foreach corner {ss ff} {
    read_spef -corner $corner $::build_dir/$spef_name
  }
  read_sdc constraints/hortator_func.sdc
  apply_dont_use $::dont_use_patterns
  set_block_wire_rc
  set_block_routing_layers
}
