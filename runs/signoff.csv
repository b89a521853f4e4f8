name,figure,value
msr_slice,bench_lane_rate_permille,1000
msr_slice,cell_area_um2,4631.47
msr_slice,core_area_um2,14194.5
msr_slice,die_area_um2,14714.5
msr_slice,excepted_endpoints,4
msr_slice,exceptions,4
msr_slice,hold_slack_ns,0.009835
msr_slice,period_ns,0.64
msr_slice,power_mw,140.449
msr_slice,setup_slack_ns,0.020317
msr_slice,synth_cells,20775
msr_slice,timed_endpoints,31646
msr_slice,wire_length_um,200741
msr_slice-b0,bench_lane_rate_permille,1000
msr_slice-b0,cell_area_um2,4631.76
msr_slice-b0,core_area_um2,14194.5
msr_slice-b0,die_area_um2,14714.5
msr_slice-b0,excepted_endpoints,4
msr_slice-b0,exceptions,4
msr_slice-b0,hold_slack_ns,0.005262
msr_slice-b0,period_ns,0.64
msr_slice-b0,power_mw,140.449
msr_slice-b0,setup_slack_ns,0.020317
msr_slice-b0,synth_cells,20775
msr_slice-b0,timed_endpoints,31646
msr_slice-b0,wire_length_um,200743
