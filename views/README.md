# sva views

These are the LEF abstract and the Liberty timing views of the hardened `sva`
block, as the payload top reads them. `make views` writes them into
`build/views/` from the flow's routed database, together with the GDS, the
netlist, the scan chains, the parasitics and the mode constraints. The LEF and
the Liberty files are committed here as built. `make views-check` fails when a
new build differs from them, and `make views-update` takes the new build.

| File | Generator | Contents |
|---|---|---|
| `sva.lef` | `scripts/views_lef.tcl` | outline, signal pins on M5 (fabric order on the south edge), VDD and VSS on the M8 and M9 mesh, M1 to M7 obstructed |
| `sva_ss.lib` | `scripts/views_timing.tcl` | timing view at SS (0.63 V, 100 C) |
| `sva_tt.lib` | `scripts/views_timing.tcl` | timing view at TT (0.70 V, 25 C) |
| `sva_ff.lib` | `scripts/views_timing.tcl` | timing view at FF (0.77 V, 0 C) |

## Timing views

Each view comes from an OpenROAD session with its corner's Liberty alone,
the routed parasitics, propagated clocks and `constraints/sva_views.sdc`,
which has no driving cell on the clock ports. A session before it
(`scripts/views_reference.tcl`) reads the func mode as sign-off does and
records the register that the port budgets count from, and the transition
that the driving cell gives the clock ports. The view's session sets that
transition on the clock ports. The arcs count from the clock pins and include
the block's clock tree, and they carry no clock uncertainty.
`write_timing_model` leaves the derates out, so the script sets every arc to
the figure that the same session gives with sign-off's derates, drivers and
loads. The comment at the head of each file gives the figures that a top
needs:

- the register that the port budgets count from, with its early and late
  clock arrival after the clock pin;
- the early ratio, because each output has one clock-to-output arc, the late
  one, and the early arrival is that ratio of it at least;
- the ports whose arcs pass a memory, which has a typical view only. Their
  figures are estimates.

A top should time the views with propagated clocks. On an ideal clock,
OpenSTA takes the view's `min_clock_tree_path` off every arc. Hold at the top
needs `set_timing_derate -early -cell_delay` with the early ratio on the
`sva` instance.

## Integration check

`make views-integration` reads the committed LEF and the SS and FF views. It
checks the LEF's pins against the pin lists of `scripts/check_floorplan.tcl`,
and the LEF's pins against the Liberty's. It then times the minimal top of
`tests/cases/integration/` with OpenSTA: `sva` with a register on every pin,
whose clock-to-output and setup are the budgets of
`constraints/sva_budgets.sdc` (boundary Liberty in the same folder), clocked
at the arrivals that the view's comment gives. The check fails on a setup or
hold violation, on an endpoint left untimed and on any unconstrained endpoint.
`make views-integration-negative` shows it failing on two south pins swapped
and on a setup arc raised past its budget.

The top is timed like sign-off's func mode: `test_mode` and `scan_en` are
held at 0, and `scan_in` is bounded to 5 ns as in `constraints/sva_scan.sdc`.
Shift and capture are not checked at the top. The mode constraints in
`build/views/` include `sva_capture.sdc`, the stuck-at capture mode
(`test_mode` 1, `scan_en` 0, both clocks at 10 ns).
