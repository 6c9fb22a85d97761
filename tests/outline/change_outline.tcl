# CHANGED OUTLINE
# Writes a copy of the placed database with one change: pin_moved moves the
# first fill pin by one pin slot along the east edge, and no_notch makes the
# die the full rectangle.
read_db $::env(CHANGE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set case $::env(CHANGE_CASE)

if { $case eq "pin_moved" } {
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
} elseif { $case eq "no_notch" } {
  set die [$block getDieArea]
  $block setDieArea [odb::Rect x 0 0 [$die xMax] [$die yMax]]
} else {
  error "unknown outline change $case"
}
write_db $::env(CHANGE_OUT)/$case.odb
