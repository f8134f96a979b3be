read_db $::env(CHECK_DESIGN)
write_verilog $::env(NETLIST_OUT)
