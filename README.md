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

The picture is the routed block of run 11 (below: run 10's clean-checkout
build of commit 1f6dc5c through the route stage, with the ECO stage of
commit 1c4f8e8), drawn by `flow/image.py` as
`make routed-image` does: the macro row along the north, line-buffer banks
at the west (each bank's lower macro 0.48 um below the upper one) and
transpose strips at the east, collars in the channels between facing pin
edges, and the solver arrays in the south band over the stream pins. Fill
and decap cells cover the free rows.

**Status: signed off by `signoff` (SIGNOFF PASS on run 11, and release
1.0 on run 8), with the project's own clock tree check open at FF on two
memory leads.** The RTL is frozen (doc/plan.rst, "RTL freeze"). The last
whole run from a clean checkout is run 10 (runs/backend_run10.rst: commit
1f6dc5c, `make gds THREADS=12` from synthesis to the GDS). Run 11
(runs/backend_run11.rst) is that clone brought to commit 1c4f8e8, whose
only flow change is the ECO stage: `make gds THREADS=12` rebuilt the ECO
stage and the GDS alone (the stages are stamped by the content of their
inputs), then the views were built from it and committed (commit 6096a96)
and `make signoff RECORD=1 THREADS=12` ran on the same build at that
commit. Its ECO stage ended after two full-route passes with no setup,
hold, slew or capacitance violation, and sign-off gave SIGNOFF PASS with 29
checks, `lock` and `rebuilt` among them. The `make signoff` target itself
exited 2: every own check passed but the clock tree check, which now meets
its insertion and skew limits at both corners (latest register 438.2 ps,
spread 89.9 ps at SS) and all 18 memory leads at SS, and fails at FF on
line buffer 5 (12.9 ps) and transpose 7 (11.4 ps) against 15 ps; it
stands in `signoff/pending` with its causes (runs/backend_run11.rst,
"Clock tree on the final layout"). Run 12 (runs/backend_run12.rst) tried
commit cf0e9fe's ECO stage, which planned the memory leads again in each
later pass, on the same routed block: it ended its second pass with five
leads outside the window and stopped in its third with an OpenROAD crash
(signal 11), giving no layout; that change was taken out again, and
`flow/eco.tcl` is run 11's. Release 1.0 (tag `release-1.0`,
doc/release.rst) is run 8's build of commit 9f56b6a; runs 10 and 11 have
not been released. The function groups of sign-off and the early sign-off
on the placed database pass in CI.

## Targets and measured results

