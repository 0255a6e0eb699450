name,figure,value
placitas_xtc,bench_beam_mpixel_per_s,62.5
placitas_xtc,bench_older_write_ns,2099.5
placitas_xtc,bench_run_beam_mpixel_per_s,58.53
placitas_xtc,bench_window_from_ns,109939
placitas_xtc,bench_window_to_ns,113011
placitas_xtc,cell_area_um2,5602.06
placitas_xtc,core_area_um2,61817.3
placitas_xtc,die_area_um2,62925.9
placitas_xtc,excepted_endpoints,668
placitas_xtc,exceptions,16
placitas_xtc,hold_slack_ns,0.012125
placitas_xtc,max_delays_ns,33.6667
placitas_xtc,period_ns,0.8889
placitas_xtc,power_mw,86.8088
placitas_xtc,setup_slack_ns,0.027909
placitas_xtc,synth_cells,25107
placitas_xtc,timed_endpoints,24794
placitas_xtc,wire_length_um,888834
placitas_xtc_eco,bench_beam_mpixel_per_s,62.5
placitas_xtc_eco,bench_older_write_ns,2099.5
placitas_xtc_eco,bench_run_beam_mpixel_per_s,58.53
placitas_xtc_eco,bench_window_from_ns,109939
placitas_xtc_eco,bench_window_to_ns,113011
placitas_xtc_eco,cell_area_um2,5543.08
placitas_xtc_eco,core_area_um2,61817.3
placitas_xtc_eco,die_area_um2,62925.9
placitas_xtc_eco,excepted_endpoints,668
placitas_xtc_eco,exceptions,16
placitas_xtc_eco,hold_slack_ns,0.011924
placitas_xtc_eco,max_delays_ns,33.6667
placitas_xtc_eco,period_ns,0.8889
placitas_xtc_eco,power_mw,90.798
placitas_xtc_eco,setup_slack_ns,0.033435
placitas_xtc_eco,synth_cells,25079
placitas_xtc_eco,timed_endpoints,24760
placitas_xtc_eco,wire_length_um,924158
xtc_partition,bench_beam_mpixel_per_s,62.5
xtc_partition,bench_older_write_ns,2099.5
xtc_partition,bench_run_beam_mpixel_per_s,58.53
xtc_partition,bench_window_from_ns,109939
xtc_partition,bench_window_to_ns,113011
xtc_partition,cell_area_um2,2832.27
xtc_partition,core_area_um2,4433.15
xtc_partition,die_area_um2,4725.45
xtc_partition,excepted_endpoints,1940
xtc_partition,exceptions,8
xtc_partition,hold_slack_ns,0.011054
xtc_partition,max_delays_ns,1.8889
xtc_partition,period_ns,0.8889
xtc_partition,power_mw,7.40203
xtc_partition,setup_slack_ns,0.027734
xtc_partition,synth_cells,15494
xtc_partition,timed_endpoints,15130
xtc_partition,wire_length_um,93766.3
xtc_partition_eco,bench_beam_mpixel_per_s,62.5
xtc_partition_eco,bench_older_write_ns,2099.5
xtc_partition_eco,bench_run_beam_mpixel_per_s,58.53
xtc_partition_eco,bench_window_from_ns,109939
xtc_partition_eco,bench_window_to_ns,113011
xtc_partition_eco,cell_area_um2,2775.75
xtc_partition_eco,core_area_um2,4433.15
xtc_partition_eco,die_area_um2,4725.45
xtc_partition_eco,excepted_endpoints,1940
xtc_partition_eco,exceptions,8
xtc_partition_eco,hold_slack_ns,0.010015
xtc_partition_eco,max_delays_ns,1.8889
xtc_partition_eco,period_ns,0.8889
xtc_partition_eco,power_mw,7.46518
xtc_partition_eco,setup_slack_ns,0.03021
xtc_partition_eco,synth_cells,15475
xtc_partition_eco,timed_endpoints,15126
xtc_partition_eco,wire_length_um,92848
