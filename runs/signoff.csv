name,figure,value
pme_tile,bench_cycles,6609
pme_tile,bench_positions_per_cycle,0.2186
pme_tile,cell_area_um2,8775.32
pme_tile,core_area_um2,15291.2
pme_tile,die_area_um2,15863
pme_tile,excepted_endpoints,0
pme_tile,exceptions,2
pme_tile,hold_slack_ns,0.008059
pme_tile,period_ns,0.909
pme_tile,power_mw,23.0616
pme_tile,setup_slack_ns,0.007565
pme_tile,synth_cells,59485
pme_tile,timed_endpoints,34862
pme_tile,wire_length_um,222737
pme_top,bench_cycles,6609
pme_top,bench_positions_per_cycle,0.2186
pme_top,cell_area_um2,7966.29
pme_top,core_area_um2,276793
pme_top,die_area_um2,281627
pme_top,excepted_endpoints,312
pme_top,exceptions,16
pme_top,hold_slack_ns,0.001651
pme_top,max_delays_ns,15.909
pme_top,period_ns,0.909
pme_top,power_mw,320.197
pme_top,setup_slack_ns,0.000266
pme_top,synth_cells,39206
pme_top,timed_endpoints,39828
pme_top,wire_length_um,861169
