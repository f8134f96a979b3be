name,figure,value
sva,bench_bist_cycles,2613
sva,bench_frame_cycles,525312
sva,bench_frame_lines,1024
sva,bench_line_samples,1024
sva,bench_oversampling,2
sva,cell_area_um2,11097.4
sva,core_area_um2,49716.6
sva,die_area_um2,53897
sva,excepted_endpoints,926
sva,exceptions,19
sva,frame_overhead_cycles,0
sva,hold_slack_ns,0.00323
sva,max_delays_ns,5.889
sva,period_ns,0.889
sva,power_mw,167.617
sva,setup_slack_ns,0.012245
sva,synth_cells,62657
sva,timed_endpoints,103368
sva,wire_length_um,522823
