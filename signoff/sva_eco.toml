# Release 1.2: the clamp counts added by a functional ECO on the release 1.1
# layout (eco/). The RTL, bench and limits are those of signoff/sva.toml;
# the layout is the patched base, and equiv compares it with the synthesis of
# RTL 1.2.
include = "signoff/sva.limits.toml"
design = "design.json"

[files]
synth = "build/eco/reference/1_synth.v"
odb = "build/eco/final.odb"
gds = "build/eco/final.gds"

# The base is release 1.1 as its own commit rebuilds it (make base). The
# patch may add cells and wires, but no base cell moves or goes, and the
# pins, their order, the outline and the clock tree stay. The check leaves
# fill out, so fill that the patch took out and put back needs no exception.
[frozen]
start = "build/base/src/build/flow/final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = ["u_range.u_clamp_count.*", "u_azimuth.u_clamp_count.*", "u_range.g_lane*.u_lane.clamp_*", "u_azimuth.g_lane*.u_lane.clamp_*", "u_ring.clamps_q*", "u_ring.count_*", "u_ring.range_snapshot_q*", "u_ring.azimuth_snapshot_q*"]
reason = "the new flops of the clamp counts join the clock tree on existing leaf nets, as the ECO adds them"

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
built = "build/eco-views/sva.lef"

[[rebuilt]]
committed = "views/sva_*.lib"
built = "build/eco-views/sva_*.lib"

# ECO BUDGETS
# Cells added under 1.5% of the release 1.1 block's 68,535 placed cells,
# fill aside, and nets routed again under 5% of its 69,090 signal nets
[[goal]]
figure = "cells_added"
max = 1028

[[goal]]
figure = "nets_rerouted"
max = 3454
