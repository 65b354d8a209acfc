# fmw_top: views, design and stage settings
source flow/lib/asap7.tcl
source flow/lib/timing.tcl
source flow/fmw_top/clocks.tcl

set block_dir build/fmw_top
set partition_dir build/fmw_port
set flow_sdc constraints/fmw_top.func.sdc
set shift_sdc constraints/fmw_top.shift.sdc
set_thread_count $::env(FLOW_THREADS)

# Slow and fast corners for the clock trees and repair. The SRAMs have a typical view only,
# and the partition's fast view stands in for its slow one until it is written.
proc read_top_corners {} {
  global platform_dir partition_dir corner_libs
  read_asap7_lefs
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $partition_dir/fmw_port.lef
  define_corners slow fast
  set corner_libs {}
  foreach {corner library_corner view} {slow SS ss fast FF ff} {
    set files {}
    foreach vt {RVT LVT SLVT} {
      lappend files $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${library_corner}_nldm_220123.lib
      foreach group {AO INVBUF OA SIMPLE} {
        lappend files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${library_corner}_nldm_*.lib.gz]
      }
    }
    lappend files $platform_dir/lib/NLDM/fakeregfile_64x64.lib $platform_dir/lib/NLDM/fakeregfile_128x64.lib
    set partition_view $partition_dir/fmw_port_$view.lib
    if {![file exists $partition_view]} {
      puts "views: $partition_view is not written yet, the slow view stands in"
      set partition_view $partition_dir/fmw_port_ss.lib
    }
    lappend files $partition_view
    foreach file $files {
      read_liberty -corner $corner $file
    }
    dict set corner_libs $corner $files
  }
  set_dont_use {ICG* DFFHQx4* DFFLQ* DFFHQNx* SDFL* DHL* DLL* HB*}
}

# test_mode is left free in the flow's functional mode, so that design repair gives it a buffer
# tree to the reset synchronizers and the four partitions. Held constant in both modes, it was
# left as a chain of small inverters with 1 ns slews. Its paths are not timed, since it reaches
# the APB outputs through the pclk reset, and both sign-off modes hold it.
proc read_top_flow_sdc {sdc} {
  read_flow_sdc $sdc
  # The flow repairs slews to 290 ps, 30 ps under the library's limit, since sign-off read up to
  # 326 ps on nets that the last repair had left just under 320 ps (runs b1 and b4).
  set_max_transition 290 [current_design]
  unset_case_analysis [get_ports test_mode]
  set_input_delay -clock core_clk 0 [get_ports test_mode]
  set_false_path -from [get_ports test_mode]
}

# Functional mode in the corners' own scenes and shift mode in scenes shift_CORNER, as in
# flow/lib/scenes.tcl. The scenes take their libraries by file, since the SRAM views have the
# same library name at both corners. Called again once the trees exist, it reads both SDCs anew.
proc read_top_modes {} {
  global flow_sdc shift_sdc corner_libs
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set_mode func
  read_top_flow_sdc $flow_sdc
  set_mode shift
  if {![llength [lsearch -all $scenes shift_*]]} {
    dict for {corner files} $corner_libs {
      define_scene shift_$corner -mode shift -liberty $files
    }
  }
  read_sdc $shift_sdc
  set_mode func
}

proc read_top_views {} {
  global platform_dir partition_dir
  read_asap7_lefs
  read_lef $platform_dir/lef/fakeregfile_64x64.lef
  read_lef $platform_dir/lef/fakeregfile_128x64.lef
  read_lef $partition_dir/fmw_port.lef
  read_asap7_slow_libs
  read_liberty $platform_dir/lib/NLDM/fakeregfile_64x64.lib
  read_liberty $platform_dir/lib/NLDM/fakeregfile_128x64.lib
  read_liberty $partition_dir/fmw_port_ss.lib
}

