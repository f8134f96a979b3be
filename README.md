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

![Routed design](runs/routed.png)

The picture is the routed block of the second routed run
(runs/backend_signoff.rst): the macro row along the north, line-buffer banks
at the west (each bank's lower macro 0.48 um below the upper one) and
transpose strips at the east, collars in the channels between facing pin
edges, and the solver arrays in the south band over the stream pins. Fill
and decap cells cover the free rows.

**Status: not signed off.** The RTL is frozen (doc/plan.rst, "RTL freeze").
The second routed run built the block with the make stages from synthesis
of the frozen RTL to `final.gds`, and `make signoff ECO=0 RECORD=1` ran the
whole sign-off in all three modes at SS, TT and FF with extracted
parasitics: SIGNOFF FAIL with 21 checks passing. `rtl`, `routing`, `ir`,
`drc` and `record` failed only because their `signoff/pending` rows (misses
of the first routed run) had nothing left to fail, and those rows are
removed. `slack`, `clocks` and `electrical` are open with small misses
(below, and in `signoff/pending`). The ECO stage is written to repair them,
but it does not yet finish: its detailed route stops with DRT-1231 (a pin of
an unchanged flop without an access point), so the routed database was
signed off as it stands. The project's own checks on the routed block
(`make own-final ECO=0`) all pass. The function groups of sign-off pass in
CI, as does the early sign-off on the placed database.

## Targets and measured results

Figures name their run. "Second routed run" is runs/backend_signoff.rst:
the flow of commit bd28a04 on the frozen RTL, with the routed database
signed off as it stands (`ECO=0`), sign-off output in `build/signoff/full`,
figures in `runs/signoff.csv`. Timing there is sign-off's, on extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, with 5% derates, 10% on the
memories and 27 ps / 8 ps uncertainty. The memories have a typical Liberty
view only, so every figure through them is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS with OCV | -19.4 ps on 2 endpoints (memory read into the BIST compare, estimate) in func and mbist; shift met | second routed run | open (ECO) |
| Hold at SS, TT and FF | 8 ps uncertainty | -9.8 ps (SS), -16.1 ps (FF) on 3 and 10 endpoints in func; 18 at FF in shift | second routed run | open (ECO) |
| Ring clock | 10 ns, asynchronous | met in every mode and corner | second routed run | met |
| Port flops | within 5% of the period (44.45 ps) of their mean, each corner | 50.9 ps at SS; 42.4 ps at TT; met at FF | second routed run | open (ECO) |
| Clock-pin slew | 60 ps at TT | 78.7 ps on 3 of 10,903 pins | second routed run | open (ECO) |
| Signal slew | 320 ps | 4 pins over at SS (worst 379 ps) | second routed run | open (ECO) |
| Throughput | 2 samples a cycle, frame period (L + N) S / 2 | 525,312 cycles for 1,024 x 1,024, N = 2: overhead 0 | sign-off `bench`, `goals` | met |
| MBIST | March C- on 18 macros within 6,000 cycles | 2,613 cycles, ring write to `bist_done` | sign-off `bench` | met |
| Lane latency | at most 18 cycles | 15 at P = 10 (16 at P = 12) | `rtl/sva_solver_array.sv` | met |
| Utilization | 54% at floorplan, 2:1 outline | 54.08%, die 328.32 x 164.16 um | `make signoff` (own `check_floorplan` on `final.odb`) | met |
| South edge | fabric port order, pin for pin | 136 pins on M5 at 0.960 um, order checked on `final.odb` | own `check_floorplan` | met |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | own `check_slvt` on `final.odb` | met |
| Scan | 16 chains within 10% | 16 chains of 785 or 786 flops; shift simulated through all 16 on `final.v` | own `check_floorplan`, `scan_flush.py` | met |
| Functional SRAM paths | at least 45 ps slack with collars, SS, extracted | read 96.4 ps, write 304.2 ps on the routed block (estimate) | own `check_sram_paths.tcl` on `final.spef` | met |
| Static IR drop | 3% per rail | 0.94% VDD, 0.91% VSS (estimate: memory power from the limits) | sign-off `ir` | met |
| Routing and DRC | no marker | 0 router markers; 0 deck markers judged on the 113 sampled windows | sign-off `routing`, `drc` | met |
| LVS | layout against netlist | met (metal traced to cell pins; ASAP7 has no device deck) | sign-off `lvs` | met |
| Cells | about 48,000 placed (plan's estimate) | 61,122 synthesized; 72,986 routed with 7,801 hold buffers | sign-off `size`, runs/sizing.rst | over (P = 10 kept, DR-8) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: slack, clocks, electrical open; the others pass or failed only on removed pending rows | second routed run | open |

The first routed run (runs/backend_route.rst) is superseded; its routed
slack figures (+71.3 ps setup, -59.5 ps hold) were timed without wire
parasitics, an error of the flow's extraction that this run found and
fixed (doc/flow.rst, "Routing").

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
- The ECO stage (`flow/eco.tcl`) has not yet finished on this block: its
  detailed route stopped twice with DRT-1231 on pins of unchanged flops
  beside new cells. Without `ECO=0` a failed ECO stage falls back to the
  routed database (`flow/eco_keep.tcl`), so `make signoff` reaches the GDS;
  its log and `reports/9_eco.rpt` say so. Its port-flop balance, clock leaf
  split and repair were seen to work on the database up to the router.
- The memories' clock leads fall short of the planned 40 ps (2 to 48 ps,
  two transposes trail by 13 ps): the delay rounds at the memory clock pins
  overshoot. The hold buffers came to 7,801.
- The leaf split of the clock tree stage (`flow/cts.tcl`) repeats the code of
  `flow/clock_leaf.tcl`, which the ECO stage uses; the routed run was built
  with that copy.
- The routed block holds 72,986 cells with the macros, against the plan's
  estimate of about 48,000 (runs/sizing.rst); P = 10 is the smallest value the
  plan allows.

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
`make synth floorplan scan pdn place stitch cts global-route route eco gds`
run the flow stages into `build/flow/` (`THREADS` pins the thread count, 8 by
default). `make signoff` builds everything up to `final.gds` from the
committed files, runs `signoff run signoff/sva.toml` on it (`RECORD=1` adds
`--record`, which writes `runs/signoff.csv`), and then the project's own
checks on the routed block (`own-final`): the floorplan, pin order and chain
check on `final.odb` with the negative cases of the pin and chain checks, the
scan shift simulation through all 16 chains of `final.v`, the four-state
reset simulation of `final.v`, the SLVT share, the SRAM path slack at the
slow corner on `final.spef` and the clock-path slew check, each script with
its negative case. `ECO=0` keeps the routed database instead of running the
ECO stage. A full build and sign-off take about two and a half hours on 8
threads.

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
