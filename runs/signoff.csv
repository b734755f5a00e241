name,figure,value
region,bench_cycles,2711
region,bench_hit_to_stub_cycles,14
region,bench_hits_per_crossing,40
region,bench_latency_spread_cycles,0
region,bench_slots,5
region,cell_area_um2,164530
region,core_area_um2,322945
region,die_area_um2,335201
region,excepted_endpoints,566
region,exceptions,6
region,hold_slack_ns,0.029776
region,max_delays_ns,20
region,period_ns,13.333
region,power_mw,15.6164
region,setup_slack_ns,0.043216
region,synth_cells,14412
region,timed_endpoints,9820
region,wire_length_um,960641
