# sva: spatially variant apodization engine

`sva` suppresses sidelobes in focused SAR imagery for a spaceborne payload
processor. It takes complex samples at two per cycle on a 1.125 GHz core clock,
runs a range pass along each line and an azimuth pass across lines, and sends
the result to the frame-buffer fabric as azimuth-major tiles of 4 lines by 32
samples. Each pass solves the SVA weight w = -Re(g s*)/|s|^2 in closed form,
clamps it to [0, wmax] and outputs g + w s. Configuration and status travel on
the payload's 8-bit register ring at 100 MHz. It is one flat ASAP7
block with 18 SRAM macros (10 fakeram_256x64 line-buffer macros, 8
fakeram_256x128 transpose macros), built from hand-written SystemVerilog with
the project's own Yosys and OpenROAD scripts.

![Routed design](runs/routed.png)

The picture is the routed block of run 14, drawn by `make routed-image`
(the floorplan is described in doc/flow.rst, "Floorplan").

## Status

The figures in this README come from run 14 (runs/backend_run14.rst): commit
a35e258 built from synthesis to the GDS in a clean checkout, and signed off
at commit a37d61c, whose changes against a35e258 are the bench, documents and
the committed views. The layout holds the RTL as it stands: the clamp counts
(registers 0x15 to 0x1A), the port handshakes masked by the synchronized
resets, and COMMIT.COPYING counted from the accepted commit. Sign-off gave
SIGNOFF PASS with 29 checks in all four modes (func, mbist, shift and
capture), `lock` and `rebuilt` among them; the crossing hold checks stand in
shift, capture and the flow, and `u_bist.select_q` is timed at 889 ps in
func and mbist. The project's own clock tree check is open: at SS the clock
lead of transpose memory 6 is 65.1 ps, 0.1 ps above its window of 15 to 65
ps, so `make signoff` exits with an error, and the miss stands in
`signoff/pending`. The cell count and the hold buffers exceed their
estimates (table below). The runs are listed in runs/README.rst.

Run 14 is the build of release 1.2 (doc/release.rst), and `make release`
on it gave SIGNOFF PASS with its release bars.

## Targets and measured results

Every figure is run 14's unless its cell names another source, and sign-off's
figures are in `runs/signoff.csv`. Timing is sign-off's, on extracted
parasitics, at SS (0.63 V, 100 C), TT and FF, with 5% derates, 10% on the
memories and 27 ps / 8 ps uncertainty. The memories have a typical Liberty
view only, so every figure through them is an estimate.

