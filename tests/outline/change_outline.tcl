# CHANGED OUTLINES
# Writes two copies of the placed database: one with the first fill pin
# moved by one pin slot along the east edge, and one whose die is the full
# rectangle, without the notch.
read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slot [expr { round(0.192 * $dbu) }]

set bterm [$block findBTerm {fill_tdata[0]}]
foreach bpin [$bterm getBPins] {
  foreach box [$bpin getBoxes] {
    set layer [$box getTechLayer]
    set corners [list [$box xMin] [expr { [$box yMin] + $slot }] [$box xMax] [expr { [$box yMax] + $slot }]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
  }
}
write_db $::env(CHANGE_OUT)/pin_moved.odb

read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
$block setDieArea [odb::Rect x 0 0 [$die xMax] [$die yMax]]
write_db $::env(CHANGE_OUT)/no_notch.odb
