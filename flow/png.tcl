# Pictures are drawn by the GUI's renderer without a display.
set ::env(QT_QPA_PLATFORM) offscreen

proc save_layout_image { path show_grid } {
  set die [[ord::get_db_block] getDieArea]
  set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
    [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
  save_image -area $area -width 1600 \
    -display_option {Layers/M1 false} \
    -display_option {Layers/M2 false} \
    -display_option {Layers/M3 false} \
    -display_option [list Nets/Power $show_grid] \
    -display_option [list Nets/Ground $show_grid] \
    -display_option {Misc/Instances/Blockages true} \
    $path
}
