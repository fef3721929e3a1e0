name,figure,value
icic,bench_symbol_cycles,27652
icic,cell_area_um2,1.08158e+06
icic,core_area_um2,5.16587e+06
icic,die_area_um2,5.26778e+06
icic,excepted_endpoints,1498
icic,exceptions,13
icic,hold_slack_ns,0.015999
icic,max_delays_ns,48.51
icic,period_ns,8.51
icic,power_mw,85.0767
icic,setup_slack_ns,0.351812
icic,synth_cells,36786
icic,timed_endpoints,56582
icic,wire_length_um,5.14466e+06
icic_130,bench_symbol_cycles,27652
icic_130,cell_area_um2,1.04211e+06
icic_130,core_area_um2,5.16587e+06
icic_130,die_area_um2,5.26778e+06
icic_130,excepted_endpoints,1482
icic_130,exceptions,15
icic_130,hold_slack_ns,0.05586
icic_130,max_delays_ns,47.692
icic_130,period_ns,7.692
icic_130,power_mw,91.6888
icic_130,setup_slack_ns,0.001902
icic_130,synth_cells,36623
icic_130,timed_endpoints,56351
icic_130,touched_pct,0.0501522
icic_130,wire_length_um,5.05909e+06
icic_eco,bench_symbol_cycles,27652
icic_eco,cell_area_um2,1.08161e+06
icic_eco,core_area_um2,5.16587e+06
icic_eco,die_area_um2,5.26778e+06
icic_eco,excepted_endpoints,1498
icic_eco,exceptions,13
icic_eco,hold_slack_ns,0.051275
icic_eco,max_delays_ns,48.196
icic_eco,period_ns,8.196
icic_eco,power_mw,88.2933
icic_eco,setup_slack_ns,0.037812
icic_eco,synth_cells,36786
icic_eco,timed_endpoints,56582
icic_eco,touched_pct,0.0032486
icic_eco,wire_length_um,5.14469e+06
