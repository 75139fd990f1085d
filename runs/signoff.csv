name,figure,value
mdu_bank,bench_dispatches_per_kcycle,500
mdu_bank,bench_l0_flits_per_kcycle,1000
mdu_bank,bench_l15_flits_per_kcycle,1000
mdu_bank,bench_l1_flits_per_kcycle,1000
mdu_bank,bench_launch_latency_max_cycles,10
mdu_bank,bench_link_flits_per_kcycle,1000
mdu_bank,cell_area_um2,3986.41
mdu_bank,core_area_um2,9741.63
mdu_bank,die_area_um2,10173.1
mdu_bank,excepted_endpoints,0
mdu_bank,exceptions,2
mdu_bank,hold_slack_ns,0.004133
mdu_bank,period_ns,1.111
mdu_bank,power_mw,24.3479
mdu_bank,setup_slack_ns,0.011231
mdu_bank,synth_cells,18834
mdu_bank,timed_endpoints,25534
mdu_bank,wire_length_um,212338
mdu_dispatch,bench_dispatches_per_kcycle,500
mdu_dispatch,bench_l0_flits_per_kcycle,1000
mdu_dispatch,bench_l15_flits_per_kcycle,1000
mdu_dispatch,bench_l1_flits_per_kcycle,1000
mdu_dispatch,bench_launch_latency_max_cycles,10
mdu_dispatch,bench_link_flits_per_kcycle,1000
mdu_dispatch,cell_area_um2,3356.51
mdu_dispatch,core_area_um2,6712.69
mdu_dispatch,die_area_um2,7072.06
mdu_dispatch,excepted_endpoints,0
mdu_dispatch,exceptions,2
mdu_dispatch,hold_slack_ns,0.00197
mdu_dispatch,period_ns,1.111
mdu_dispatch,power_mw,15.921
mdu_dispatch,setup_slack_ns,0.013965
mdu_dispatch,synth_cells,16492
mdu_dispatch,timed_endpoints,19120
mdu_dispatch,wire_length_um,167911
mdu_dispatch-eco,bench_dispatches_per_kcycle,500
mdu_dispatch-eco,bench_l0_flits_per_kcycle,1000
mdu_dispatch-eco,bench_l15_flits_per_kcycle,1000
mdu_dispatch-eco,bench_l1_flits_per_kcycle,1000
mdu_dispatch-eco,bench_launch_latency_base_max_cycles,10
mdu_dispatch-eco,bench_launch_latency_max_cycles,10
mdu_dispatch-eco,bench_link_flits_per_kcycle,1000
mdu_dispatch-eco,cell_area_um2,3390.84
mdu_dispatch-eco,core_area_um2,6712.69
mdu_dispatch-eco,die_area_um2,7072.06
mdu_dispatch-eco,excepted_endpoints,0
mdu_dispatch-eco,exceptions,2
mdu_dispatch-eco,hold_slack_ns,0.004218
mdu_dispatch-eco,period_ns,1.111
mdu_dispatch-eco,power_mw,16.0516
mdu_dispatch-eco,setup_slack_ns,0.013617
mdu_dispatch-eco,synth_cells,16811
mdu_dispatch-eco,timed_endpoints,19260
mdu_dispatch-eco,wire_length_um,174198
mdu_top,bench_dispatches_per_kcycle,500
mdu_top,bench_l0_flits_per_kcycle,1000
mdu_top,bench_l15_flits_per_kcycle,1000
mdu_top,bench_l1_flits_per_kcycle,1000
mdu_top,bench_launch_latency_max_cycles,10
mdu_top,bench_link_flits_per_kcycle,1000
mdu_top,cell_area_um2,2401.3
mdu_top,core_area_um2,76424.3
mdu_top,die_area_um2,77696.8
mdu_top,excepted_endpoints,0
mdu_top,exceptions,2
mdu_top,hold_slack_ns,0.005601
mdu_top,period_ns,1.111
mdu_top,power_mw,122.369
mdu_top,setup_slack_ns,0.013948
mdu_top,synth_cells,7762
mdu_top,timed_endpoints,17304
mdu_top,wire_length_um,571535
mdu_top-eco,bench_dispatches_per_kcycle,500
mdu_top-eco,bench_l0_flits_per_kcycle,1000
mdu_top-eco,bench_l15_flits_per_kcycle,1000
mdu_top-eco,bench_l1_flits_per_kcycle,1000
mdu_top-eco,bench_launch_latency_base_max_cycles,10
mdu_top-eco,bench_launch_latency_max_cycles,10
mdu_top-eco,bench_link_flits_per_kcycle,1000
mdu_top-eco,cell_area_um2,2401.3
mdu_top-eco,core_area_um2,76424.3
mdu_top-eco,die_area_um2,77696.8
mdu_top-eco,excepted_endpoints,0
mdu_top-eco,exceptions,2
mdu_top-eco,hold_slack_ns,0.005601
mdu_top-eco,period_ns,1.111
mdu_top-eco,power_mw,122.498
mdu_top-eco,setup_slack_ns,0.013948
mdu_top-eco,synth_cells,7762
mdu_top-eco,timed_endpoints,17304
mdu_top-eco,wire_length_um,571535
