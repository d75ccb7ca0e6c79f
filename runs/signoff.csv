name,figure,value
mopti_htbc,bench_bist_cycles,2596
mopti_htbc,bench_codeblock_cycles,285
mopti_htbc,bench_samples_per_cycle,7.19
mopti_htbc,bench_truncation_cycles,3501
mopti_htbc,cell_area_um2,4.51225e+06
mopti_htbc,core_area_um2,8.0699e+06
mopti_htbc,die_area_um2,8.32014e+06
mopti_htbc,excepted_endpoints,504
mopti_htbc,exceptions,20
mopti_htbc,hold_slack_ns,0.072556
mopti_htbc,max_delays_ns,6.4
mopti_htbc,period_ns,6.4
mopti_htbc,power_mw,393.414
mopti_htbc,setup_slack_ns,-2.31726
mopti_htbc,synth_cells,216100
mopti_htbc,timed_endpoints,396924
mopti_htbc,wire_length_um,1.4186e+07
