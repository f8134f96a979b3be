2_floorplan.rpt: cell_area_um2 8626.213
2_floorplan.rpt: macro_area_um2 18258.240
2_floorplan.rpt: die_um 328.320 164.160
2_floorplan.rpt: core_um 4.320 4.320 324.000 159.840
2_floorplan.rpt: utilization_pct 54.08
2_floorplan.rpt: middle_gap_um 48.32
2_floorplan.rpt: south_band_um 71.52
2_floorplan.rpt: short_row_taps 0
3_scan.rpt: scan_flops 12566
3_scan.rpt: swapped 12566
5_place.rpt: wns_ps 46.0
5_place.rpt: tns_ps 0.0
5_place.rpt: max_slew_violations 0
5_place.rpt: max_capacitance_violations 0
5_place.rpt: max_fanout_violations 0
6_stitch.rpt: chains 16
6_stitch.rpt: ring_chain 6
6_stitch.rpt: ring_flops 282
6_stitch.rpt: shortest 785
6_stitch.rpt: longest 786
6_stitch.rpt: lengths 785 786 785 786 785 785 786 785 785 786 785 786 785 785 786 785
7_cts.rpt: setup_slow_wns_ps 28.3
7_cts.rpt: setup_slow_tns_ps 0.0
7_cts.rpt: hold_slow_wns_ps 14.3
7_cts.rpt: hold_slow_tns_ps 0.0
7_cts.rpt: setup_fast_wns_ps 221.3
7_cts.rpt: setup_fast_tns_ps 0.0
7_cts.rpt: hold_fast_wns_ps 7.5
7_cts.rpt: hold_fast_tns_ps 0.0
7_cts.rpt: max_slew_violations 0
7_cts.rpt: max_capacitance_violations 0
7_cts.rpt: hold_buffers 2147
7_cts.rpt: cells 74257
7_cts_tree.rpt: group              sinks    min_ps   mean_ps    max_ps   skew_ps
7_cts_tree.rpt: clk                12284     375.3     398.0     453.2      77.9
7_cts_tree.rpt: clk gated          11659     375.3     397.4     453.2      77.9
7_cts_tree.rpt: clk ungated          625     393.6     410.2     438.3      44.7
7_cts_tree.rpt: ring_clk             283     152.6     158.3     204.6      52.0
7_cts_tree.rpt: ring_clk ungated     283     152.6     158.3     204.6      52.0
7_cts_tree.rpt: clk ports            236     379.6     407.6     434.2      54.6
7_cts_tree.rpt: ring_clk ports         1     204.4     204.4     204.4       0.0
7_cts_tree.rpt: 
7_cts_tree.rpt: macro                                                launches  launch_ps   clock_ps  lead_ps
7_cts_tree.rpt: u_bist.g_linebuf\[0\].u_collar.g_narrow.u_sram.u_ram       74      407.8      374.2     33.6
7_cts_tree.rpt: u_bist.g_linebuf\[1\].u_collar.g_narrow.u_sram.u_ram       74      410.1      371.3     38.8
7_cts_tree.rpt: u_bist.g_linebuf\[2\].u_collar.g_narrow.u_sram.u_ram       74      407.8      370.5     37.3
7_cts_tree.rpt: u_bist.g_linebuf\[3\].u_collar.g_narrow.u_sram.u_ram       74      410.6      366.5     44.1
7_cts_tree.rpt: u_bist.g_linebuf\[4\].u_collar.g_narrow.u_sram.u_ram       74      407.2      382.3     24.9
7_cts_tree.rpt: u_bist.g_linebuf\[5\].u_collar.g_narrow.u_sram.u_ram       74      408.4      374.9     33.6
7_cts_tree.rpt: u_bist.g_linebuf\[6\].u_collar.g_narrow.u_sram.u_ram       74      407.7      380.8     26.9
7_cts_tree.rpt: u_bist.g_linebuf\[7\].u_collar.g_narrow.u_sram.u_ram       74      407.9      372.5     35.4
7_cts_tree.rpt: u_bist.g_linebuf\[8\].u_collar.g_narrow.u_sram.u_ram       74      407.7      375.1     32.6
7_cts_tree.rpt: u_bist.g_linebuf\[9\].u_collar.g_narrow.u_sram.u_ram       74      407.6      364.9     42.7
7_cts_tree.rpt: u_bist.g_transpose\[0\].u_collar.g_wide.u_sram.u_ram      138      392.3      365.4     26.9
7_cts_tree.rpt: u_bist.g_transpose\[1\].u_collar.g_wide.u_sram.u_ram      138      392.3      352.4     39.9
7_cts_tree.rpt: u_bist.g_transpose\[2\].u_collar.g_wide.u_sram.u_ram      138      392.3      352.9     39.4
7_cts_tree.rpt: u_bist.g_transpose\[3\].u_collar.g_wide.u_sram.u_ram      138      392.3      350.8     41.5
7_cts_tree.rpt: u_bist.g_transpose\[4\].u_collar.g_wide.u_sram.u_ram      138      392.2      346.2     45.9
7_cts_tree.rpt: u_bist.g_transpose\[5\].u_collar.g_wide.u_sram.u_ram      138      392.2      349.0     43.1
7_cts_tree.rpt: u_bist.g_transpose\[6\].u_collar.g_wide.u_sram.u_ram      138      392.2      348.4     43.7
7_cts_tree.rpt: u_bist.g_transpose\[7\].u_collar.g_wide.u_sram.u_ram      138      392.2      352.3     39.9
8_global_route.rpt: setup_slow_wns_ps -5.7
8_global_route.rpt: setup_slow_tns_ps -6.0
8_global_route.rpt: hold_slow_wns_ps 13.8
8_global_route.rpt: hold_slow_tns_ps 0.0
8_global_route.rpt: setup_fast_wns_ps 227.6
8_global_route.rpt: setup_fast_tns_ps 0.0
8_global_route.rpt: hold_fast_wns_ps -13.7
8_global_route.rpt: hold_fast_tns_ps -34.6
8_global_route.rpt: max_slew_violations 24
8_global_route.rpt: max_capacitance_violations 0
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[0\].u_collar.g_narrow.u_sram.u_ram     31.9
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[1\].u_collar.g_narrow.u_sram.u_ram     66.3
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[2\].u_collar.g_narrow.u_sram.u_ram     37.5
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[3\].u_collar.g_narrow.u_sram.u_ram     51.6
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[4\].u_collar.g_narrow.u_sram.u_ram     15.5
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[5\].u_collar.g_narrow.u_sram.u_ram     36.8
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[6\].u_collar.g_narrow.u_sram.u_ram     14.1
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[7\].u_collar.g_narrow.u_sram.u_ram     35.8
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[8\].u_collar.g_narrow.u_sram.u_ram     21.2
8_global_route_memory_leads.rpt: u_bist.g_linebuf\[9\].u_collar.g_narrow.u_sram.u_ram     40.9
8_global_route_memory_leads.rpt: u_bist.g_transpose\[0\].u_collar.g_wide.u_sram.u_ram     32.0
8_global_route_memory_leads.rpt: u_bist.g_transpose\[1\].u_collar.g_wide.u_sram.u_ram     43.3
8_global_route_memory_leads.rpt: u_bist.g_transpose\[2\].u_collar.g_wide.u_sram.u_ram     42.1
8_global_route_memory_leads.rpt: u_bist.g_transpose\[3\].u_collar.g_wide.u_sram.u_ram     48.4
8_global_route_memory_leads.rpt: u_bist.g_transpose\[4\].u_collar.g_wide.u_sram.u_ram     57.0
8_global_route_memory_leads.rpt: u_bist.g_transpose\[5\].u_collar.g_wide.u_sram.u_ram     58.9
8_global_route_memory_leads.rpt: u_bist.g_transpose\[6\].u_collar.g_wide.u_sram.u_ram     54.6
8_global_route_memory_leads.rpt: u_bist.g_transpose\[7\].u_collar.g_wide.u_sram.u_ram     50.2
8_route.rpt: setup_slow_wns_ps 0.0
8_route.rpt: setup_slow_tns_ps 0.0
8_route.rpt: hold_slow_wns_ps -21.8
8_route.rpt: hold_slow_tns_ps -29.3
8_route.rpt: setup_fast_wns_ps 223.9
8_route.rpt: setup_fast_tns_ps 0.0
8_route.rpt: hold_fast_wns_ps -22.0
8_route.rpt: hold_fast_tns_ps -51.2
8_route.rpt: max_slew_violations 2
8_route.rpt: max_capacitance_violations 0
8_route.rpt: router_markers 0
8_route.rpt: cells 198930
9_eco_pass1.rpt: setup_slow_wns_ps 13.0
9_eco_pass1.rpt: setup_slow_tns_ps 0.0
9_eco_pass1.rpt: hold_slow_wns_ps -8.5
9_eco_pass1.rpt: hold_slow_tns_ps -8.5
9_eco_pass1.rpt: setup_fast_wns_ps 223.3
9_eco_pass1.rpt: setup_fast_tns_ps 0.0
9_eco_pass1.rpt: hold_fast_wns_ps 4.1
9_eco_pass1.rpt: hold_fast_tns_ps 0.0
9_eco_pass1.rpt: max_slew_violations 0
9_eco_pass1.rpt: max_capacitance_violations 0
9_eco_pass2.rpt: setup_slow_wns_ps 13.6
9_eco_pass2.rpt: setup_slow_tns_ps 0.0
9_eco_pass2.rpt: hold_slow_wns_ps 11.4
9_eco_pass2.rpt: hold_slow_tns_ps 0.0
9_eco_pass2.rpt: setup_fast_wns_ps 221.8
9_eco_pass2.rpt: setup_fast_tns_ps 0.0
9_eco_pass2.rpt: hold_fast_wns_ps 8.7
9_eco_pass2.rpt: hold_fast_tns_ps 0.0
9_eco_pass2.rpt: max_slew_violations 0
9_eco_pass2.rpt: max_capacitance_violations 0
9_eco.rpt: setup_slow_wns_ps 13.6
9_eco.rpt: setup_slow_tns_ps 0.0
9_eco.rpt: hold_slow_wns_ps 11.4
9_eco.rpt: hold_slow_tns_ps 0.0
9_eco.rpt: setup_fast_wns_ps 221.8
9_eco.rpt: setup_fast_tns_ps 0.0
9_eco.rpt: hold_fast_wns_ps 8.7
9_eco.rpt: hold_fast_tns_ps 0.0
9_eco.rpt: max_slew_violations 0
9_eco.rpt: max_capacitance_violations 0
9_eco.rpt: router_markers 0
9_eco.rpt: port_flops 237
9_eco.rpt: port_flop_latency_ps 325.9 364.8 384.6
9_eco.rpt: cells 199428
9_eco.rpt: cells_added 544
9_eco.rpt: cells_removed 4
9_eco.rpt: hold_delay_cells 0
9_eco.rpt: dangling_cells_removed 2
9_eco.rpt: passes 2
9_eco.rpt: # pass 1: 2514 nets changed, 0 hold delay cells, route <time> (tries 0), 0 router markers, 1 violations left, <time>
9_eco.rpt: # pass 2: 492 nets changed, 0 hold delay cells, route <time> (tries 0), 0 router markers, 0 violations left, <time>
9_eco.rpt: PASS no setup, hold, slew or capacitance violation after 2 passes
final.def: sha256 63accc748eb174bf834c06b7ad45275dae39521821aabe8c55c90cfaf108d728
final.v: sha256 2f02edf55fd52230e984ae1a36ce40cbcd7e4e777ea63fbe61e60775c7e105c1
scan_chains.txt: sha256 d75bb53e55dcb518101108695f801715cbf4ba5b1a96f73bbae317288109dc89