Figures name their run. "Run 11" is runs/backend_run11.rst (run 10's
clean-checkout build of commit 1f6dc5c through the route stage, the ECO
stage of commit 1c4f8e8; sign-off at commit 6096a96), whose figures are in
`runs/signoff.csv`; "run 10" is runs/backend_run10.rst (commit 1f6dc5c
from a clean checkout); "run 8" is runs/backend_run8.rst
(commit 9f56b6a, release 1.0). Timing is
sign-off's, on extracted parasitics, at SS (0.63 V, 100 C), TT and FF, with
5% derates, 10% on the memories and 27 ps / 8 ps uncertainty. The memories
have a typical Liberty view only, so every figure through them is an
estimate.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS with OCV | setup +19.1 ps at SS (func and mbist), +667.4 ps (shift) | run 11 | met |
| Hold at SS, TT and FF | 8 ps uncertainty | +11.4 ps (SS), +13.6 ps (TT), +8.7 ps (FF) | run 11 | met |
| Ring clock | 10 ns, asynchronous | met in every mode and corner | run 11 | met |
| Port flops | within 5% of the period (44.45 ps) of the mean clock latency, each corner | 33.9 ps at SS, 0 of 219 over; 26.7 ps at TT; 22.3 ps at FF | run 11 | met (run 10: 26.2 ps at SS) |
| Clock-pin slew | 60 ps at TT | 49.3 ps, no pin over | run 11 | met |
| Signal slew and load | 320 ps, Liberty loads | no pin over | sign-off `electrical`, run 11 | met |
| Throughput | 2 samples a cycle, frame period (L + N) S / 2 | 525,312 cycles for 1,024 x 1,024, N = 2: overhead 0 | sign-off `bench`, `goals`, run 11 | met |
| MBIST | March C- on 18 macros within 6,000 cycles | 2,613 cycles, ring write to `bist_done`; March C- passes on the final netlist (`gatesim`) | sign-off `bench`, `gatesim`, run 11 | met |
| Lane latency | at most 18 cycles | 15 at P = 10 (16 at P = 12) | `rtl/sva_solver_array.sv` | met |
| Utilization and outline | 54% at floorplan, 328.32 x 164.16 um | 54.08% at floorplan, die 328.32 x 164.16 um (`goals`) | sign-off `goals`, own `check_floorplan`, run 11 (floorplan of run 10) | met |
| South edge | fabric port order, pin for pin | 136 pins on M5 at 0.960 um, order checked on `final.odb` | own `check_floorplan`, run 11 | met |
| SLVT share | at most 25% of cells | 0 of 68,535 cells (LVT and RVT only) | own `check_slvt`, run 11 | met |
| Scan | 16 chains within 10% | 16 chains of 785 or 786 flops; 256 alternating and 256 random bits flushed through all 16 on `final.v` | own `check_floorplan`, `scan_flush.py`, run 11 | met |
| Functional SRAM paths | at least 45 ps slack with collars, SS, extracted | read 164.7 ps, write 177.7 ps (estimate) | own `check_sram_paths.tcl`, run 11 | met |
| Clock tree | limits of doc/plan.rst, "Clock tree" | SS: latest register 438.2 ps (460), spread 89.9 ps (110), memory leads 23.7 to 54.2 ps (all inside 15 to 65); FF: 256.0 ps (290), 51.6 ps (80), leads 11.4 to 28.2 ps (line buffer 5 at 12.9 ps and transpose 7 at 11.4 ps under 15) | own `check_clock_tree.tcl`, run 11 | open at FF on 2 leads (run 10: 468.2 ps, 144.8 ps, 3 and 8 leads outside) |
| Static IR drop | 3% per rail | 0.97% (estimate: memory power from the limits) | sign-off `ir`, run 11 | met |
| Routing and DRC | no marker | 0 router markers; 0 deck markers judged | sign-off `routing`, `drc`, run 11 | met |
| LVS and equivalence | layout against netlist, netlist against RTL | met (metal traced to cell pins; ASAP7 has no device deck) | sign-off `lvs`, `equiv`, run 11 | met |
| Cells | about 48,000 placed (requirements' estimate) | 61,122 synthesized; 68,535 placed with the macros | sign-off `size`, `placement`, run 11 | over (P = 10, doc/plan.rst, "Sizing") |
| Hold buffers | under about 3,000 (plan) | 2,147 at the tree stage, 412 at global route (run 10's), 484 in the two ECO passes: 3,043 (run 10: 3,105) | runs/backend_run11.rst | over by 43 |
| Power | (estimate) | 167.3 mW at TT on the workload | sign-off `power`, run 11 | \- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in the recorded `make signoff`; release 1.0: SIGNOFF PASS with `--release` on run 8's build | run 11; run 8, doc/release.rst | met |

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
  registers cycle by cycle, which the specification does not fix. Sign-off's
  `gatesim` runs it on the synthesized and the final netlist.
- Figures through the macros rest on their typical-only Liberty view and are
  estimates.
- No mode SDC times scan capture (`test_mode` 1, `scan_en` 0), so the capture
  paths, the collar bypass registers' outputs among them, are not timed in
  that state.
- Clock insertion is about 400 ps at SS at the tree stage (placement
  estimates), against the 300 ps that a `BUFx12` tree on M5 gives a block of
  this size: each solver array hangs about 4,000 flops on one clock gate,
  five buffer levels deep, and every other branch is padded to it. The
  spread of all `clk` registers at the tree stage is 96 ps, wider than the
  earlier tree's 77 ps (runs/clock_tree.rst).
- The memory clock leads move between the tree stage, global route, the
  route's extraction and the ECO's routes. The ECO stage plans them on the
  route's extraction at SS and at FF (delay buffers at the tap added or
  removed, the tree level that feeds the tap, and last the sizes of the
  tap and pin buffers; commit 1c4f8e8). On run 11, 16 of 18 ended inside 15
  to 65 ps at both corners; line buffer 5 and transpose 7 ended 14 ps at SS
  and 8 to 10 ps at FF below their plans, under 15 ps at FF (12.9 and 11.4
  ps). The plans counted a delay buffer at 24 ps where those at the taps
  take 28.5 ps on the mean at SS, and a tree level's gain without the load
  that the moved taps add to the upper net, which made them 16.5 ps later
  there (runs/clock_tree.rst, "What the lead plans missed on runs 11 and
  12"). Planning those leads again on each later
  pass's extraction (commit cf0e9fe) did not hold on run 12 and ended in
  an OpenROAD crash; it was taken out again (runs/backend_run12.rst).
- A new size of a memory's tap or pin buffer has the memory's long clock
  wire routed again, and on run 10 one such wire moved from M6 and M7 to M4
  and M5 and read 26 ps later at SS (runs/clock_tree.rst, "Why the ECO
  route moved the line buffers' leads"). The ECO stage therefore tries
  sizes last; two memories still took them on run 11.
- The ECO stage routes the whole block again in each pass (40.7 and 39.1
  minutes at 12 threads in run 11, two passes): its incremental detailed
  route took as long and stopped twice with DRT-1231 on unchanged flops in
  an earlier clean-checkout run, whose cause was not found
  (runs/backend_tree.rst, runs/eco_loop.rst). With setup repaired to a
  margin of 10 ps (commit f6742d4) the loop ended after its second pass in
  runs 7, 8, 10 and 11 (three in run 5).
- The ungated registers end behind the gated ones (run 11: 392.6 ps
  against 368.1 ps at SS on the final layout; run 10: 386.7 against 364.0
  ps). The spread of all `clk` registers meets its limit (89.9 ps at SS
  against 110 ps), but the farthest port flop now stands 33.9 ps after the
  mean at SS (run 10: 26.2 ps; limit 44.45 ps).
- Run 11 is not a run from a clean checkout end to end: its stages through
  the route stage are run 10's build of commit 1f6dc5c, which make kept
  because their inputs' content is unchanged, and only the ECO stage and
  the GDS were rebuilt at commit 1c4f8e8.
- P = 10 is the smallest value the plan allows, and the block is larger than
  the requirements' estimate of about 48,000 placed cells (doc/plan.rst,
  "Sizing").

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
(`tests/solver/run.sh`), the formal proof of the collar's bypass gate
(`tests/formal/run.sh`, with its own failing case), `signoff run
signoff/sva.toml --only lock,design,bench,coverage,mutants`, the flow through
placement, the floorplan and SDC checks with their negative cases, `signoff
run --early` on the placed database, and the project's own checks on the
placed design (four-state reset simulation, SLVT share, SRAM path slack),
each with a negative case. The first four and sign-off's function level
form one group, the flow to placement and the checks on it another, and
the two groups run side by side (each line of the log tagged `[tests]` or
`[flow]`). It took 11 minutes 15 seconds in a clean clone of commit
717e2eb with an empty `HOME` on an otherwise idle machine, 13 minutes 46
seconds for commit d9de704 beside an ECO stage at 12 threads, 18 minutes
19 seconds for commit 351af9b on an idle machine, and 18 minutes
3 seconds for commit 1f6dc5c beside a flow run at 12 threads (`.ci/run`
under `nice`); run one after the other, the groups took 28 minutes 37 seconds on
an idle machine (commit f58c5c5), of which sign-off's `mutants` took
about 7.

Other targets: `make cases` regenerates `tests/cases/` from the model;
`make synth floorplan scan pdn place stitch cts global-route route eco gds`
run the flow stages into `build/flow/` (`THREADS` pins the thread count, 8 by
default). `make signoff` builds everything up to `final.gds` from the
committed files, builds the views, runs `signoff run signoff/sva.toml` on it
(`RECORD=1` adds `--record`, which writes `runs/signoff.csv`), and, side by
side with it, the project's own checks on the routed block (`own-final`,
whose output goes to `build/flow/logs/own_final.log` and is shown at the
end): the floorplan, pin order and chain
check on `final.odb` with the negative cases of the pin and chain checks, the
scan shift simulation through all 16 chains of `final.v`, the four-state
reset simulation of `final.v`, the SLVT share, the SRAM path slack at the
slow corner on `final.spef`, the clock-path slew check, and the clock tree
check (`scripts/check_clock_tree.tcl`: insertion and spread of every register
and memory clock pin at SS and FF, against the limits derived in
doc/plan.rst, "Clock tree"), each script with its negative case. `ECO=0`
keeps the routed database instead of running the ECO stage.

## Hand-off

`make views` writes the views of the block into `build/views/` from the
flow's final files (run `make gds` or `make signoff` first): `sva.gds`,
the final netlist `sva.v`, the scan chain description `sva_scan_chains.txt`,
the LEF abstract `sva.lef`, timing views `sva_ss.lib`, `sva_tt.lib` and
`sva_ff.lib`, the parasitics of each corner and the SDC of each mode. At a
release the LEF and Liberty are committed under `views/` (`make
views-update`, their generators named in them), and `make views-check` then
fails when a new build differs from them; sign-off's `rebuilt` check
holds them to the build as well (`[[rebuilt]]` in `signoff/sva.toml`, so
`make signoff` builds the views first). The committed ones are built
from the final database of run 11 (commit 6096a96; the LEF is the same as
release 1.0's, the Liberty files differ). `make views-integration`
times the committed views in a minimal top against the fabric's budgets
and checks the LEF's south pins against the fabric order (`make
views-integration-negative` shows it failing); on run 11's views it
passed with setup 49.4 ps and hold 30.7 ps at worst at SS, setup 218.2 ps
and hold 14.0 ps at FF (run 10's: 78.9 and 42.5 ps, 232.7 and 15.3 ps). Release 1.0's views (run 8, tag `release-1.0`)
gave 27.5 and 34.6 ps at SS, 201.4 and 20.0 ps at FF (doc/release.rst). The views, the modes,
the pins and the budgets are described in doc/integration.rst, the ring
registers and the BIST fail map in doc/ring_map.rst, and the release in
doc/release.rst.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | `plan.rst` (the specification and plan), `interface.rst` (ports, ring, registers), `ring_map.rst`, `integration.rst`, `release.rst`, `design_review.rst`, `flow.rst` |
| `rtl/` | the SystemVerilog, one module per file |
| `tb/` | the top-level testbench and the macro models |
| `model/` | the bit-exact Python model, its self-test and the case generator |
| `tests/` | generated cases (`tests/cases/`, the integration top in `tests/cases/integration/`), the solver-level comparison (`tests/solver/`) and the formal proof of the collar bypass gate (`tests/formal/`) |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`) and the flow's SDC |
| `flow/`, `scripts/`, `mk/` | flow stages, own checks and view scripts, and their make rules (`mk/views.mk` for the views) |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | run records and the table of runs |
