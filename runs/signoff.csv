name,figure,value
icic,bench_symbol_cycles,27652
icic,cell_area_um2,1.10933e+06
icic,core_area_um2,5.16587e+06
icic,die_area_um2,5.26778e+06
icic,excepted_endpoints,1470
icic,exceptions,15
icic,hold_slack_ns,-0.019003
icic,max_delays_ns,48.51
icic,period_ns,8.51
icic,power_mw,88.0987
icic,setup_slack_ns,-0.792406
icic,synth_cells,36257
icic,timed_endpoints,61777
icic,wire_length_um,5.42747e+06
