name,figure,value
sva,bench_bist_cycles,2613
sva,bench_frame_cycles,525312
sva,bench_frame_lines,1024
sva,bench_line_samples,1024
sva,bench_oversampling,2
sva,cell_area_um2,10829.2
sva,core_area_um2,49716.6
sva,die_area_um2,53897
sva,excepted_endpoints,888
sva,exceptions,19
sva,frame_overhead_cycles,0
sva,hold_slack_ns,0.00873
sva,max_delays_ns,5.889
sva,period_ns,0.889
sva,power_mw,167.278
sva,setup_slack_ns,0.019088
sva,synth_cells,61122
sva,timed_endpoints,100974
sva,wire_length_um,515198
