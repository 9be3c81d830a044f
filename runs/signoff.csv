name,figure,value
dryas_msf,bench_line_latency_cycles,13
dryas_msf,bench_stash_cycles_per_line,4
dryas_msf,cell_area_um2,18556.3
dryas_msf,core_area_um2,78152.7
dryas_msf,die_area_um2,80656
dryas_msf,excepted_endpoints,20632
dryas_msf,exceptions,18
dryas_msf,hold_slack_ns,0.001618
dryas_msf,max_delays_ns,1
dryas_msf,period_ns,1
dryas_msf,power_mw,126.423
dryas_msf,setup_slack_ns,-0.023218
dryas_msf,synth_cells,126708
dryas_msf,timed_endpoints,120730
dryas_msf,wire_length_um,1.45802e+06
