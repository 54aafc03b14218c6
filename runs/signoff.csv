name,figure,value
rsmp_plane,bench_cycles,1201
rsmp_plane,bench_gpixel_per_s,4.238
rsmp_plane,cell_area_um2,3227.12
rsmp_plane,core_area_um2,9289.21
rsmp_plane,die_area_um2,9458.1
rsmp_plane,excepted_endpoints,0
rsmp_plane,exceptions,2
rsmp_plane,hold_slack_ns,0.008644
rsmp_plane,period_ns,0.943
rsmp_plane,power_mw,14.0189
rsmp_plane,setup_slack_ns,0.00511
rsmp_plane,synth_cells,23156
rsmp_plane,timed_endpoints,8152
rsmp_plane,wire_length_um,158755
rsmp_top,bench_cycles,1201
rsmp_top,bench_gpixel_per_s,4.238
rsmp_top,cell_area_um2,4990.85
rsmp_top,core_area_um2,73203.3
rsmp_top,die_area_um2,75561.7
rsmp_top,excepted_endpoints,640
rsmp_top,exceptions,8
rsmp_top,hold_slack_ns,0.010063
rsmp_top,max_delays_ns,0.943
rsmp_top,period_ns,0.943
rsmp_top,power_mw,81.9075
rsmp_top,setup_slack_ns,0.030265
rsmp_top,synth_cells,19108
rsmp_top,timed_endpoints,22602
rsmp_top,wire_length_um,355989
