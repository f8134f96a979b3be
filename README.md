# sva: spatially variant apodization engine

`sva` suppresses sidelobes in focused SAR imagery for a spaceborne payload
processor. It takes complex samples at two per cycle on a 1.125 GHz core clock,
runs a range pass along each line and an azimuth pass across lines (each pass
solves the SVA weight w = -Re(g s*)/|s|^2 in closed form, clamps it to
[0, wmax] and outputs g + w s), and sends the result to the frame-buffer fabric
as azimuth-major tiles of 4 lines by 32 samples. Configuration and status
travel on the payload's 8-bit register ring at 100 MHz. It is one flat ASAP7
block with 18 SRAM macros (10 fakeram_256x64 line-buffer macros, 8
fakeram_256x128 transpose macros), built from hand-written SystemVerilog with
the project's own Yosys and OpenROAD scripts.

![Placed design](runs/placed.png)

The picture is the placed design (`make place`, commit 5d13867): the macro
row along the north, line-buffer banks at the west and transpose strips at the
east, collars in the channels between facing pin edges, and the solver arrays
in the south band over the stream pins.

**Status: not signed off.** A first routed layout and GDS exist, and the
whole sign-off has run on them once: SIGNOFF FAIL, with 21 checks passing and
the misses listed in `signoff/pending` (runs/backend_route.rst). The function
groups of sign-off (`lock`, `design`, `bench`, `coverage`, `mutants`) pass in
CI, and the early sign-off on the placed database passes every check it runs.
The RTL is not frozen yet.

## Targets and measured results

Figures name their run. Timing at placement is at the
slow corner (SS, 0.63 V, 100 C) with placement parasitics, ideal clocks, 5%
derate, 10% on the macros and 27 ps uncertainty; the macros have a typical
Liberty view only, so any figure through them is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS with OCV | placed +10.5 ps (ideal clocks); routed +71.3 ps in the flow; sign-off -785 ps on scan-in paths into SI pins | runs/rtl_place.rst, runs/backend_route.rst | open |
| Hold at SS and FF | 8 ps uncertainty | routed -59.5 ps (SS), -47.4 ps (FF) in the flow; sign-off -165 ps, 72 endpoints at FF | runs/backend_route.rst | open, ECO not run |
| Ring clock | 10 ns, asynchronous | placed +4,344 ps | runs/rtl_place.rst | met at placement |
| Throughput | 2 samples a cycle, frame period (L + N) S / 2 | 525,312 cycles for 1,024 x 1,024, N = 2: overhead 0 | bench `test=workload` | met |
| MBIST | March C- on 18 macros within 6,000 cycles | 2,613 cycles, ring write to `bist_done` | bench `test=bist` | met |
| Lane latency | at most 18 cycles | 15 at P = 10 (16 at P = 12) | `rtl/sva_solver_array.sv` | met |
| Utilization | 54% at floorplan, 2:1 outline | 54.08%, die 328.32 x 164.16 um | `make floorplan` | met |
| South edge | fabric port order, pin for pin | 136 pins on M5 at 0.960 um, order checked | `make check-place` | met; M5.W.3 DRC on the pins open |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | `make own-placed`, routed run | met |
| Scan | 16 chains within 10% | 16 chains of 785 or 786 flops, shift simulated through all | `make check-stitch`, `own-scan` on the clock-tree netlist | met (not yet on the routed netlist) |
| Functional SRAM paths | at least 45 ps slack with collars | read 198.0 ps, write 371.0 ps at placement (estimate) | `make own-placed` | met at placement; routed figure open |
| Static IR drop | 3% per rail | 3.84% VDD, 4.19% VSS | sign-off `ir`, runs/backend_route.rst | open |
| Routing and DRC | no marker | 5 router markers; 299 deck markers on pin width and grid vias | sign-off `routing`, `drc` | open |
| Cells | about 48,000 placed (estimate) | 61,926 placed; 74,019 routed with 8,736 hold buffers | runs/sizing.rst | over |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, misses in `signoff/pending` | runs/backend_route.rst | open |

The routed figures come from the placement of commit 5d13867 with the back-end
stages of commit 13f4064; the RTL has changed once since (commit 1884d5b,
reset of the solver tags' flush bit and of the output flags), so the routed
layout is one RTL change behind the tree and the next run starts from
synthesis.

The cell count is about 30% over the plan's estimate even at the smallest
operand precision, P = 10, chosen because it comes nearest; runs/sizing.rst
gives the count at P = 10 and 12 and the projection.

## Known weaknesses

- Three mutants of the sign-off draw survive the bench (27 of 30 caught, 1
  proved equivalent; 20 of 20 in control logic). Two change no port value by
  our reading of the RTL: an inverted test enable of a collar's bypass clock
  gate only clocks a register that is read in test mode alone, and an inverted
  BIST background register in one collar inverts both the written and the
  expected data. The third, a carry term of the range lane's rounding adder
  stuck at 0, has not been analysed to the end.
- No bench run uses `test_mode` or `scan_en`; the collar bypass is exercised
  only by the scan shift script, and the two lines that drive it are the only
  RTL lines the bench leaves uncovered.
- Figures through the macros rest on their typical-only Liberty view and are
  estimates.

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, KLayout, Python 3 with pytest (CI installs
Debian's `python3-pytest`), and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's self-test (`model/test_sva_model.py`), checks that the
committed cases regenerate exactly, the solver-level comparison
(`tests/solver/run.sh`), `signoff run signoff/sva.toml --only
lock,design,bench,coverage,mutants`, the flow through placement, the floorplan and SDC
checks with their negative cases, `signoff run --early` on the placed
database, and the project's own checks on the placed design (four-state reset
simulation, SLVT share, SRAM path slack), each with a negative case.

Other targets: `make cases` regenerates `tests/cases/` from the model;
`make synth floorplan scan pdn place stitch cts global-route route gds` run
the flow stages into `build/flow/` (`THREADS` pins the thread count, 8 by
default); `make signoff-full` runs the whole sign-off on the routed block, and
`make -f mk/own_checks.mk own-checks` the project's own checks on it, among
them the scan shift simulation through all 16 chains.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification and plan), `interface.rst` (ports, ring, registers), `design_review.rst`, `flow.rst` |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the bit-exact Python model, its self-test and the case generator |
| `tests/` | generated cases (`tests/cases/`) and the solver-level comparison (`tests/solver/`) |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`) and the flow's SDC |
| `flow/`, `scripts/` | flow stages and own checks |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and the table of runs |