| Target | Required | Measured | Check | State |
|---|---|---|---|---|
| Core clock | 889 ps at SS with OCV | setup +12.2 ps at SS (func and mbist, `u_bist.select_q` free), +305.6 ps (shift and capture) | sign-off | met |
| Hold at SS, TT and FF | 8 ps uncertainty, every mode | +7.5 ps (SS), +7.1 ps (TT), +3.2 ps (FF), in every mode | sign-off | met |
| Scan capture | timed at SS, TT and FF (`test_mode` 1, `scan_en` 0, 10 ns) | setup +305.6 ps, hold +7.5 ps at SS and +3.2 ps at FF; the 63 `ring_clk` to `clk` crossing endpoints timed for hold (+118.6 ps at SS, +29.4 ps at FF); every capture hold endpoint under 30 ps seen by the flow's repair with the same slack | sign-off, own `report_capture.tcl` | met |
| Ring clock | 10 ns, asynchronous | met in every mode and corner | sign-off | met |
| Port flops | within 5% of the period (44.45 ps) of the mean clock latency, each corner | 38.9 ps at worst | sign-off `clocks` | met |
| Clock-pin slew | 60 ps at TT | 47.8 ps | sign-off `clocks` | met |
| Signal slew and load | 320 ps, Liberty loads | no pin over | sign-off `electrical` | met |
| Throughput | 2 samples a cycle, frame period (L + N) S / 2 | 525,312 cycles for 1,024 x 1,024, N = 2 (overhead 0) | sign-off `bench`, `goals` | met |
| MBIST | March C- on 18 macros within 6,000 cycles | 2,613 cycles from ring write to `bist_done`, and March C- passes on the final netlist | sign-off `bench`, `gatesim` | met |
| Lane latency | at most 18 cycles | 15 at P = 10 (16 at P = 12), from the RTL, not from a run | `rtl/sva_solver_array.sv` | met |
| Utilization and outline | 54% at floorplan, 328.32 x 164.16 um | 54.49% at floorplan, die 328.32 x 164.16 um | sign-off `goals`, own `check_floorplan` | met |
| South edge | fabric port order, pin for pin | 136 pins on M5 at 0.960 um, order checked on `final.odb` | own `check_floorplan` | met |
| SLVT share | at most 25% of cells | 0 of 70,424 cells (LVT and RVT only) | own `check_slvt` | met |
| Scan | 16 chains within 10% | 16 chains of 804 flops, with 256 alternating and 256 random bits flushed through all 16 on `final.v` | own `check_floorplan`, `scan_flush.py` | met |
| Functional SRAM paths | at least 45 ps slack with collars, SS, extracted | read 156.8 ps, write 205.2 ps (estimate) | own `check_sram_paths.tcl` | met |
| Clock tree | limits of doc/plan.rst, "Clock tree" | At SS latest register 423.6 ps (460), spread 81.3 ps (110), memory leads 23.6 to 65.1 ps, transpose 6 at 65.1 ps above 65. At FF 243.2 ps (290), 51.6 ps (80), leads 21.1 to 36.1 ps | own `check_clock_tree.tcl` | open at SS on 1 lead |
| Static IR drop | 3% per rail | 0.89% (estimate, memory power from the limits) | sign-off `ir` | met |
| Routing and DRC | no marker | 0 router markers, 0 deck markers judged | sign-off `routing`, `drc` | met |
| LVS and equivalence | layout against netlist, netlist against RTL | met (metal traced to cell pins, because ASAP7 has no device deck) | sign-off `lvs`, `equiv` | met |
| Cells | about 48,000 placed (requirements' estimate) | 62,657 synthesized, 70,424 placed with the macros | sign-off `size`, `placement` | over (P = 10, doc/plan.rst, "Sizing") |
| Hold buffers | under about 3,000 (plan) | 3,358 in all (2,647 at the tree stage, 387 at global route and 324 in the one ECO pass) | flow logs, runs/backend_run14.rst | over by 358 |
| Power | (estimate) | 167.6 mW at TT on the workload | sign-off `power` | \- |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks, in the recorded `make signoff`; SIGNOFF PASS with the release bars in `make release` | `signoff` | met |

## Known weaknesses

- One mutant of sign-off's draw survives the bench (an inverted test enable
  on the bypass clock gate of line-buffer collar 2). `tests/formal/run.sh`
  proves that it changes no memory output while `test_mode` is static
  (doc/release.rst, "Release 1.0", "Open list").
- `test=scan` checks the data of a frame in test mode only for a difference
  from the functional output, and the chains exist only in the layout, where
  `scan_flush.py` exercises them (doc/release.rst, "Release 1.0", "Open list").
- Figures through the macros rest on their typical-only Liberty view and are
  estimates.
- OpenSTA passes no clock edge through a clock gate that case analysis
  holds open, so the project's own capture report cannot time the 1,664
  collar bypass registers in capture (sign-off times them, and the flow's
  SDC, which leaves `test_mode` free, repairs them; runs/backend_run14.rst).
- Clock insertion is about 400 ps at SS at the tree stage, against the 300 ps
  that a `BUFx12` tree on M5 gives a block of this size, because each solver
  array hangs about 4,000 flops on one clock gate, five buffer levels deep,
  and every other branch is padded to it (runs/clock_tree.rst).
