name,figure,value
fmw_port,bench_cycles,26717
fmw_port,bench_cycling_mputs_per_s,1041.7
fmw_port,bench_drain_mputs_per_s,850.5
fmw_port,cell_area_um2,3467.62
fmw_port,core_area_um2,5044.1
fmw_port,die_area_um2,5374.19
fmw_port,excepted_endpoints,570
fmw_port,exceptions,12
fmw_port,hold_slack_ns,0.009233
fmw_port,max_delays_ns,10.941
fmw_port,period_ns,0.941
fmw_port,power_mw,5.41333
fmw_port,setup_slack_ns,0.152877
fmw_port,synth_cells,13821
fmw_port,timed_endpoints,21749
fmw_port,wire_length_um,217748
fmw_port-fast,bench_cycles,29811
fmw_port-fast,bench_cycling_mputs_per_s,1041.7
fmw_port-fast,bench_drain_mputs_per_s,883.5
fmw_port-fast,cell_area_um2,3467.62
fmw_port-fast,core_area_um2,5044.1
fmw_port-fast,die_area_um2,5374.19
fmw_port-fast,excepted_endpoints,570
fmw_port-fast,exceptions,12
fmw_port-fast,hold_slack_ns,0.009233
fmw_port-fast,max_delays_ns,10.8421
fmw_port-fast,period_ns,0.8421
fmw_port-fast,power_mw,5.55663
fmw_port-fast,setup_slack_ns,0.12877
fmw_port-fast,synth_cells,13821
fmw_port-fast,timed_endpoints,21749
fmw_port-fast,wire_length_um,217748
fmw_top,bench_cycles,26717
fmw_top,bench_cycling_mputs_per_s,1041.7
fmw_top,bench_drain_mputs_per_s,850.5
fmw_top,bench_drain_three_rails_mputs_per_s,699.8
fmw_top,cell_area_um2,10596.3
fmw_top,core_area_um2,51450.8
fmw_top,die_area_um2,52666.8
fmw_top,excepted_endpoints,1590
fmw_top,exceptions,18
fmw_top,hold_slack_ns,0.001954
fmw_top,max_delays_ns,10.941
fmw_top,multicycles,19
fmw_top,period_ns,0.941
fmw_top,power_mw,170.443
fmw_top,setup_slack_ns,0.116515
fmw_top,synth_cells,46107
fmw_top,timed_endpoints,70286
fmw_top,wire_length_um,1.07029e+06
fmw_top-eco,bench_cycles,50001
fmw_top-eco,bench_cycling_mputs_per_s,1041.8
fmw_top-eco,bench_drain_mputs_per_s,855.2
fmw_top-eco,bench_drain_three_rails_mputs_per_s,525.3
fmw_top-eco,cell_area_um2,10578.8
fmw_top-eco,core_area_um2,51450.8
fmw_top-eco,die_area_um2,52666.8
fmw_top-eco,excepted_endpoints,1594
fmw_top-eco,exceptions,18
fmw_top-eco,hold_slack_ns,0.00444
fmw_top-eco,max_delays_ns,10.941
fmw_top-eco,multicycles,19
fmw_top-eco,period_ns,0.941
fmw_top-eco,power_mw,255.212
fmw_top-eco,setup_slack_ns,0.003552
fmw_top-eco,synth_cells,46378
fmw_top-eco,timed_endpoints,70170
fmw_top-eco,wire_length_um,1.12102e+06
fmw_top-fast,bench_cycles,29811
fmw_top-fast,bench_cycling_mputs_per_s,1041.7
fmw_top-fast,bench_drain_mputs_per_s,883.5
fmw_top-fast,bench_drain_three_rails_mputs_per_s,711.5
fmw_top-fast,cell_area_um2,10596.3
fmw_top-fast,core_area_um2,51450.8
fmw_top-fast,die_area_um2,52666.8
fmw_top-fast,excepted_endpoints,1590
fmw_top-fast,exceptions,18
fmw_top-fast,hold_slack_ns,0.001954
fmw_top-fast,max_delays_ns,10.8421
fmw_top-fast,multicycles,19
fmw_top-fast,period_ns,0.8421
fmw_top-fast,power_mw,174.307
fmw_top-fast,setup_slack_ns,0.036502
fmw_top-fast,synth_cells,46107
fmw_top-fast,timed_endpoints,70286
fmw_top-fast,wire_length_um,1.07029e+06
fmw_top-metal,bench_cycles,26749
fmw_top-metal,bench_cycling_mputs_per_s,1041.8
fmw_top-metal,bench_drain_mputs_per_s,855.2
fmw_top-metal,bench_drain_three_rails_mputs_per_s,701.9
fmw_top-metal,cell_area_um2,10676.8
fmw_top-metal,core_area_um2,51450.8
fmw_top-metal,die_area_um2,52666.8
fmw_top-metal,excepted_endpoints,1594
fmw_top-metal,exceptions,18
fmw_top-metal,hold_slack_ns,0.004649
fmw_top-metal,max_delays_ns,10.941
fmw_top-metal,multicycles,19
fmw_top-metal,period_ns,0.941
fmw_top-metal,power_mw,260.642
fmw_top-metal,setup_slack_ns,0.000119
fmw_top-metal,synth_cells,46126
fmw_top-metal,timed_endpoints,70184
fmw_top-metal,wire_length_um,1.12166e+06
fmw_top-spares,bench_cycles,26749
fmw_top-spares,bench_cycling_mputs_per_s,1041.8
fmw_top-spares,bench_drain_mputs_per_s,855.2
fmw_top-spares,bench_drain_three_rails_mputs_per_s,525.3
fmw_top-spares,cell_area_um2,10676.8
fmw_top-spares,core_area_um2,51450.8
fmw_top-spares,die_area_um2,52666.8
fmw_top-spares,excepted_endpoints,1594
fmw_top-spares,exceptions,18
fmw_top-spares,hold_slack_ns,0.004649
fmw_top-spares,max_delays_ns,10.941
fmw_top-spares,multicycles,19
fmw_top-spares,period_ns,0.941
fmw_top-spares,power_mw,260.579
fmw_top-spares,setup_slack_ns,0.002906
fmw_top-spares,synth_cells,46378
fmw_top-spares,timed_endpoints,70170
fmw_top-spares,wire_length_um,1.12086e+06
