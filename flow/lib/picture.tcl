# Picture of a layout from its DEF: PICTURE_DEF in, PICTURE_PNG out
source flow/lib/asap7.tcl

read_asap7_lefs
if {[info exists ::env(PICTURE_LEFS)]} {
  foreach lef $::env(PICTURE_LEFS) {
    read_lef $lef
  }
}
read_def $::env(PICTURE_DEF)
save_image -resolution 0.05 $::env(PICTURE_PNG)
