source $::env(FLOW_DIR)/setup.tcl
source $flow_dir/png.tcl
source $flow_dir/routing.tcl

set ::clock_tree_built 1
load_routed_stage 5_eco.odb 5_eco.spef
set block [ord::get_db_block]
set start_time [clock seconds]

# FILLER CELLS
# Fillers go in after routing, as the platform's own flow does, which keeps
# some 160,000 instances out of the router.
set filler_masters {}
foreach vt $vt_tags {
  lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $filler_masters
check_placement -verbose
global_connect

# DATABASE, DEF AND NETLIST
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_masters {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match FILLER* $name] || [string match DECAP* $name] || $name eq $tap_master } {
    dict set physical_masters $name 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $build_dir/6_final.v

# GDS
# The platform's .lyt names its LEFs relative to the DEF, so a copy that
# names them in place is written beside the DEF. The fakeram macros have no
# layout in the kit and stay empty cells.
set lef_files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $vt_tags {
  lappend lef_files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach sram $sram_masters {
  lappend lef_files $platform_dir/lef/$sram.lef
}
set stream [open $platform_dir/KLayout/asap7.lyt]
set technology [read $stream]
close $stream
set lef_entries [join [lmap lef $lef_files { string cat "<lef-files>" $lef "</lef-files>" }] ""]
regsub {<lef-files>.*</lef-files>} $technology $lef_entries technology
set stream [open $build_dir/klayout.lyt w]
puts -nonewline $stream $technology
close $stream

set gds_files [lmap vt $vt_tags { string cat $platform_dir/gds/asap7sc7p5t_28_${vt}_220121a.gds }]
set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
exec klayout -zz -rd design_name=hortator -rd in_def=$build_dir/6_final.def -rd in_files=[join $gds_files] \
  -rd seal_file= -rd layer_map= -rd out_file=$build_dir/6_final.gds -rd tech_file=$build_dir/klayout.lyt \
  -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr
# The writer dates the library and each structure; the dates are cleared
# so that a rebuild gives the same bytes (flow/gds_dates.py).
exec python3 $flow_dir/gds_dates.py $build_dir/6_final.gds >@ stdout 2>@ stderr

# PICTURE
# The routed block from M4 up, without fill, supply nets or vias, so that
# the banks' pin escape and the crossbar's long wires stand out.
set die [$block getDieArea]
set hidden {}
foreach layer {M1 M2 M3 V1 V2 V3 V4 V5 V6} {
  lappend hidden -display_option [list Layers/$layer false]
}
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 640 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option [list "Instances/Physical/Fill cell" false] \
  {*}$hidden \
  $reports_dir/final.png

# FINAL REPORTS
# Parasitics are extracted with the platform's rules and read per corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_undated_spef $build_dir/6_final.spef
foreach corner {ss ff} {
  read_spef -corner $corner $build_dir/6_final.spef
}
set timing_report $reports_dir/final_timing.rpt
set stream [open $timing_report w]
foreach corner {ss ff} {
  puts $stream [corner_figures $corner]
}
close $stream
foreach corner {ss ff} {
  tee -file $timing_report -append -quiet [list report_clock_latency -scenes $corner -digits 1]
  tee -file $timing_report -append -quiet [list report_clock_skew -setup -scenes $corner -digits 1]
}
report_checks -scenes ss -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $timing_report
report_checks -scenes ff -path_delay min -group_path_count 10 -digits 1 >> $timing_report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final_electrical.rpt
tee -file $reports_dir/final_cells.rpt -quiet {report_cell_usage -verbose}
report_design_area
puts "FINAL runtime [format %.1f [expr { ([clock seconds] - $start_time) / 60.0 }]] min"
