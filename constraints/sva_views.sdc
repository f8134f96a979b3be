set clk_period 889
set ring_clk_period 10000

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_clk_period [get_ports ring_clk]
set_propagated_clock [all_clocks]

# No uncertainty here: the top that reads the timing views applies its own,
# and a figure set here would be counted twice.

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only, so they get twice the margin.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]

# PORT ELECTRICAL
# As sign-off's, except that the clock ports have no driving cell:
# write_timing_model would count its delay (about 25 ps) into every arc.
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {clk ring_clk}} { lappend data_inputs $port }
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $data_inputs
set_load 4 [all_outputs]
set_load 4 [all_inputs]
