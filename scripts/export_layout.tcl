# Netlist and placement-estimated parasitics of one level's layout, for the flat scripts
source scripts/own_checks.tcl

set def_file [required_file [required_env LAYOUT_DEF]]
set out_dir [required_env EXPORT_DIR]
file mkdir $out_dir

read_macro_lefs [expr {[info exists ::env(LAYOUT_LEFS)] ? $::env(LAYOUT_LEFS) : ""}]
read_corner_libs SS
if {[info exists ::env(LAYOUT_LIBS)]} {
  foreach lib $::env(LAYOUT_LIBS) {
    read_liberty [required_file $lib]
  }
}
read_def $def_file

write_verilog $out_dir/netlist.v

# The router has not run yet where this is used, so wires are estimated from placement.
set_asap7_rc
estimate_parasitics -placement -spef_file $out_dir/estimated.spef
puts "export: [llength [get_cells *]] cells from $def_file"
