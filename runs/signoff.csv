name,figure,value
aoa,bench_symbol_cycles,28904
aoa,cell_area_um2,10455.2
aoa,core_area_um2,61041.8
aoa,die_area_um2,63204.3
aoa,excepted_endpoints,9746
aoa,exceptions,14
aoa,hold_slack_ns,0.007271
aoa,max_delays_ns,12.482
aoa,period_ns,0.741
aoa,power_mw,110.443
aoa,setup_slack_ns,0.018528
aoa,synth_cells,67790
aoa,timed_endpoints,60858
aoa,wire_length_um,932832
aoa_eco,bench_symbol_cycles,28904
aoa_eco,cell_area_um2,10459.3
aoa_eco,core_area_um2,61041.8
aoa_eco,die_area_um2,63204.3
aoa_eco,excepted_endpoints,9746
aoa_eco,exceptions,14
aoa_eco,hold_slack_ns,0.00673
aoa_eco,max_delays_ns,12.482
aoa_eco,period_ns,0.741
aoa_eco,power_mw,110.884
aoa_eco,setup_slack_ns,0.019752
aoa_eco,synth_cells,67790
aoa_eco,timed_endpoints,60858
aoa_eco,wire_length_um,933057
aoa_record_eco,bench_symbol_cycles,28904
aoa_record_eco,cell_area_um2,10499.2
aoa_record_eco,core_area_um2,61041.8
aoa_record_eco,die_area_um2,63204.3
aoa_record_eco,excepted_endpoints,9770
aoa_record_eco,exceptions,14
aoa_record_eco,hold_slack_ns,0.006673
aoa_record_eco,max_delays_ns,12.482
aoa_record_eco,period_ns,0.741
aoa_record_eco,power_mw,110.963
aoa_record_eco,setup_slack_ns,0.018704
aoa_record_eco,synth_cells,67980
aoa_record_eco,timed_endpoints,61040
aoa_record_eco,wire_length_um,944573
aoa_threshold_eco,bench_symbol_cycles,28904
aoa_threshold_eco,cell_area_um2,10499.2
aoa_threshold_eco,core_area_um2,61041.8
aoa_threshold_eco,die_area_um2,63204.3
aoa_threshold_eco,eco_change_pct,0.792154
aoa_threshold_eco,excepted_endpoints,9770
aoa_threshold_eco,exceptions,14
aoa_threshold_eco,hold_slack_ns,0.006671
aoa_threshold_eco,max_delays_ns,12.482
aoa_threshold_eco,period_ns,0.741
aoa_threshold_eco,power_mw,110.96
aoa_threshold_eco,setup_slack_ns,0.019752
aoa_threshold_eco,synth_cells,67957
aoa_threshold_eco,timed_endpoints,61032
aoa_threshold_eco,wire_length_um,942936
