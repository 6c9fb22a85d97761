source $::env(FLOW_DIR)/view_corner.tcl

# TIMING MODEL
# The model is written from the functional SDC without its port driving
# cells, which write_timing_model would count into every arc, the clock's
# too.
set stream [open constraints/hortator_func.sdc]
set constraints [read $stream]
close $stream
set model_sdc $build_dir/hortator_func_model.sdc
set stream [open $model_sdc w]
foreach line [split $constraints "\n"] {
  if { ![string match "set_driving_cell *" $line] } {
    puts $stream $line
  }
}
close $stream

# PARASITICS
# Both corners' SPEF come from the platform's one set of extraction rules,
# so they carry the same RC. They are extracted before the constraints are
# read, so that the port budgets' reference registers stand on the
# extracted tree.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_undated_spef $views_dir/hortator_$corner.spef
read_spef $views_dir/hortator_$corner.spef

set ::clock_tree_built 1
read_sdc $model_sdc
write_timing_model -library_name hortator_$corner -cell_name hortator $views_dir/hortator_$corner.lib

# ABSTRACT AND NETLIST
write_abstract_lef -bloat_occupied_layers $views_dir/hortator.lef
set physical_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [string match FILLER* $name] || [string match DECAP* $name] || [string match TAPCELL* $name] } {
    dict set physical_masters $name 1
  }
}
write_verilog -remove_cells [dict keys $physical_masters] $views_dir/hortator.v
