set clk_period 889
set ring_clk_period 10000
set crossings_asynchronous 1
source [file join [file dirname [info script]] sva_common.sdc]

# CASE ANALYSIS
# Memory BIST at speed: scan and test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The BIST select register is left free, as in func: a constant on it would
# also take out its own at-speed paths into the framer and the sequencer.

source [file join [file dirname [info script]] sva_budgets.sdc]
