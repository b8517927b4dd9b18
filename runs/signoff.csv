name,figure,value
stub_tile,bench_latency_cycles,7
stub_tile,cell_area_um2,472178
stub_tile,core_area_um2,774981
stub_tile,die_area_um2,790091
stub_tile,excepted_endpoints,0
stub_tile,exceptions,4
stub_tile,hold_slack_ns,-0.040522
stub_tile,period_ns,7.3
stub_tile,power_mw,19.4245
stub_tile,setup_slack_ns,-0.169915
stub_tile,synth_cells,22138
stub_tile,timed_endpoints,17900
stub_tile,wire_length_um,1.53464e+06
