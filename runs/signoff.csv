name,figure,value
ftu_slice,bench_latency_cycles,27
ftu_slice,bench_sustained_pct,96.9
ftu_slice,cell_area_um2,5041.03
ftu_slice,core_area_um2,36136
ftu_slice,die_area_um2,36136
ftu_slice,excepted_endpoints,4120
ftu_slice,exceptions,10
ftu_slice,hold_slack_ns,0.011494
ftu_slice,multicycles,3
ftu_slice,period_ns,0.7407
ftu_slice,power_mw,85.4409
ftu_slice,setup_slack_ns,0.028681
ftu_slice,synth_cells,34066
ftu_slice,timed_endpoints,26898
ftu_slice,wire_length_um,340585
ftu_top,bench_latency_cycles,58
ftu_top,bench_sustained_pct,96.9
ftu_top,cell_area_um2,8151.24
ftu_top,core_area_um2,217418
ftu_top,die_area_um2,217418
ftu_top,excepted_endpoints,2224
ftu_top,exceptions,10
ftu_top,hold_slack_ns,0.007136
ftu_top,multicycles,3
ftu_top,period_ns,0.7407
ftu_top,power_mw,421.387
ftu_top,setup_slack_ns,0.000847
ftu_top,synth_cells,36301
ftu_top,timed_endpoints,77876
ftu_top,wire_length_um,956385
ftu_top_eco,bench_latency_cycles,28
ftu_top_eco,bench_sustained_pct,96.5
ftu_top_eco,cell_area_um2,8468.41
ftu_top_eco,core_area_um2,217418
ftu_top_eco,die_area_um2,217418
ftu_top_eco,excepted_endpoints,2224
ftu_top_eco,exceptions,10
ftu_top_eco,hold_slack_ns,0.009062
ftu_top_eco,multicycles,3
ftu_top_eco,period_ns,0.7407
ftu_top_eco,power_mw,421.453
ftu_top_eco,setup_slack_ns,0.006838
ftu_top_eco,synth_cells,37310
ftu_top_eco,timed_endpoints,78104
ftu_top_eco,wire_length_um,1.0195e+06
