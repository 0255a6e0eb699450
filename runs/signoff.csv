name,figure,value
placitas_xtc,bench_beam_mpixel_per_s,62.5
placitas_xtc,cell_area_um2,5467.72
placitas_xtc,core_area_um2,61817.3
placitas_xtc,die_area_um2,62925.9
placitas_xtc,excepted_endpoints,668
placitas_xtc,exceptions,16
placitas_xtc,hold_slack_ns,0.008448
placitas_xtc,max_delays_ns,33.6667
placitas_xtc,period_ns,0.8889
placitas_xtc,power_mw,89.1519
placitas_xtc,setup_slack_ns,0.003464
placitas_xtc,synth_cells,24495
placitas_xtc,timed_endpoints,24696
placitas_xtc,wire_length_um,911618
xtc_partition,bench_beam_mpixel_per_s,62.5
xtc_partition,cell_area_um2,2767.52
xtc_partition,core_area_um2,4433.15
xtc_partition,die_area_um2,4725.45
xtc_partition,excepted_endpoints,1940
xtc_partition,exceptions,8
xtc_partition,hold_slack_ns,0.010065
xtc_partition,max_delays_ns,1.8889
xtc_partition,period_ns,0.8889
xtc_partition,power_mw,5.46533
xtc_partition,setup_slack_ns,0.032448
xtc_partition,synth_cells,14785
xtc_partition,timed_endpoints,15098
xtc_partition,wire_length_um,84652.3
