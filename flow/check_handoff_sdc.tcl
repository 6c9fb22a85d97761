# Stand-alone check of a hand-off SDC (VIEW_MODE, VIEW_CORNER): read in a
# session that has never loaded the sign-off's helper, it must read without
# error and give the same slack figures as the block's own SDC gave when the
# hand-off file was written (flow/handoff_sdc.tcl). Exits with 1 on any
# difference over 0.05 ps. HANDOFF_SDC names another file to check.
source $::env(FLOW_DIR)/view_corner.tcl
source $::env(FLOW_DIR)/handoff_figures.tcl
set mode $::env(VIEW_MODE)
read_spef $views_dir/hortator_$corner.spef
set ::clock_tree_built 1
set sdc_file $views_dir/hortator_${mode}_$corner.sdc
if { [info exists ::env(HANDOFF_SDC)] } {
  set sdc_file $::env(HANDOFF_SDC)
}
read_sdc $sdc_file
if { [info commands ::at_mean_arrival] ne "" } {
  puts "HANDOFF CHECK FAIL: $sdc_file loads the sign-off's helper"
  exit 1
}
set stream [open $views_dir/hortator_${mode}_$corner.figures]
set expected [read $stream]
close $stream
set found [handoff_figures]
set misses 0
dict for {name value} $expected {
  set other [dict get $found $name]
  if { $value eq "none" || $other eq "none" } {
    set same [expr { $value eq $other }]
  } else {
    set same [expr { abs($value - $other) <= 0.05 }]
  }
  if { !$same } {
    puts "HANDOFF CHECK FAIL $mode [string toupper $corner] $name: $other ps with $sdc_file, $value ps with the block's SDC"
    incr misses
  }
}
if { $misses > 0 } {
  exit 1
}
puts "HANDOFF CHECK PASS $mode [string toupper $corner]: $sdc_file gives the block's slacks ($found)"
