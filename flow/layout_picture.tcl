# Layout picture of the final database for the records: macros (light
# green, named), standard cells (grey), the bank channels and the activation
# store's pin channel (hatched placement blockages) and the notch (empty, to
# the northeast), without wiring or fill. Standard cells are drawn only when
# the picture is wide enough to resolve them, hence its width.
set ::env(QT_QPA_PLATFORM) offscreen
set build_dir $::env(BUILD_DIR)
read_db $build_dir/6_final.odb
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
set options {}
foreach nets {Signal Clock Power Ground} {
  lappend options -display_option [list Nets/$nets false]
}
save_image -area $area -width 1300 {*}$options \
  -display_option [list "Instances/Physical/Fill cell" false] \
  -display_option {Misc/Instances/Blockages true} \
  $build_dir/reports/layout.png
