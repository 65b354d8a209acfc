# Floorplan picture of exactly the die, on which the spare groups are then marked
source flow/lib/asap7.tcl

read_asap7_lefs
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)

# Below about 2000 pixels across the top, the standard cells are left out of the picture.
set width 2400
if {[info exists ::env(PICTURE_WIDTH)]} {
  set width $::env(PICTURE_WIDTH)
}

# Only M4 and M5 are drawn: the SRAMs' obstructions stop at M4 and show green, the
# partitions' cover M5 as well and show red, and the standard cells stay grey.
# The options apply in name order, so a wildcard comes before the names it covers.
set options {
  {Layers/* false}
  {Layers/M4 true}
  {Layers/M5 true}
  {Nets/* false}
  {Instances/Physical/* false}
  {Misc/Instances/Names false}
  {Misc/Regions false}
}
set display {}
foreach option $options {
  lappend display -display_option $option
}
# The picture covers the die exactly, so that the spare groups can be marked on it by their places.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
save_image -area [list [expr {[$die xMin] / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
  [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] -width $width {*}$display $::env(PICTURE_PNG)
