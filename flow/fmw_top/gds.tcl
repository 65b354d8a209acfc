# fmw_top GDS: the kit's cells and the partition's layout merged under the final database
source flow/fmw_top/setup.tcl
source $::env(LAYOUT_STEPS)

read_top_views
read_db $block_dir/final.odb

# The fakeregfile SRAMs have no layout, so they stay black boxes.
write_merged_gds $platform_dir/KLayout/asap7.lyt \
  [concat [lmap vt {R L SL} {string cat $platform_dir/gds/asap7sc7p5t_28_ $vt _220121a.gds}] $partition_dir/final.gds] \
  {fakeregfile_.*} $block_dir/final.gds
