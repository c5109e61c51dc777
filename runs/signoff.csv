name,figure,value
aoa,bench_symbol_cycles,28904
aoa,cell_area_um2,10405.3
aoa,core_area_um2,61041.8
aoa,die_area_um2,63204.3
aoa,excepted_endpoints,9582
aoa,exceptions,13
aoa,hold_slack_ns,0.007416
aoa,max_delays_ns,10.741
aoa,period_ns,0.741
aoa,power_mw,110.297
aoa,setup_slack_ns,0.032236
aoa,synth_cells,67682
aoa,timed_endpoints,60860
aoa,wire_length_um,934031
aoa_eco,bench_symbol_cycles,28904
aoa_eco,cell_area_um2,10407.1
aoa_eco,core_area_um2,61041.8
aoa_eco,die_area_um2,63204.3
aoa_eco,excepted_endpoints,9582
aoa_eco,exceptions,13
aoa_eco,hold_slack_ns,0.006159
aoa_eco,max_delays_ns,10.741
aoa_eco,period_ns,0.741
aoa_eco,power_mw,110.665
aoa_eco,setup_slack_ns,0.018898
aoa_eco,synth_cells,67682
aoa_eco,timed_endpoints,60860
aoa_eco,wire_length_um,934028
aoa_record_eco,bench_symbol_cycles,28904
aoa_record_eco,cell_area_um2,10445.2
aoa_record_eco,core_area_um2,61041.8
aoa_record_eco,die_area_um2,63204.3
aoa_record_eco,excepted_endpoints,9606
aoa_record_eco,exceptions,13
aoa_record_eco,hold_slack_ns,0.003622
aoa_record_eco,max_delays_ns,10.741
aoa_record_eco,period_ns,0.741
aoa_record_eco,power_mw,110.73
aoa_record_eco,setup_slack_ns,0.016622
aoa_record_eco,synth_cells,68005
aoa_record_eco,timed_endpoints,61042
aoa_record_eco,wire_length_um,944089
aoa_threshold_eco,bench_symbol_cycles,28904
aoa_threshold_eco,cell_area_um2,10445.2
aoa_threshold_eco,core_area_um2,61041.8
aoa_threshold_eco,die_area_um2,63204.3
aoa_threshold_eco,eco_change_pct,0.636999
aoa_threshold_eco,excepted_endpoints,9606
aoa_threshold_eco,exceptions,13
aoa_threshold_eco,hold_slack_ns,0.00378
aoa_threshold_eco,max_delays_ns,10.741
aoa_threshold_eco,period_ns,0.741
aoa_threshold_eco,power_mw,110.726
aoa_threshold_eco,setup_slack_ns,0.016
aoa_threshold_eco,synth_cells,67921
aoa_threshold_eco,timed_endpoints,61034
aoa_threshold_eco,wire_length_um,941791