- The memory clock leads move between the tree stage and the ECO's routes,
  and the flow does not plan them again after the route. On run 14 one lead
  ended 0.1 ps above its window at SS; on runs 11 and 13 two ended below it
  at FF (runs/clock_tree.rst, "What the lead plans missed on runs 11 and
  12").
  A step that reads every lead and counts every edit stopped the ECO stage
  with EST-0104 in a scratch run and is not in the flow (runs/clock_tree.rst,
  "Lead plans with every edit counted").
- Planning the leads again in each later ECO pass (commit cf0e9fe) ended in
  an OpenROAD crash on run 12 and was taken out (runs/backend_run12.rst).
- A new size of a memory's tap or pin buffer has its long clock wire routed
  again, on run 10 onto lower layers and 26 ps later at SS, so the ECO stage
  tries sizes last (runs/clock_tree.rst, "Why the ECO route moved the line
  buffers' leads").
- The ECO stage routes the whole block again when its incremental route
  gives up (67.2 minutes at 12 threads on run 14's one pass; 41.4 and 35.6
  on run 13's two). Its incremental detailed route took as long and
  stopped twice with DRT-1231 in an earlier run, for a cause not found
  (runs/backend_tree.rst, runs/eco_loop.rst).
- The ungated registers end behind the gated ones, and the farthest port
  flop stands 38.9 ps from the mean against 44.45 ps (sign-off, run 14;
  runs/backend_run11.rst, "Clock tree on the final layout").
- Hold margins are thin: +3.2 ps at FF in the block, and +0.1 ps at
  `scan_out[14]` at FF when the integration check times the committed views
  in a minimal top (runs/backend_run14.rst, "Views and integration").
- P = 10 is the smallest value the plan allows, and the block is larger than
  the requirements' estimate of about 48,000 placed cells (doc/plan.rst,
  "Sizing").

## Using it

Tools the project needs, all installed on the build machine: `signoff` (the
project's sign-off: only SIGNOFF PASS is signed off), Yosys with `read_slang`,
OpenROAD and OpenSTA, Verilator, Icarus Verilog, SymbiYosys, KLayout, Python 3
with pytest (CI installs Debian's `python3-pytest`), and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME/platforms/asap7`.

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
`[flow]`). The function groups of sign-off and the early sign-off on the
placed database pass in CI. The times of past CI runs are listed in
runs/README.rst, "CI".

`make signoff` builds the block from the committed files through the flow
(synthesis to `final.gds` in `build/flow/`), builds the views and runs
`signoff run signoff/sva.toml` on them, with the project's own checks
(`own-final`) beside it. `RECORD=1` adds `--record`, which writes
`runs/signoff.csv`, and `make release` runs the release bars on the same
layout. `make clamp-full-frame` runs one 1,024 by 1,024 frame whose clamp
counts pass 65,535 (runs/clamp_full_frame.rst).

The clamp counts were first added as a functional ECO on the release 1.1
layout. Its patch and scripts (`eco/`, `mk/base.mk`, `mk/eco.mk`,
`signoff/sva_eco.toml`) stay in the tree, outside the build and CI, and
run at commit 270ef78, where `make base` rebuilds release 1.1 from commit
06e6b82 and `make signoff` ran the ECO (runs/eco_clamp_counts.rst).

Other targets: `make cases` regenerates `tests/cases/` from the model, and
`make synth floorplan scan pdn place stitch cts global-route route eco gds`
run the flow stage by stage into `build/flow/` (`THREADS` pins the thread
count, 8 by default; the releases are built at 12). `own-final`, which
`make signoff` runs, holds the project's own checks on the routed block, each script
with its negative case: the floorplan, pin order and chain check on
`final.odb`, the scan shift simulation through all 16 chains of `final.v`, the
four-state reset simulation of `final.v`, the SLVT share, the SRAM path slack
at the slow corner on `final.spef`, the clock-path slew check, and the clock
tree check (`scripts/check_clock_tree.tcl`, insertion and spread of every
register and memory clock pin at SS and FF against the limits derived in
doc/plan.rst, "Clock tree"). Their output goes to
`build/flow/logs/own_final.log` and is shown at the end. `ECO=0` keeps the
routed database instead of running the ECO stage. `make capture-report`
shows, on the final database, that every scan capture hold endpoint is timed
by the flow's SDC and that every scan hop into a crossing destination keeps
its checks in shift, capture and the flow (`make capture-report-negative`
shows it failing).

## Hand-off

`views/` holds the LEF abstract `sva.lef` and the timing views `sva_ss.lib`,
`sva_tt.lib` and `sva_ff.lib`, committed at a37d61c from run 14's final
database, the release 1.2 build (the LEF is unchanged since release 1.0;
release 1.1 holds run 11's Liberty files, equal to run 13's).
`views/README.md` says what the timing views assume.
`make views` writes the full set into `build/views/` from the flow's final
files (run `make gds` or `make signoff` first): these four, `sva.gds`, the
final netlist `sva.v`, the scan chain description `sva_scan_chains.txt`, the
parasitics of each corner and the SDC of each mode. At a release the LEF and
Liberty are committed with `make views-update`, their generators named in
them. `make views-check` and sign-off's `rebuilt` check (`[[rebuilt]]` in
`signoff/sva.toml`) fail when a new build differs from them.

`make views-integration` times the committed views in a minimal top against
the fabric's budgets and checks the LEF's south pins against the fabric order
(`make views-integration-negative` shows it failing). It passed on these
views (runs/backend_run14.rst, "Views and integration").

The views, modes, pins and budgets are described in doc/integration.rst, the
ports in doc/interface.rst, the ring registers and the BIST fail map in
doc/ring_map.rst, and the releases in doc/release.rst. The specification and
plan are in doc/plan.rst, the findings against it in doc/design_review.rst,
and the flow in doc/flow.rst.
