name,figure,value
cmp_partition,bench_cycles,15289
cmp_partition,bench_drain_us,9.901
cmp_partition,bench_lane_bins_per_cycle,1
cmp_partition,bench_lost_samples,0
cmp_partition,bench_lost_samples_every_second,0
cmp_partition,bench_lost_samples_random_25,0
cmp_partition,bench_lost_samples_random_50,0
cmp_partition,bench_lost_samples_random_75,0
cmp_partition,bench_partition_msps,80
cmp_partition,cell_area_um2,468206
cmp_partition,core_area_um2,1.35965e+06
cmp_partition,die_area_um2,1.40266e+06
cmp_partition,excepted_endpoints,304
cmp_partition,exceptions,40
cmp_partition,hold_slack_ns,0.066746
cmp_partition,max_delays_ns,12
cmp_partition,period_ns,8.5106
cmp_partition,power_mw,21.9507
cmp_partition,setup_slack_ns,0.625543
cmp_partition,synth_cells,19265
cmp_partition,timed_endpoints,16198
cmp_partition,wire_length_um,1.15145e+06
iquique_cmp,bench_cycles,15289
iquique_cmp,bench_drain_us,9.901
iquique_cmp,bench_lane_bins_per_cycle,1
iquique_cmp,bench_lost_samples,0
iquique_cmp,bench_lost_samples_every_second,0
iquique_cmp,bench_lost_samples_random_25,0
iquique_cmp,bench_lost_samples_random_50,0
iquique_cmp,bench_lost_samples_random_75,0
iquique_cmp,bench_partition_msps,80
iquique_cmp,cell_area_um2,243050
iquique_cmp,core_area_um2,1.03681e+07
iquique_cmp,die_area_um2,1.03681e+07
iquique_cmp,excepted_endpoints,455
iquique_cmp,exceptions,40
iquique_cmp,hold_slack_ns,0.032549
iquique_cmp,max_delays_ns,10.5
iquique_cmp,period_ns,8.5106
iquique_cmp,power_mw,102.696
iquique_cmp,setup_slack_ns,0.087779
iquique_cmp,synth_cells,6500
iquique_cmp,timed_endpoints,6548
iquique_cmp,wire_length_um,1.83181e+06
iquique_cmp_eco,bench_cycles,15148
iquique_cmp_eco,bench_drain_us,9.736
iquique_cmp_eco,bench_lane_bins_per_cycle,1
iquique_cmp_eco,bench_lost_samples,0
iquique_cmp_eco,bench_partition_msps,80
iquique_cmp_eco,cell_area_um2,170886
iquique_cmp_eco,core_area_um2,1.03681e+07
iquique_cmp_eco,die_area_um2,1.03681e+07
iquique_cmp_eco,excepted_endpoints,455
iquique_cmp_eco,exceptions,40
iquique_cmp_eco,hold_slack_ns,0.054917
iquique_cmp_eco,max_delays_ns,8
iquique_cmp_eco,period_ns,8.5106
iquique_cmp_eco,power_mw,98.3892
iquique_cmp_eco,setup_slack_ns,0.055732
iquique_cmp_eco,synth_cells,4264
iquique_cmp_eco,timed_endpoints,4552
iquique_cmp_eco,wire_length_um,1.52853e+06
