name,figure,value
eye_slice,bench_ui_per_kcycle,8000
eye_slice,cell_area_um2,3581.58
eye_slice,core_area_um2,10985.9
eye_slice,die_area_um2,11275
eye_slice,excepted_endpoints,0
eye_slice,exceptions,4
eye_slice,hold_slack_ns,0.003775
eye_slice,period_ns,0.941
eye_slice,power_mw,86.1709
eye_slice,setup_slack_ns,0.106193
eye_slice,synth_cells,25769
eye_slice,timed_endpoints,15386
eye_slice,wire_length_um,134117
