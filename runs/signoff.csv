name,figure,value
rtx_slice,bench_ack_merges_per_kcycle,1000
rtx_slice,bench_egress_flits_per_kcycle,1000
rtx_slice,bench_intake_flits_per_kcycle,1000
rtx_slice,cell_area_um2,6455.83
rtx_slice,core_area_um2,22266.9
rtx_slice,die_area_um2,22613.2
rtx_slice,excepted_endpoints,16
rtx_slice,exceptions,6
rtx_slice,hold_slack_ns,0.011296
rtx_slice,period_ns,1.06667
rtx_slice,power_mw,35.1648
rtx_slice,setup_slack_ns,0.052338
rtx_slice,synth_cells,33082
rtx_slice,timed_endpoints,50171
rtx_slice,wire_length_um,483902
rtx_top,bench_ack_merges_per_kcycle,1000
rtx_top,bench_egress_flits_per_kcycle,1000
rtx_top,bench_intake_flits_per_kcycle,1000
rtx_top,cell_area_um2,13741.4
rtx_top,core_area_um2,233571
rtx_top,die_area_um2,234310
rtx_top,excepted_endpoints,1020
rtx_top,exceptions,12
rtx_top,hold_slack_ns,0.002433
rtx_top,max_delays_ns,1.06667
rtx_top,period_ns,1.06667
rtx_top,power_mw,252.415
rtx_top,setup_slack_ns,0.0255
rtx_top,synth_cells,59153
rtx_top,timed_endpoints,124659
rtx_top,wire_length_um,2.53513e+06
