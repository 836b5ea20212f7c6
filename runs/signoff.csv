name,figure,value
eye_slice,bench_ui_per_kcycle,8000
eye_slice,cell_area_um2,3799.9
eye_slice,core_area_um2,10985.9
eye_slice,die_area_um2,11275
eye_slice,excepted_endpoints,0
eye_slice,exceptions,4
eye_slice,hold_slack_ns,0.008282
eye_slice,period_ns,0.941
eye_slice,power_mw,86.5365
eye_slice,setup_slack_ns,0.077224
eye_slice,synth_cells,25847
eye_slice,timed_endpoints,15346
eye_slice,wire_length_um,138253
eye_slice_stop,bench_ui_per_kcycle,8000
eye_slice_stop,cell_area_um2,3799.9
eye_slice_stop,core_area_um2,10985.9
eye_slice_stop,die_area_um2,11275
eye_slice_stop,eco_nets,102
eye_slice_stop,excepted_endpoints,0
eye_slice_stop,exceptions,4
eye_slice_stop,hold_slack_ns,0.007977
eye_slice_stop,period_ns,0.941
eye_slice_stop,power_mw,86.5493
eye_slice_stop,setup_slack_ns,0.061316
eye_slice_stop,synth_cells,26325
eye_slice_stop,timed_endpoints,15358
eye_slice_stop,wire_length_um,139553
skomer_eye,bench_ui_per_kcycle,8000
skomer_eye,cell_area_um2,6208.35
skomer_eye,core_area_um2,126050
skomer_eye,die_area_um2,127000
skomer_eye,excepted_endpoints,328
skomer_eye,exceptions,12
skomer_eye,hold_slack_ns,0.001366
skomer_eye,max_delays_ns,12.941
skomer_eye,period_ns,0.941
skomer_eye,power_mw,719.151
skomer_eye,setup_slack_ns,0.027219
skomer_eye,synth_cells,38238
skomer_eye,timed_endpoints,30974
skomer_eye,wire_length_um,508643
skomer_eye_stop,bench_ui_per_kcycle,8000
skomer_eye_stop,cell_area_um2,6208.35
skomer_eye_stop,core_area_um2,126050
skomer_eye_stop,die_area_um2,127000
skomer_eye_stop,eco_nets,53
skomer_eye_stop,excepted_endpoints,328
skomer_eye_stop,exceptions,12
skomer_eye_stop,hold_slack_ns,0.001384
skomer_eye_stop,max_delays_ns,12.941
skomer_eye_stop,period_ns,0.941
skomer_eye_stop,power_mw,719.266
skomer_eye_stop,setup_slack_ns,0.014313
skomer_eye_stop,synth_cells,36777
skomer_eye_stop,timed_endpoints,30992
skomer_eye_stop,wire_length_um,511154
