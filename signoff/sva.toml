include = "signoff/sva.limits.toml"
design = "design.json"

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/sva_func.sdc", "constraints/sva_scan.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/sva_mbist.sdc", "constraints/sva_scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sva_shift.sdc"]

# Stuck-at capture: test_mode 1, scan_en 0, both clocks from the tester at
# 10 ns. Like shift, it reads no scan SDC: that file bounds scan_in to 5 ns
# from the port, on top of the 5 ns input delay that every port has here,
# and so failed every scan_in path by up to 353 ps at SS on the release 1.1
# build. The 10 ns clock and the port budget bound those paths instead, and
# the lockup latch is timed with hold, both clocks being in phase.
[[mode]]
name = "capture"
sdc = ["constraints/sva_capture.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement; scan_en only opens the clock gates for shift"

[[allow]]
what = "latch"
names = ["scan_lockup_latch"]
reason = "lockup latch between the ring_clk flops and the clk flops where one scan chain holds both"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.config_request_q*", "u_ring.status_request_q*", "u_ring.config_ack_q*", "u_ring.status_ack_q*", "u_ring.update_pending_q*"]
reason = "single-bit handshake levels into two-flop synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_ring.config_bus_q*", "u_ring.status_bus_q*", "u_ring.count_bus_q*"]
reason = "buses held stable under the four-phase handshake and taken on the synchronized acknowledge or request"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
reason = "asynchronous reset pins, each synchronized by two flops in its own domain"

# The LEF and Liberty committed under views/ at a release, held to the ones
# that make views-build writes from the final database (make signoff builds
# them first).
[[rebuilt]]
committed = "views/sva.lef"
built = "build/views/sva.lef"

[[rebuilt]]
committed = "views/sva_*.lib"
built = "build/views/sva_*.lib"
