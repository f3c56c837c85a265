name,figure,value
sgu_slice,bench_lines_per_kcycle,995
sgu_slice,cell_area_um2,4815.03
sgu_slice,core_area_um2,15318.1
sgu_slice,die_area_um2,15410.3
sgu_slice,excepted_endpoints,4
sgu_slice,exceptions,5
sgu_slice,hold_slack_ns,0.008843
sgu_slice,max_delays_ns,0.943
sgu_slice,period_ns,0.943
sgu_slice,power_mw,59.1702
sgu_slice,setup_slack_ns,0.004064
sgu_slice,synth_cells,33784
sgu_slice,timed_endpoints,23270
sgu_slice,wire_length_um,381682
sgu_top,bench_lines_per_kcycle,995
sgu_top,cell_area_um2,4529.55
sgu_top,core_area_um2,86078
sgu_top,die_area_um2,86523.3
sgu_top,excepted_endpoints,374
sgu_top,exceptions,20
sgu_top,hold_slack_ns,0.00979
sgu_top,max_delays_ns,1.858
sgu_top,period_ns,0.943
sgu_top,power_mw,327.494
sgu_top,setup_slack_ns,0.008561
sgu_top,synth_cells,21480
sgu_top,timed_endpoints,36262
sgu_top,wire_length_um,316384
