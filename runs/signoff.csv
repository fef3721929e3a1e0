name,figure,value
icic,bench_symbol_cycles,27652
icic,cell_area_um2,1.04268e+06
icic,core_area_um2,5.16587e+06
icic,die_area_um2,5.26778e+06
icic,excepted_endpoints,1516
icic,exceptions,15
icic,hold_slack_ns,0.039554
icic,max_delays_ns,48.51
icic,period_ns,8.51
icic,power_mw,82.8763
icic,setup_slack_ns,-0.309501
icic,synth_cells,36600
icic,timed_endpoints,56368
icic,wire_length_um,5.08028e+06
