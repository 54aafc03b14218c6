name,figure,value
rsmp_plane,bench_cycles,1201
rsmp_plane,bench_gpixel_per_s,4.238
rsmp_plane,cell_area_um2,3280.35
rsmp_plane,core_area_um2,9391.85
rsmp_plane,die_area_um2,9562.61
rsmp_plane,excepted_endpoints,0
rsmp_plane,exceptions,2
rsmp_plane,hold_slack_ns,0.009352
rsmp_plane,period_ns,0.943
rsmp_plane,power_mw,14.0363
rsmp_plane,setup_slack_ns,0.021764
rsmp_plane,synth_cells,23427
rsmp_plane,timed_endpoints,8152
rsmp_plane,wire_length_um,160469
rsmp_top,bench_cycles,1201
rsmp_top,bench_gpixel_per_s,4.238
rsmp_top,cell_area_um2,4982.93
rsmp_top,core_area_um2,73935.3
rsmp_top,die_area_um2,76305
rsmp_top,excepted_endpoints,640
rsmp_top,exceptions,8
rsmp_top,hold_slack_ns,0.008571
rsmp_top,max_delays_ns,0.943
rsmp_top,period_ns,0.943
rsmp_top,power_mw,82.0644
rsmp_top,setup_slack_ns,0.037145
rsmp_top,synth_cells,19093
rsmp_top,timed_endpoints,22602
rsmp_top,wire_length_um,359249
