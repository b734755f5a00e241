name,figure,value
region,bench_cycles,2726
region,bench_hit_to_stub_cycles,14
region,bench_hits_per_crossing,40
region,bench_latency_spread_cycles,0
region,bench_slots,5
region,cell_area_um2,167657
region,core_area_um2,341457
region,die_area_um2,353939
region,excepted_endpoints,564
region,exceptions,6
region,hold_slack_ns,0.035901
region,max_delays_ns,20
region,period_ns,13.333
region,power_mw,16.9988
region,setup_slack_ns,0.028436
region,synth_cells,13774
region,timed_endpoints,9976
region,wire_length_um,949031
weymouth,bench_cycles,2726
weymouth,bench_hit_to_stub_cycles,14
weymouth,bench_hits_per_crossing,40
weymouth,bench_latency_spread_cycles,0
weymouth,bench_slots,5
weymouth,cell_area_um2,230826
weymouth,core_area_um2,6.53877e+06
weymouth,die_area_um2,6.5675e+06
weymouth,excepted_endpoints,3522
weymouth,exceptions,12
weymouth,hits_per_slot_per_crossing,8
weymouth,hold_slack_ns,0.078714
weymouth,max_delays_ns,63.333
weymouth,period_ns,13.333
weymouth,power_mw,164.493
weymouth,setup_slack_ns,1.15291
weymouth,synth_cells,8504
weymouth,timed_endpoints,19316
weymouth,wire_length_um,2.04276e+06
