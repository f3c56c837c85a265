name,figure,value
sgu_slice,bench_lines_per_kcycle,995
sgu_slice,cell_area_um2,4900.32
sgu_slice,core_area_um2,15318.1
sgu_slice,die_area_um2,15410.3
sgu_slice,excepted_endpoints,4
sgu_slice,exceptions,5
sgu_slice,hold_slack_ns,-0.029003
sgu_slice,max_delays_ns,0.943
sgu_slice,period_ns,0.943
sgu_slice,power_mw,58.2886
sgu_slice,setup_slack_ns,0.005555
sgu_slice,synth_cells,33784
sgu_slice,timed_endpoints,23270
sgu_slice,wire_length_um,395470
