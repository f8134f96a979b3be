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

The picture is the routed block after the ECO stage, run 2 of
runs/backend_eco.rst (drawn by `make routed-image`): the macro row along the north, line-buffer banks
at the west (each bank's lower macro 0.48 um below the upper one) and
transpose strips at the east, collars in the channels between facing pin
edges, and the solver arrays in the south band over the stream pins. Fill
and decap cells cover the free rows.

**Status: not signed off.** The RTL is frozen (doc/plan.rst, "RTL freeze").
`make signoff RECORD=1` in a fresh clone of commit 81ae691 built the block
from synthesis to `final.gds` through the ECO stage (1 hour 46 minutes on 8
threads), ran the whole sign-off in all three modes at SS, TT and FF with
extracted parasitics, and ran the project's own checks
(runs/backend_eco.rst, run 1). The ECO stage was then changed (memory clock
drivers, a second slew repair) and run again in that clone with the
sign-off and own checks (commit b97aa8f, run 2): SIGNOFF FAIL with 25
checks passing; `electrical` failed only on its `signoff/pending` row, which
had nothing left under it and is removed, and `slack` is open on hold at
FF: -1.7 ps on 1 endpoint in func and mbist and -1.8 ps on 2 in shift.
Setup, port skew, clock-pin and signal slew, IR drop, DRC and LVS pass. A
third run repaired hold to 20 ps in the ECO stage (commit c722c44): func
and mbist came to -0.2 ps at FF, but shift to -38.5 ps on 38 endpoints
(sign-off), with about 9,000 more cells; that change is taken back, and the flow
is again run 2's. The project's own checks on run
2's routed block all pass. The function groups of sign-off pass in CI, as does the early
sign-off on the placed database.

## Targets and measured results

Figures name their run. "Run 2" is run 2 of runs/backend_eco.rst: the flow
of commit b97aa8f from a clean checkout (every stage before the ECO of
commit 81ae691, which is the same), sign-off output in `build/signoff/full`,
figures in `runs/signoff.csv`. Timing there is sign-off's, on extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, with 5% derates, 10% on the
memories and 27 ps / 8 ps uncertainty. The memories have a typical Liberty
view only, so every figure through them is an estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS with OCV | +9.1 ps worst setup at SS (a path through a memory: estimate); met in every mode and corner | run 2 | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +11.2 ps (SS), +7.7 ps (TT); -1.7 ps at FF on 1 endpoint in func and mbist, -1.8 ps on 2 in shift | run 2 | open |
| Ring clock | 10 ns, asynchronous | met in every mode and corner | run 2 | met |
| Port flops | within 5% of the period (44.45 ps) of their mean, each corner | 38.9 ps at SS | run 2 | met |
| Clock-pin slew | 60 ps at TT | 45.8 ps | run 2 | met |
| Signal slew | 320 ps | no pin over | run 2 | met |
| Throughput | 2 samples a cycle, frame period (L + N) S / 2 | 525,312 cycles for 1,024 x 1,024, N = 2: overhead 0 | sign-off `bench`, `goals` | met |
| MBIST | March C- on 18 macros within 6,000 cycles | 2,613 cycles, ring write to `bist_done` | sign-off `bench` | met |
| Lane latency | at most 18 cycles | 15 at P = 10 (16 at P = 12) | `rtl/sva_solver_array.sv` | met |
| Utilization | 54% at floorplan, 2:1 outline | 54.08%, die 328.32 x 164.16 um | own `check_floorplan` on `final.odb`, run 2 | met |
| South edge | fabric port order, pin for pin | 136 pins on M5 at 0.960 um, order checked on `final.odb` | own `check_floorplan`, run 2 | met |
| SLVT share | at most 25% of cells | 0% (LVT and RVT only) | own `check_slvt` on `final.odb`, run 2 | met |
| Scan | 16 chains within 10% | 16 chains of 785 or 786 flops; shift simulated through all 16 on `final.v` | own `check_floorplan`, `scan_flush.py`, run 2 | met |
| Functional SRAM paths | at least 45 ps slack with collars, SS, extracted | read 93.3 ps, write 262.5 ps (estimate) | own `check_sram_paths.tcl` on `final.spef`, run 2 | met |
| Static IR drop | 3% per rail | 0.94% (estimate: memory power from the limits) | sign-off `ir`, run 2 | met |
| Routing and DRC | no marker | 0 router markers; 0 deck markers judged | sign-off `routing`, `drc`, run 2 | met |
| LVS | layout against netlist | met (metal traced to cell pins; ASAP7 has no device deck) | sign-off `lvs`, run 2 | met |
| Cells | about 48,000 placed (plan's estimate) | 61,122 synthesized; 74,020 placed with the macros | sign-off `size`, runs/sizing.rst | over (P = 10 kept, DR-8) |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: hold at FF open (`slack`); `electrical` failed only on its removed pending row; 25 checks pass | run 2 | open |

The first routed run (runs/backend_route.rst) is superseded; its routed
slack figures (+71.3 ps setup, -59.5 ps hold) were timed without wire
parasitics, an error of the flow's extraction that the second routed run
(runs/backend_signoff.rst, signed off without the ECO) found and fixed
(doc/flow.rst, "Routing").

## Known weaknesses

- One mutant of the sign-off draw survives the bench (29 of 30 caught, 1
  proved equivalent, 20 of 20 in control logic, in sign-off `mutants` with
  the `test=scan` run). It inverts the test enable at the SE pin of the
  bypass clock gate in line-buffer collar 2, so the bypass register is also
  clocked while `test_mode` is low. The read data then differs only in the
  first cycle after `test_mode` rises. The interface document makes
  `test_mode` a static pin and the specification does not say what the
  bypass holds when test mode is entered, so no bench check can tell the
  two apart. `tests/formal/run.sh` proves the mutant collar equal to the
  original at `rdata` and `fail` while `test_mode` keeps its first value,
  and finds the counterexample when `test_mode` may change. In the proof a
  one-word memory stands in for the macro. `make ci` runs the script
  (`make formal`).
  The other two former survivors are caught. March C- must leave every macro
  word at zero in `test=bist` and `test=scan`, which the inverted background
  register of line-buffer collar 6 breaks with 256 words of ones. The `scan`
  case carries a range triplet whose rounding needs the carry that the
  stuck term of range lane 1 drops (`ROUNDING_CARRY` in
  `model/make_cases.py`, also among the solver vectors).
- `test=scan` drives `test_mode` and `scan_en` at RTL: shift and capture,
  BIST in test mode (every collar fails, because each read returns the
  bypass with the read's address and `ce` folded in), a frame in test mode,
  and a check that no macro is enabled and no word changes in test mode. The
  chains are stitched only in the layout, so at RTL the shift just opens the
  clock gates, and the chains themselves are exercised only by the scan
  shift script. The data of the frame in test mode is checked only to differ
  from the functional output, because the bypass follows the units' write
  registers cycle by cycle, which the specification does not fix. The whole
  sign-off, whose `gatesim` runs it on both netlists, has not been run since
  `test=scan` was added.
- Figures through the macros rest on their typical-only Liberty view and are
  estimates.
- The ECO stage (`flow/eco.tcl`) routes the whole block again (about 40
  minutes): an incremental detailed route that kept the unchanged nets'
  wires stopped with DRT-1231 twice. Its repairs time the nets they create
  on placement estimates, not on wires, and hold repaired to 10 ps lost 11.8
  ps to routing at FF (runs/backend_eco.rst, run 2). A 20 ps margin gave
  4,325 hold buffers, stopped short of it (RSZ-0064) on scan paths between
  two transpose collars, and left shift at -38.5 ps at FF (run 3); it was
  taken back. A failed ECO stage falls back to the routed
  database (`flow/eco_keep.tcl`), so `make signoff` still reaches the GDS;
  its log and `reports/9_eco.rpt` say so.
- The memories' clock leads fall short of the planned 40 ps: the tree's
  delay rounds put a `BUFx2` at each memory clock pin, which overshoots,
  and transposes 4 to 7 came 70 to 100 ps after the other memories. The ECO
  stage sizes those buffers to balance each memory's read and write slack
  (runs/backend_eco.rst); the tree stage itself is unchanged.
- The leaf split of the clock tree stage (`flow/cts.tcl`) repeats the code of
  `flow/clock_leaf.tcl`, which the ECO stage uses; the routed run was built
  with that copy.
- The routed block holds 74,020 cells with the macros (run 2), against the plan's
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
ECO stage. A full build, sign-off and own checks took 2 hours 14 minutes on
8 threads from a clean checkout (runs/backend_eco.rst, run 1).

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
