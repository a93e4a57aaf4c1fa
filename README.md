# Bilberry-MSR

Bilberry-MSR is the multisample resolve engine of a render backend: it takes 4x or 8x multisample
FP16 RGBA tiles from the color cache, filters every pixel with a 3x3-pixel reconstruction filter
whose weights follow programmable sample positions, and writes the resolved pixels to the memory
write path. It is built for ASAP7 at 1.12 GHz (893 ps) as one top level, `msr_top`, with four
identical slice partitions, `msr_slice`, around a spine, and 39 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![msr_top placed: slices (grey, large) around the spine; distributor green, weight generator orange, APB red, reorder buffer blue](runs/msr_top/place.png)

*The top after placement (commit 57c717d); the slice's own placement is in
[runs/msr_slice/place.png](runs/msr_slice/place.png).*

## Status

The design is not signed off. Both levels are synthesized, placed at 893 ps and meet the trial
milestone (placed WNS no worse than -45 ps at SS); nothing has been taken past placement in the
landing flow. Figures below come from commit 57c717d (placement) and d8547fa (benches).

Closed:
- RTL of both levels with `LANES` = 3, chosen from the trial synthesis counts
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- Bit-accurate model (`model/`), self-checking benches of both levels (all runs pass), coverage
  and mutants at both levels.
- Constraints by mode (`func`, `shift`) at both levels; early sign-off passes sdc, constrained,
  exceptions and taps at both levels.
- Floorplan, pins, power grid, scan swap and stitching, placement of both levels from the
  project's own scripts.
- Scan chain flush in `shift` mode on both placed netlists (`tests/scan/`), and the four-state
  reset simulation of both levels (`tests/xprop/`).

Open:
- Clock trees, routing, GDS and every sign-off check that needs them (timing with parasitics,
  hold, clocks, electrical, routing, IR drop, DRC, LVS, power, gatesim, equivalence). A
  development run of the slice through its clock tree and global route meets setup (+7.1 ps)
  with no overflow; hold still fails on two handshake input registers by 6.2 ps at FF
  ([runs/slice_clock_tree.rst](runs/slice_clock_tree.rst)). Routed in the same development
  area, the slice has no router violation and the sign-off command passes routing, equivalence,
  structure, crossings, clocks and sdc, and fails hold at that register by 9.9 ps at FF
  ([runs/slice_route_trial.rst](runs/slice_route_trial.rst)).
- Slice views are written from the placed slice, so top paths into the slices are estimates.
- Flat timing across the hierarchy and the IR-drop sources: not written yet. The scan chain flush
  runs on the placed netlists, not yet on final ones.
- Revisions `b1` and `b` (the two ECOs) and the hand-off views.
- The cell estimate of 26,000 a slice is off: the slice has 40,996 cells at three lanes.

## Targets

| target | requirement | measured | source |
|---|---|---|---|
| core clock | 893 ps at SS 0.63 V 100 C, 25 ps setup uncertainty, 5% OCV | placed WNS -0.6 ps (slice), +147.1 ps (top), ideal clocks | runs/slice_placement.rst, runs/top_placement.rst, 57c717d |
| trial milestone | placed WNS >= -45 ps at both levels | met at both | same |
| hold at SS and FF | 8 ps uncertainty | not run past placement | - |
| slice rate | 36/LANES cycles per pixel at 4x, 72/LANES at 8x | 12.000 and 24.000 (LANES = 3) | slice bench `workload`, d8547fa |
| engine rate | four pixels every 36/LANES cycles at 4x, 72/LANES at 8x | 12.000 and 24.000 | top bench `workload`, d8547fa |
| slice cells | about 26,000, at most 52,000 | 40,996 synthesized, 40,027 placed | runs/trial_synthesis.rst |
| top cells | about 12,000, at most 24,000 | 12,284 synthesized, 13,254 placed | runs/top_placement.rst |
| SLVT share | at most 32% of cells | 8.7% (slice), 14.0% (top), placed | runs/msr_slice/place_checks.txt, runs/msr_top/place_vt.txt |
| slice outline | near square, 48% starting utilization | 137.43 x 137.43 um, 48.0% at floorplan, 51.1% placed | runs/slice_placement.rst |
| top channels | at most 10 um | 9.0 um between the slices of a row | runs/top_placement.rst |
| routing layers | slice M1-M6, top to M7 | slice pins M3/M5, grid M6; top grid M7 (not routed) | flow/ |
| port budgets | 360 ps color cache, 450 ps write path, 5 ns APB | in the SDC; early sign-off sdc check passes | build/signoff/*-early |
| IR drop | 1.0% slice, 2.0% top | not run | - |
| DRC, LVS, antennas | no class beyond a stock block's | not run | - |

## Building and testing

The test command, which CI runs from `.ci/run`:

    make test

It runs the model's unit tests and the four-state reset simulation, then
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through
placement with its early sign-off, its floorplan, scan and Vt checks and its scan flush, the
slice's views, and the top's synthesis with its early sign-off. It takes about 40
minutes on 8 cores. `make slice-place` and `make top-place` place the levels; `make slice`,
`make views`, `make top` and `make signoff` are the flows to GDS and the full sign-off, which have
not been run yet. `make cases` regenerates the bench vectors in `tests/cases/` from the model.

Tools the project needs: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD, Yosys with `read_slang`, Verilator 5, KLayout (layout pictures), and Python 3
with pytest (`.ci/run` installs Debian's `python3-pytest`), and Icarus Verilog.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `msr_pkg.sv` holds `LANES` |
| `tb/` | benches `msr_slice_tb`, `msr_top_tb`; `tb/models/` the SRAM models |
| `model/` | bit-accurate Python model and its unit tests |
| `tests/` | `gen_cases.py` and the vectors it generates in `tests/cases/` |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pin, grid, scan and check scripts |
| `signoff/` | sign-off configurations; `*.limits.toml` are the locked limits |
| `designs/` | design descriptions read by `signoff` and the flow |
| `doc/` | plan, interface, design review and its coverage |
| `runs/` | run table, run records, report excerpts and layout pictures |
