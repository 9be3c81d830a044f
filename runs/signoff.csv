name,figure,value
dryas_msf,bench_line_latency_cycles,13
dryas_msf,bench_stash_cycles_per_line,4
dryas_msf,cell_area_um2,18934.7
dryas_msf,core_area_um2,78152.7
dryas_msf,die_area_um2,80656
dryas_msf,excepted_endpoints,21288
dryas_msf,exceptions,18
dryas_msf,hold_slack_ns,0.005071
dryas_msf,max_delays_ns,1
dryas_msf,period_ns,1
dryas_msf,power_mw,127.482
dryas_msf,setup_slack_ns,-0.007946
dryas_msf,synth_cells,128525
dryas_msf,timed_endpoints,122056
dryas_msf,wire_length_um,1.47965e+06
