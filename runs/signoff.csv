name,figure,value
seosan_mtb,bench_compression_cycles,210
seosan_mtb,bench_root_cycles,53550
seosan_mtb,cell_area_um2,9471.31
seosan_mtb,core_area_um2,25728.3
seosan_mtb,die_area_um2,26431.8
seosan_mtb,excepted_endpoints,0
seosan_mtb,exceptions,3
seosan_mtb,hold_slack_ns,0.00367
seosan_mtb,period_ns,0.889
seosan_mtb,power_mw,58.0772
seosan_mtb,setup_slack_ns,0.022056
seosan_mtb,synth_cells,58216
seosan_mtb,timed_endpoints,48817
seosan_mtb,wire_length_um,619487
seosan_mtb_eco1,bench_compression_cycles,210
seosan_mtb_eco1,bench_root_cycles,53550
seosan_mtb_eco1,cell_area_um2,9474.8
seosan_mtb_eco1,core_area_um2,25728.3
seosan_mtb_eco1,die_area_um2,26431.8
seosan_mtb_eco1,excepted_endpoints,0
seosan_mtb_eco1,exceptions,3
seosan_mtb_eco1,hold_slack_ns,0.00367
seosan_mtb_eco1,period_ns,0.889
seosan_mtb_eco1,power_mw,58.0781
seosan_mtb_eco1,setup_slack_ns,0.022056
seosan_mtb_eco1,synth_cells,57586
seosan_mtb_eco1,timed_endpoints,48817
seosan_mtb_eco1,wire_length_um,619996
seosan_mtb_eco2,bench_compression_cycles,140
seosan_mtb_eco2,bench_root_cycles,35700
seosan_mtb_eco2,cell_area_um2,10354.1
seosan_mtb_eco2,core_area_um2,26620.9
seosan_mtb_eco2,die_area_um2,27336.5
seosan_mtb_eco2,excepted_endpoints,0
seosan_mtb_eco2,exceptions,3
seosan_mtb_eco2,hold_slack_ns,0.002207
seosan_mtb_eco2,period_ns,0.833
seosan_mtb_eco2,power_mw,44.72
seosan_mtb_eco2,setup_slack_ns,0.009417
seosan_mtb_eco2,synth_cells,57684
seosan_mtb_eco2,timed_endpoints,55977
seosan_mtb_eco2,wire_length_um,661811
seosan_mtb_eco3,bench_compression_cycles,140
seosan_mtb_eco3,bench_root_cycles,35700
seosan_mtb_eco3,cell_area_um2,10354.1
seosan_mtb_eco3,core_area_um2,26620.9
seosan_mtb_eco3,die_area_um2,27336.5
seosan_mtb_eco3,excepted_endpoints,0
seosan_mtb_eco3,exceptions,3
seosan_mtb_eco3,hold_slack_ns,0.001935
seosan_mtb_eco3,period_ns,0.833
seosan_mtb_eco3,power_mw,44.721
seosan_mtb_eco3,setup_slack_ns,0.009417
seosan_mtb_eco3,synth_cells,57685
seosan_mtb_eco3,timed_endpoints,55981
seosan_mtb_eco3,wire_length_um,662113
seosan_mtb_fast,bench_compression_cycles,140
seosan_mtb_fast,bench_root_cycles,35700
seosan_mtb_fast,cell_area_um2,9973.7
seosan_mtb_fast,core_area_um2,26620.9
seosan_mtb_fast,die_area_um2,27336.5
seosan_mtb_fast,excepted_endpoints,0
seosan_mtb_fast,exceptions,3
seosan_mtb_fast,hold_slack_ns,0.002569
seosan_mtb_fast,period_ns,0.833
seosan_mtb_fast,power_mw,43.7674
seosan_mtb_fast,setup_slack_ns,0.026087
seosan_mtb_fast,synth_cells,57418
seosan_mtb_fast,timed_endpoints,55311
seosan_mtb_fast,wire_length_um,642442
seosan_mtb_low_power,bench_compression_cycles,140
seosan_mtb_low_power,bench_root_cycles,35700
seosan_mtb_low_power,cell_area_um2,9970.91
seosan_mtb_low_power,core_area_um2,26725.3
seosan_mtb_low_power,die_area_um2,27442.3
seosan_mtb_low_power,excepted_endpoints,0
seosan_mtb_low_power,exceptions,3
seosan_mtb_low_power,hold_slack_ns,0.003837
seosan_mtb_low_power,period_ns,0.889
seosan_mtb_low_power,power_mw,41.7459
seosan_mtb_low_power,setup_slack_ns,0.029191
seosan_mtb_low_power,synth_cells,58388
seosan_mtb_low_power,timed_endpoints,55156
seosan_mtb_low_power,wire_length_um,648137
seosan_mtb_spares,bench_compression_cycles,140
seosan_mtb_spares,bench_root_cycles,35700
seosan_mtb_spares,cell_area_um2,10354.1
seosan_mtb_spares,core_area_um2,26620.9
seosan_mtb_spares,die_area_um2,27336.5
seosan_mtb_spares,excepted_endpoints,0
seosan_mtb_spares,exceptions,3
seosan_mtb_spares,hold_slack_ns,0.002209
seosan_mtb_spares,period_ns,0.833
seosan_mtb_spares,power_mw,44.7187
seosan_mtb_spares,setup_slack_ns,0.023905
seosan_mtb_spares,synth_cells,57418
seosan_mtb_spares,timed_endpoints,55965
seosan_mtb_spares,wire_length_um,660723
seosan_mtb_three_units,bench_compression_cycles,140
seosan_mtb_three_units,bench_root_cycles,35700
seosan_mtb_three_units,cell_area_um2,10447.4
seosan_mtb_three_units,core_area_um2,27536.6
seosan_mtb_three_units,die_area_um2,28264.3
seosan_mtb_three_units,excepted_endpoints,0
seosan_mtb_three_units,exceptions,3
seosan_mtb_three_units,hold_slack_ns,0.002342
seosan_mtb_three_units,period_ns,0.889
seosan_mtb_three_units,power_mw,64.1384
seosan_mtb_three_units,setup_slack_ns,0.022113
seosan_mtb_three_units,synth_cells,62818
seosan_mtb_three_units,timed_endpoints,54775
seosan_mtb_three_units,wire_length_um,668143
