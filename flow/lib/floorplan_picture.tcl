# Floorplan picture of a layout from its DEF: PICTURE_DEF in, PICTURE_PNG out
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
save_image -width $width {*}$display $::env(PICTURE_PNG)
