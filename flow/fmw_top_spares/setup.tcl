# Spare-cell base of release 1.4: inputs and the spare plan
set start_odb build/fmw_top_eco/final.odb
set spares_dir [expr {[info exists ::env(SPARES_DIR)] ? $::env(SPARES_DIR) : "build/fmw_top_spares"}]

# one spare group
# The mix covers the kinds of change that the engine takes: a rail rule or a decode (NAND, NOR,
# inverters, AOI and OAI), a register field or a state bit (a scan flop with its hold mux in AO22),
# a counter's width (XOR, XNOR), and a long or heavily loaded net or a late start net whose driver
# cannot be resized (two strong buffers). The gates are SLVT, since a metal-only change can neither
# resize nor swap the flavor of the cell that it takes.
set spare_group_masters {
  INVx2_ASAP7_75t_SL INVx2_ASAP7_75t_SL
  NAND2x1_ASAP7_75t_SL NAND2x1_ASAP7_75t_SL
  NOR2x1_ASAP7_75t_SL NOR2x1_ASAP7_75t_SL
  AOI21x1_ASAP7_75t_SL OAI21x1_ASAP7_75t_SL AOI22x1_ASAP7_75t_SL
  AO22x2_ASAP7_75t_SL
  XOR2x1_ASAP7_75t_SL XNOR2x1_ASAP7_75t_SL
  BUFx4f_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL
  SDFHx2_ASAP7_75t_R
}
set spare_tie_master TIELOx1_ASAP7_75t_SL
set spare_ties_per_group 2

# dense groups beside the logic that changes most often: label, register pattern, groups
set spare_dense_regions {
  {rail_choice  {^u_pipe\.u_directory\.(i3_product_low.{1,2}(2[4-9]|3[01])\D|i3_product_high.{1,2}(1[6-9]|2[0-3])\D|i4_entry.{1,2}5[67]\D)} 12}
  {directory    {^u_pipe\.u_directory\.(i2_|i3_|i4_|i5_)} 10}
  {registers    {^u_regs\.(rail_enable|irq_|crc_|fence_timeout|win_enable|access_addr|window_lost)} 5}
  {window_table {^u_regs\.win_(base|limit|seed|node)} 6}
  {apb_slave    {^u_apb\.} 3}
  {put_counts   {^u_counts\.} 3}
}

# sparse groups along the band and in the port strip, at this pitch in um
set spare_band_pitch 20.0
set spare_strip_groups 4
# A strip group takes the window of this width with the most free sites in its quarter of the strip.
set spare_strip_window 12.0
set spare_strip_min_free 0.25
# A sparse group this close to a dense one is left out.
set spare_min_distance 20.0

# A group goes to the nearest window of this many one-um bins in a row of bins four rows high with
# this free share, within this many bins and rows of bins of its anchor. Clock wires on M1 and M2
# count as taken.
set spare_window 6
set spare_min_free 0.35
set spare_search 20
set spare_search_rows 4

# clearance of a spare from a clock wire on M1 or M2, in um
set spare_clock_clearance 0.1

# The group's cells start in columns of this width around the group's anchor.
set spare_group_columns 4
set spare_column_step 1.2
