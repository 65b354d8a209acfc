# fmw_top GDS of an ECO release: its final database, merged as release 1.2's top
source flow/fmw_top/setup.tcl
source $::env(LAYOUT_STEPS)
set block_dir [expr {[info exists ::env(STAGE_DIR)] ? $::env(STAGE_DIR) : "build/fmw_top_eco"}]

read_top_views
read_db $block_dir/final.odb

# The fakeregfile SRAMs have no layout, so they stay black boxes.
write_merged_gds $platform_dir/KLayout/asap7.lyt \
  [concat [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}] $partition_dir/final.gds] \
  {fakeregfile_.*} $block_dir/final.gds
