name,figure,value
aoa,bench_symbol_cycles,28904
aoa,cell_area_um2,9153.82
aoa,core_area_um2,61041.8
aoa,die_area_um2,63204.3
aoa,excepted_endpoints,9746
aoa,exceptions,14
aoa,hold_slack_ns,0.003921
aoa,max_delays_ns,12.482
aoa,period_ns,0.741
aoa,power_mw,115.399
aoa,setup_slack_ns,0.034463
aoa,synth_cells,63396
aoa,timed_endpoints,53254
aoa,wire_length_um,893929
aoa_eco,bench_symbol_cycles,28904
aoa_eco,cell_area_um2,9156.81
aoa_eco,core_area_um2,61041.8
aoa_eco,die_area_um2,63204.3
aoa_eco,excepted_endpoints,9746
aoa_eco,exceptions,14
aoa_eco,hold_slack_ns,0.00821
aoa_eco,max_delays_ns,12.482
aoa_eco,period_ns,0.741
aoa_eco,power_mw,115.836
aoa_eco,setup_slack_ns,0.019907
aoa_eco,synth_cells,63396
aoa_eco,timed_endpoints,53254
aoa_eco,wire_length_um,893921
