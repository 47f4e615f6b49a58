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
chukar_bfn_eco,bench_cycles,3895
chukar_bfn_eco,bench_groups_per_cycle,1
chukar_bfn_eco,bench_status_beat4_wrong,0
chukar_bfn_eco,bench_status_packets,2
chukar_bfn_eco,bench_window_end_ns,25830.3
chukar_bfn_eco,bench_window_start_ns,6986.5
chukar_bfn_eco,cell_area_um2,468897
chukar_bfn_eco,core_area_um2,2.24883e+06
chukar_bfn_eco,die_area_um2,2.27974e+06
chukar_bfn_eco,excepted_endpoints,6
chukar_bfn_eco,exceptions,6
chukar_bfn_eco,hold_change_func_fast_1p32V_m40C_ns,3.3e-05
chukar_bfn_eco,hold_change_func_slow_1p08V_125C_ns,0.000134
chukar_bfn_eco,hold_change_func_typ_1p20V_25C_ns,8.8e-05
chukar_bfn_eco,hold_change_shift_fast_1p32V_m40C_ns,3.3e-05
chukar_bfn_eco,hold_change_shift_slow_1p08V_125C_ns,0.000134
chukar_bfn_eco,hold_change_shift_typ_1p20V_25C_ns,8.9e-05
chukar_bfn_eco,hold_slack_ns,0.047532
chukar_bfn_eco,max_delays_ns,2
chukar_bfn_eco,period_ns,7.27
chukar_bfn_eco,power_mw,66.0475
chukar_bfn_eco,setup_change_func_fast_1p32V_m40C_ns,0
chukar_bfn_eco,setup_change_func_slow_1p08V_125C_ns,-0.000299
chukar_bfn_eco,setup_change_func_typ_1p20V_25C_ns,-0.000936
chukar_bfn_eco,setup_change_shift_fast_1p32V_m40C_ns,8.3e-05
chukar_bfn_eco,setup_change_shift_slow_1p08V_125C_ns,2.7e-05
chukar_bfn_eco,setup_change_shift_typ_1p20V_25C_ns,1.3e-05
chukar_bfn_eco,setup_slack_ns,0.053666
chukar_bfn_eco,synth_cells,30432
chukar_bfn_eco,timed_endpoints,16515
chukar_bfn_eco,wire_length_um,1.78226e+06
chukar_bfn_r1_2,bench_cycles,3895
chukar_bfn_r1_2,bench_groups_per_cycle,1
chukar_bfn_r1_2,bench_status_beat4_wrong,0
chukar_bfn_r1_2,bench_status_packets,2
chukar_bfn_r1_2,bench_window_end_ns,25830.3
chukar_bfn_r1_2,bench_window_start_ns,6986.5
chukar_bfn_r1_2,cell_area_um2,448957
chukar_bfn_r1_2,core_area_um2,2.24883e+06
chukar_bfn_r1_2,die_area_um2,2.27974e+06
chukar_bfn_r1_2,excepted_endpoints,6
chukar_bfn_r1_2,exceptions,6
chukar_bfn_r1_2,hold_slack_ns,0.05044
chukar_bfn_r1_2,max_delays_ns,2
chukar_bfn_r1_2,period_ns,7.27
chukar_bfn_r1_2,power_mw,60.9888
chukar_bfn_r1_2,setup_slack_ns,0.127745
chukar_bfn_r1_2,synth_cells,30432
chukar_bfn_r1_2,timed_endpoints,16518
chukar_bfn_r1_2,wire_length_um,1.78934e+06
chukar_bfn_r1_3,bench_cycles,3895
chukar_bfn_r1_3,bench_groups_per_cycle,1
chukar_bfn_r1_3,bench_status_beat4_wrong,0
chukar_bfn_r1_3,bench_status_packets,2
chukar_bfn_r1_3,bench_window_end_ns,23684.3
chukar_bfn_r1_3,bench_window_start_ns,6406
chukar_bfn_r1_3,cell_area_um2,453620
chukar_bfn_r1_3,core_area_um2,2.24883e+06
chukar_bfn_r1_3,die_area_um2,2.27974e+06
chukar_bfn_r1_3,excepted_endpoints,8
chukar_bfn_r1_3,exceptions,6
chukar_bfn_r1_3,hold_slack_ns,0.050155
chukar_bfn_r1_3,max_delays_ns,2
chukar_bfn_r1_3,period_ns,6.666
chukar_bfn_r1_3,power_mw,66.8693
chukar_bfn_r1_3,setup_slack_ns,0.07288
chukar_bfn_r1_3,synth_cells,30432
chukar_bfn_r1_3,timed_endpoints,16518
chukar_bfn_r1_3,wire_length_um,1.79582e+06
chukar_bfn_r1_4,bench_cycles,3895
chukar_bfn_r1_4,bench_groups_per_cycle,1
chukar_bfn_r1_4,bench_status_beat4_wrong,0
chukar_bfn_r1_4,bench_status_packets,2
chukar_bfn_r1_4,bench_window_end_ns,25830.3
chukar_bfn_r1_4,bench_window_start_ns,6986.5
chukar_bfn_r1_4,cell_area_um2,450038
chukar_bfn_r1_4,core_area_um2,1.98426e+06
chukar_bfn_r1_4,die_area_um2,2.01438e+06
chukar_bfn_r1_4,excepted_endpoints,6
chukar_bfn_r1_4,exceptions,6
chukar_bfn_r1_4,hold_slack_ns,0.050826
chukar_bfn_r1_4,max_delays_ns,2
chukar_bfn_r1_4,period_ns,7.27
chukar_bfn_r1_4,power_mw,61.7429
chukar_bfn_r1_4,setup_slack_ns,0.115465
chukar_bfn_r1_4,synth_cells,30432
chukar_bfn_r1_4,timed_endpoints,16518
chukar_bfn_r1_4,wire_length_um,1.82217e+06
chukar_bfn_w512,bench_cycles,13095
chukar_bfn_w512,bench_groups_per_cycle,1
chukar_bfn_w512,bench_status_beat4_wrong,0
chukar_bfn_w512,bench_status_packets,2
chukar_bfn_w512,bench_window_end_ns,90075.3
chukar_bfn_w512,bench_window_start_ns,23075
chukar_bfn_w512,cell_area_um2,450102
chukar_bfn_w512,core_area_um2,2.24883e+06
chukar_bfn_w512,die_area_um2,2.27974e+06
chukar_bfn_w512,excepted_endpoints,6
chukar_bfn_w512,exceptions,6
chukar_bfn_w512,hold_slack_ns,0.050476
chukar_bfn_w512,max_delays_ns,2
chukar_bfn_w512,period_ns,7.27
chukar_bfn_w512,power_mw,79.7512
chukar_bfn_w512,setup_slack_ns,0.154729
chukar_bfn_w512,synth_cells,30447
chukar_bfn_w512,timed_endpoints,16571
chukar_bfn_w512,wire_length_um,1.72469e+06
