name,figure,value
chukar_bfn,bench_cycles,3895
chukar_bfn,bench_groups_per_cycle,1
chukar_bfn,bench_window_end_ns,25830.3
chukar_bfn,bench_window_start_ns,6986.5
chukar_bfn,cell_area_um2,468897
chukar_bfn,core_area_um2,2.24883e+06
chukar_bfn,die_area_um2,2.27974e+06
chukar_bfn,excepted_endpoints,6
chukar_bfn,exceptions,6
chukar_bfn,hold_slack_ns,0.019419
chukar_bfn,max_delays_ns,2
chukar_bfn,period_ns,7.27
chukar_bfn,power_mw,66.0417
chukar_bfn,setup_slack_ns,0.108384
chukar_bfn,synth_cells,30452
chukar_bfn,timed_endpoints,16510
chukar_bfn,wire_length_um,1.77827e+06
