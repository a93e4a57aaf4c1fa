name,figure,value
msr_slice-a,bench_cycles_per_px_4x,12
msr_slice-a,bench_cycles_per_px_4x_h4,12.375
msr_slice-a,bench_cycles_per_px_4x_h8,12.094
msr_slice-a,bench_cycles_per_px_8x,24
msr_slice-a,bench_cycles_per_px_8x_h4,24.75
msr_slice-a,bench_cycles_per_px_8x_h8,24.188
msr_slice-a,bench_cycles_per_px_conflicts,18
msr_slice-a,bench_lanes,3
msr_slice-a,cell_area_um2,6658.67
msr_slice-a,core_area_um2,18298
msr_slice-a,die_area_um2,18887
msr_slice-a,excepted_endpoints,0
msr_slice-a,exceptions,2
msr_slice-a,hold_slack_ns,0.001532
msr_slice-a,period_ns,0.893
msr_slice-a,power_mw,78.8579
msr_slice-a,setup_slack_ns,0.006711
msr_slice-a,slice_rate_4x,1
msr_slice-a,slice_rate_8x,1
msr_slice-a,synth_cells,40996
msr_slice-a,timed_endpoints,28282
msr_slice-a,wire_length_um,292539
msr_slice-b,bench_cycles_per_px_4x,12
msr_slice-b,bench_cycles_per_px_4x_h4,12.375
msr_slice-b,bench_cycles_per_px_4x_h8,12.094
msr_slice-b,bench_cycles_per_px_8x,24
msr_slice-b,bench_cycles_per_px_8x_h4,24.75
msr_slice-b,bench_cycles_per_px_8x_h8,24.188
msr_slice-b,bench_cycles_per_px_conflicts,15.167
msr_slice-b,bench_cycles_per_px_replay,14
msr_slice-b,bench_lanes,3
msr_slice-b,cell_area_um2,6687.53
msr_slice-b,core_area_um2,18298
msr_slice-b,die_area_um2,18887
msr_slice-b,eco_cells,161
msr_slice-b,excepted_endpoints,0
msr_slice-b,exceptions,2
msr_slice-b,hold_slack_ns,0.001617
msr_slice-b,period_ns,0.893
msr_slice-b,power_mw,78.8851
msr_slice-b,setup_slack_ns,0.004289
msr_slice-b,slice_rate_4x,1
msr_slice-b,slice_rate_8x,1
msr_slice-b,synth_cells,41492
msr_slice-b,timed_endpoints,28260
msr_slice-b,wire_length_um,296635
msr_slice-b1,bench_cycles_per_px_4x,12
msr_slice-b1,bench_cycles_per_px_4x_h4,12.375
msr_slice-b1,bench_cycles_per_px_4x_h8,12.094
msr_slice-b1,bench_cycles_per_px_8x,24
msr_slice-b1,bench_cycles_per_px_8x_h4,24.75
msr_slice-b1,bench_cycles_per_px_8x_h8,24.188
msr_slice-b1,bench_cycles_per_px_conflicts,15.167
msr_slice-b1,bench_cycles_per_px_replay,14
msr_slice-b1,bench_lanes,3
msr_slice-b1,cell_area_um2,6679.59
msr_slice-b1,core_area_um2,18298
msr_slice-b1,die_area_um2,18887
msr_slice-b1,eco_cells,260
msr_slice-b1,excepted_endpoints,0
msr_slice-b1,exceptions,2
msr_slice-b1,hold_slack_ns,0.00162
msr_slice-b1,period_ns,0.893
msr_slice-b1,power_mw,78.8763
msr_slice-b1,setup_slack_ns,0.006655
msr_slice-b1,slice_rate_4x,1
msr_slice-b1,slice_rate_8x,1
msr_slice-b1,synth_cells,41137
msr_slice-b1,timed_endpoints,28282
msr_slice-b1,wire_length_um,294990
msr_slice-c,bench_cycles_per_px_4x,12
msr_slice-c,bench_cycles_per_px_4x_h4,12.375
msr_slice-c,bench_cycles_per_px_4x_h8,12.094
msr_slice-c,bench_cycles_per_px_8x,24
msr_slice-c,bench_cycles_per_px_8x_h4,24.75
msr_slice-c,bench_cycles_per_px_8x_h8,24.188
msr_slice-c,bench_cycles_per_px_conflicts,15.167
msr_slice-c,bench_cycles_per_px_replay,14
msr_slice-c,bench_lanes,3
msr_slice-c,cell_area_um2,6433.98
msr_slice-c,core_area_um2,18298
msr_slice-c,die_area_um2,18887
msr_slice-c,excepted_endpoints,0
msr_slice-c,exceptions,2
msr_slice-c,hold_slack_ns,0.005778
msr_slice-c,period_ns,0.893
msr_slice-c,power_mw,78.2039
msr_slice-c,setup_slack_ns,0.011201
msr_slice-c,slice_rate_4x,1
msr_slice-c,slice_rate_8x,1
msr_slice-c,synth_cells,41492
msr_slice-c,timed_endpoints,28340
msr_slice-c,wire_length_um,301948
msr_top-a,bench_cycles_per_4px_4x,12
msr_top-a,bench_cycles_per_4px_4x_h4,12.375
msr_top-a,bench_cycles_per_4px_4x_h8,12.094
msr_top-a,bench_cycles_per_4px_8x,24
msr_top-a,bench_cycles_per_4px_8x_h4,24.75
msr_top-a,bench_cycles_per_4px_8x_h8,24.188
msr_top-a,bench_lanes,3
msr_top-a,cell_area_um2,2822.8
msr_top-a,core_area_um2,94965.7
msr_top-a,die_area_um2,95408.5
msr_top-a,engine_rate_4x,1
msr_top-a,engine_rate_8x,1
msr_top-a,excepted_endpoints,1348
msr_top-a,exceptions,22
msr_top-a,hold_slack_ns,0.007339
msr_top-a,max_delays_ns,10.893
msr_top-a,period_ns,0.893
msr_top-a,power_mw,345.079
msr_top-a,setup_slack_ns,0.019871
msr_top-a,synth_cells,12115
msr_top-a,timed_endpoints,17820
msr_top-a,wire_length_um,245970
msr_top-b,bench_cycles_per_4px_4x,12
msr_top-b,bench_cycles_per_4px_4x_h4,12.375
msr_top-b,bench_cycles_per_4px_4x_h8,12.094
msr_top-b,bench_cycles_per_4px_8x,24
msr_top-b,bench_cycles_per_4px_8x_h4,24.75
msr_top-b,bench_cycles_per_4px_8x_h8,24.188
msr_top-b,bench_lanes,3
msr_top-b,cell_area_um2,2826.22
msr_top-b,core_area_um2,94965.7
msr_top-b,die_area_um2,95408.5
msr_top-b,eco_cells,26
msr_top-b,engine_rate_4x,1
msr_top-b,engine_rate_8x,1
msr_top-b,excepted_endpoints,1364
msr_top-b,exceptions,22
msr_top-b,hold_slack_ns,0.007323
msr_top-b,max_delays_ns,10.893
msr_top-b,period_ns,0.893
msr_top-b,power_mw,345.196
msr_top-b,setup_slack_ns,0.019849
msr_top-b,synth_cells,12133
msr_top-b,timed_endpoints,17844
msr_top-b,wire_length_um,247048
msr_top-b1,bench_cycles_per_4px_4x,12
msr_top-b1,bench_cycles_per_4px_4x_h4,12.375
msr_top-b1,bench_cycles_per_4px_4x_h8,12.094
msr_top-b1,bench_cycles_per_4px_8x,24
msr_top-b1,bench_cycles_per_4px_8x_h4,24.75
msr_top-b1,bench_cycles_per_4px_8x_h8,24.188
msr_top-b1,bench_lanes,3
msr_top-b1,cell_area_um2,2822.8
msr_top-b1,core_area_um2,94965.7
msr_top-b1,die_area_um2,95408.5
msr_top-b1,eco_cells,0
msr_top-b1,engine_rate_4x,1
msr_top-b1,engine_rate_8x,1
msr_top-b1,excepted_endpoints,1348
msr_top-b1,exceptions,22
msr_top-b1,hold_slack_ns,0.007339
msr_top-b1,max_delays_ns,10.893
msr_top-b1,period_ns,0.893
msr_top-b1,power_mw,345.152
msr_top-b1,setup_slack_ns,0.019871
msr_top-b1,synth_cells,12115
msr_top-b1,timed_endpoints,17820
msr_top-b1,wire_length_um,245970
msr_top-c,bench_cycles_per_4px_4x,12
msr_top-c,bench_cycles_per_4px_4x_h4,12.375
msr_top-c,bench_cycles_per_4px_4x_h8,12.094
msr_top-c,bench_cycles_per_4px_8x,24
msr_top-c,bench_cycles_per_4px_8x_h4,24.75
msr_top-c,bench_cycles_per_4px_8x_h8,24.188
msr_top-c,bench_lanes,3
msr_top-c,cell_area_um2,2557.1
msr_top-c,core_area_um2,94965.7
msr_top-c,die_area_um2,95408.5
msr_top-c,engine_rate_4x,1
msr_top-c,engine_rate_8x,1
msr_top-c,excepted_endpoints,1364
msr_top-c,exceptions,22
msr_top-c,hold_slack_ns,0.007917
msr_top-c,max_delays_ns,10.893
msr_top-c,period_ns,0.893
msr_top-c,power_mw,342.365
msr_top-c,setup_slack_ns,0.024038
msr_top-c,synth_cells,12133
msr_top-c,timed_endpoints,17880
msr_top-c,wire_length_um,245797
