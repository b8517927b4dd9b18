name,figure,value
stub_finder,bench_alternating_mhits_per_s,547.9
stub_finder,bench_mhits_per_s,547.9
stub_finder,bench_random_mhits_per_s,457.7
stub_finder,cell_area_um2,737613
stub_finder,core_area_um2,5.74237e+06
stub_finder,die_area_um2,5.99822e+06
stub_finder,excepted_endpoints,6
stub_finder,exceptions,5
stub_finder,hold_slack_ns,0.040731
stub_finder,max_delays_ns,3
stub_finder,period_ns,7.3
stub_finder,power_mw,150.11
stub_finder,setup_slack_ns,0.139538
stub_finder,synth_cells,26914
stub_finder,timed_endpoints,34354
stub_finder,wire_length_um,3.34765e+06
stub_tile,bench_latency_cycles,7
stub_tile,cell_area_um2,476578
stub_tile,core_area_um2,774981
stub_tile,die_area_um2,790091
stub_tile,excepted_endpoints,0
stub_tile,exceptions,3
stub_tile,hold_slack_ns,0.060624
stub_tile,period_ns,7.3
stub_tile,power_mw,19.8279
stub_tile,setup_slack_ns,0.028578
stub_tile,synth_cells,22138
stub_tile,timed_endpoints,21893
stub_tile,wire_length_um,1.5447e+06