# floorplan
# The specification's 56% leaves the band too few horizontal tracks with the bank halves: global
# routing overflowed over a third of the die, up to 2.4 times the tracks in the band.
set core_utilization 0.44
set placement_growth 0.22
set row_height 0.27
set site_width 0.054
set die_margin 1.08
set core_side_margin 5.4
set partition_masters {fmw_port}
set partition_gap 8.0
set max_partition_gap 10.0
set partition_lift 5.4
set macro_halo 2.0
set macro_channel 10.0
set center_gap 40.0
# SRAM row: banks (bank 0 west, bank 1 east), words (each data word's two macros side by side)
# or ends (each bank at its own end); halves packed against the center gap or the side edges
set sram_arrangement banks
set sram_anchor center
# words only: data words from west to east
set sram_words {1 5 4 0 2 6 7 3}
# Phase of the west (R0) and east (MY) pin edges within the 0.144 um period of the M3 and M5
# tracks; an empty list leaves the macros where the row puts them
set sram_pin_phase {}
# words and ends only: the farthest any point of an SRAM channel may lie from a core M5 strap pair
set sram_channel_strap_reach 0
set core_strap_pitch 5.4
set core_strap_offset 0.3
set core_strap_width 0.12
set core_strap_spacing 0.072
set link_strip_left 20.0
set link_strip_height 8.0

# pins by edge
set north_pins {host_* core_clk core_rst_n}
set north_pin_span 120.0
set west_pins {apb_* pclk presetn scan_en test_mode scan_in* scan_out*}
set south_pins {rail* port_clk* port_rst_n*}

# routing
set min_routing_layer M2
set max_routing_layer M7

# scan
set scan_chains {{core_clk {0 1 2 3 4 5 6 7 8 9}} {pclk {10}}}
set max_chain_length 2000

# placement
set place_density 0.55
# The partitions' reset pins carry a set_max_delay bound but no check in the partitions' views,
# so the timer lists them as unconstrained.
set unconstrained_allowed {u_port*/core_rst_n u_port*/port_rst_n}

