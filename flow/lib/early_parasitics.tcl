# Early side of timing on OpenROAD's extraction

# Our extraction reads about 10% more wire capacitance than OpenROAD's, which sign-off runs, and the
# link inputs read up to 1.7 ps more hold here than in sign-off. The written DEF is therefore
# extracted by OpenROAD for the early side, while the late side keeps our own extraction. Both modes
# are then read again, so that the port budgets count from extracted clock arrivals, as in sign-off.
proc read_early_parasitics {def spef} {
  global flow_sdc shift_sdc
  exec env EXTRACT_DEF=$def EXTRACT_SPEF=$spef openroad -exit -no_splash -no_init -threads $::env(FLOW_THREADS) \
    flow/lib/extract_def.tcl > [file rootname $spef].log 2>@1
  read_spef -min $spef
  read_flow_modes $flow_sdc $shift_sdc
  set_propagated_clock [all_clocks]
}
