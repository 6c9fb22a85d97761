# Slack figures that the hand-off SDC must give as the block's own SDC does:
# worst setup and hold slack over all endpoints, and worst setup and hold
# slack of the paths from the inputs and to the outputs, in ps.
# The paths come one for each path group (clk, pclk, the maximum delays),
# so the worst is their minimum.
proc worst_of { args } {
  set paths [find_timing_paths {*}$args]
  if { [llength $paths] == 0 } {
    return none
  }
  set worst [get_property [lindex $paths 0] slack]
  foreach path $paths {
    set worst [expr { min($worst, [get_property $path slack]) }]
  }
  return [format %.2f $worst]
}

proc handoff_figures { } {
  set figures {}
  foreach delay {max min} {
    dict set figures all_$delay [worst_of -path_delay $delay]
    dict set figures inputs_$delay [worst_of -from [all_inputs] -path_delay $delay]
    dict set figures outputs_$delay [worst_of -to [all_outputs] -path_delay $delay]
  }
  return $figures
}
