# SCAN CHAINS
# The chains are stitched after placement, together with the lockup latch.
# On a placed database before stitching, scan_in has no load and the latch
# does not exist, and the lines below are left out: the latch stands for the
# chains.
if {[llength [get_cells -quiet scan_lockup_latch]]} {
  # SCAN PORTS
  # scan_in reaches only SI pins, which take data in shift mode alone, where
  # the clocks run at 10 ns and the ports have 5 ns. Bounded like scan_en.
  set_max_delay 5000 -from [get_ports {scan_in[*]}]

  # LOCKUP LATCH
  # The latch passes the last ring_clk flop of its chain on to the first clk
  # flop. That path carries shift data only, and in shift both clocks come
  # from the tester at 10 ns, where sva_shift.sdc times it with hold. Here the
  # clocks are unrelated, so it is bounded to half the shift period and not
  # checked for hold.
  set_max_delay -ignore_clock_latency 5000 -from [get_cells scan_lockup_latch] -to [get_clocks clk]
  # No hold check between the unrelated clocks (see above)
  set_false_path -hold -from [get_cells scan_lockup_latch] -to [get_clocks clk]
}
