name,figure,value
aoa,bench_symbol_cycles,33003
aoa,cell_area_um2,7664.02
aoa,core_area_um2,59300.6
aoa,die_area_um2,61432.3
aoa,excepted_endpoints,9746
aoa,exceptions,14
aoa,hold_slack_ns,0.010664
aoa,max_delays_ns,12.482
aoa,period_ns,0.741
aoa,power_mw,108.868
aoa,setup_slack_ns,0.064391
aoa,synth_cells,53025
aoa,timed_endpoints,46498
aoa,wire_length_um,754352
