set clk_period 889
set ring_clk_period 10000
set crossings_asynchronous 1
source [file join [file dirname [info script]] sva_common.sdc]

# CASE ANALYSIS
# Mission mode: scan and test logic held off
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
# The BIST select register is left free. It changes at an accepted BIST start
# and at bist_done, so its paths (bist_running into the framer, the
# sequencer, bist_ce and the collar selects) are at-speed paths, and both
# collar inputs of each memory are timed with it.

source [file join [file dirname [info script]] sva_budgets.sdc]