# spare groups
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
# dense groups: label, register pattern, groups
set spare_dense_regions {
  {rail_choice  {^u_pipe\.u_directory\.(i3_product_low\[(2[4-9]|3[01])\]|i3_product_high\[(1[6-9]|2[0-3])\]|i4_entry\[5[67]\])} 12}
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
# The APB slave's registers lie at the west edge, so a dense group may too.
set spare_edge_margin 0.0
# A group's cells start in columns of this width around its anchor.
set spare_group_columns 4
set spare_column_step 1.2

# clock trees and repair
# A clock gate whose registers lie in more than one quarter of the die gets a copy for each
set clock_gate_quarters 0
# The top's clock pins in the strip under the partitions hang on a branch of their own (run record
# "Top level: fifth attempt at 56% utilization"): leaf buffers of at most strip_leaf_sinks register
# pins, a buffer behind each gate copy driving one for every strip_gate_sinks of its registers, a
# buffer for each eighth of the die, and chains from a root beside the tree's.
set strip_clock_branch 0
set strip_leaf_sinks 16
set strip_leaf_buffer BUFx8_ASAP7_75t_SL
set strip_eighth_buffer BUFx12f_ASAP7_75t_SL
set strip_gate_buffer BUFx8_ASAP7_75t_SL
set strip_gate_leaf_buffer BUFx8_ASAP7_75t_SL
set strip_gate_sinks 8
# A chain stage of 110 um under the partitions came out at 86 ps with a 173 ps slew once routed
# (run W14), so the strip's chains take a buffer every 55 um.
set strip_chain_step 55.0
# A BUFx4 at the root took 47 ps to the gap's buffer, and the far eighths' leaves came up to 34 ps
# late (run W15).
set strip_root_buffer BUFx12f_ASAP7_75t_SL
# On routed wires the strip's leaves came 12 to 20 ps later than on estimated ones, where the rest
# of the tree came 5 ps later (run W9), so the strip aims that much earlier, and the ECO brings
# each leaf to the registers' mean by its buffers' flavors.
set strip_route_allowance 12.0
# Sign-off's clock slew limit is 60 ps at TT; the strip's buffers are kept to it at SS in the ECO.
set strip_slew_limit 60.0
set strip_strong_buffer BUFx16f_ASAP7_75t_SL
# The partitions' pins must see core_clk some 240 ps before the top's registers, so the tree
# takes the fastest buffers.
set clock_root_buffer BUFx16f_ASAP7_75t_SL
set clock_buffers {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
set max_skew 40
set pclk_delay_buffer BUFx4_ASAP7_75t_R
set partition_chain_step 110.0
set insertion_budget 350.0
set cross_level_skew 100.0
set insertion_reserve 30.0
set register_floor 282.0
set root_delay_buffer BUFx4_ASAP7_75t_SL
set min_root_delay_step 20.0
set root_delay_sizes {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx12f}
# Aimed 5 ps below the middle of the 40 to 60 ps lead window, since an aim of 50 ended at 48 to
# 60 ps once routed.
set sram_clock_lead 45.0
# The partition's SDC allows 80 ps from the top's port_clk port to its pin, less 10 ps that
# routing adds to the estimate.
set port_clk_pin_allowance 70.0
# Routed, the SRAM taps came later against the registers than estimated: after their flavors all
# twelve ended 0.9 to 6.9 ps late (run b10), so the tree aims them that much earlier and the ECO's
# flavors slow them to the lead.
set sram_route_allowance 5.0
set sram_delay_step 20.0
set sram_tap_buffer BUFx12f_ASAP7_75t_L
# An SRAM clock pin loads 25 fF, which the ICGx1 of synthesis drives far too slowly. The gates are
# SLVT, since the farthest tap reached its aim only with no delay and its fastest flavors, and
# ended 10.2 ps late once the partitions' trees were LVT (run b8).
set sram_gate_cell ICGx4_ASAP7_75t_SL
set setup_margin 0
set hold_margin 5

# routing and ECO
set route_adjustment_low 0.3
set route_adjustment_high 0.15
set route_iterations 64
set filler_cells [concat {*}[lmap vt {R L SL} {list FILLERxp5_ASAP7_75t_$vt FILLER_ASAP7_75t_$vt}]]
set eco_rounds 3
set eco_setup_margin 0

# word-pair SRAM row at 56%
# The specification's utilization: the word-pair row of the fourth attempt, which routes clean
# (run record "Top level: fourth attempt at 56% utilization"), with the strip's own clock branch
# of the fifth (run record "Top level: fifth attempt at 56% utilization"). The setting banks
# builds the bank halves at 44% of releases 1.0 and 1.1.
set top_floorplan words
if {$top_floorplan eq "words"} {
  # At a setting of 0.56 the placed layout measured 55.5%, since the rows round the core up.
  set core_utilization 0.57
  # The word pairs keep the read data under the macros and need fewer repair buffers.
  set placement_growth 0.15
  set center_gap 80.0
  set sram_arrangement words
  # Words 0 and 1 carry the header beat, so they go to opposite halves.
  set sram_words {2 6 4 0 1 5 7 3}
  # Each pin edge 2 nm inside an M3 track, so that no M3 or M5 track crosses the pins. Where an M5
  # track crossed them with an M3 track 10 nm inside the edge, the router's access shorted every
  # pin to the macro's M4 supply bars.
  set sram_pin_phase {0.119 0.007}
  # A channel whose only strap pair stood at one side dropped 16.3 mV at its far end, against
  # 5.2 mV where the pair ran down the middle.
  set sram_channel_strap_reach 4.0
  set clock_gate_quarters 1
  set strip_clock_branch 1
  # The SRAM taps take their flavors after the repair, which moves the macros' clocks by up to
  # 10 ps, and a read address into the far macro ended 1.5 ps short with no margin.
  set eco_setup_margin 10
}
