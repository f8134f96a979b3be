set clk_period 889
set ring_clk_period 10000
set crossings_asynchronous 0
source [file join [file dirname [info script]] sva_common.sdc]

# No case analysis here. With scan_en, test_mode and the BIST select left
# free, repair sees the scan enable tree, the shift paths and both collar
# paths. The mode SDCs hold test_mode and scan_en constant.

source [file join [file dirname [info script]] sva_budgets.sdc]

# scan_en and test_mode change only in shift mode, where both clocks run at
# 10 ns and these pins have 5 ns. Their fan-out is bounded to that here
# instead of to half of the functional period.
set_max_delay 5000 -from [get_ports {scan_en test_mode}]
