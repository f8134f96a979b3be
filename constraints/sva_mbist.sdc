set clk_period 889
set ring_clk_period 10000
source [file join [file dirname [info script]] sva_common.sdc]

# CASE ANALYSIS
# Memory BIST at speed: scan and test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# Memories on the BIST collar. The select flop has only QN, so the register
# at 1 is QN at 0.
set_case_analysis 0 [get_pins {u_bist.select_q$_*/QN}]

source [file join [file dirname [info script]] sva_budgets.sdc]
