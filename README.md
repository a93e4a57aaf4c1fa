# Bilberry-MSR

Bilberry-MSR is the multisample resolve engine of a render backend: it takes 4x or 8x multisample
FP16 RGBA tiles from the color cache, filters every pixel with a 3x3-pixel reconstruction filter
whose weights follow programmable sample positions, and writes the resolved pixels to the memory
write path. It is built for ASAP7 at 1.12 GHz (893 ps) as one top level, `msr_top`, with four
identical slice partitions, `msr_slice`, around a spine, and 39 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![msr_top routed: four slices at the corners, the spine between them, M7 supply straps over all](runs/msr_top/route.png)

*The top after routing, metal layers M2 to M7 (commit aada580); the slice alone is in
[runs/msr_slice/route.png](runs/msr_slice/route.png).*

## Status

Revision `a` of both levels goes to GDS from the committed scripts. The slice's last full sign-off
run gives SIGNOFF PASS (commit d9a0a29, [runs/slice_route.rst](runs/slice_route.rst), repeated on
the same GDS at commit 8aca95b). The top's, on the layout of commit aada580
([runs/top_route.rst](runs/top_route.rst), seventh run), passes every check and gives SIGNOFF OPEN
on one goal of the project's own, below. The project's own checks pass on those layouts: the scan
flush at both levels, flat timing of the top with its four slices in both modes at SS and FF
([runs/flat_timing.rst](runs/flat_timing.rst)), and the outline, channel and Vt figures. One item
stands in `signoff/pending`: the plan's 30 ps bound on the top's port registers, which the top's
configuration now holds as a goal, is missed at SS (35.6 ps); the clocks check's own bar, 44.7 ps,
passes.

The design is not yet declared signed off: those runs were made level by level (the top's last
run restarted from its clock-tree step in a copy of its work area), and `make signoff`, which
rebuilds every level from a clean work area in one run, has not been run end to end since these
changes.

Closed:
- RTL of both levels with `LANES` = 3, chosen from the trial synthesis counts
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)).
- Bit-accurate model (`model/`), self-checking benches of both levels, coverage (slice 100% of
  lines and 99.6% of branches, top 99.7% and 97.7%) and mutants at both levels, in CI.
- The slice: floorplan, scan, clock tree (SRAM clocks on the register tree), routing, GDS and its
  hand-off views (abstract, Liberty and SPEF a corner, each corner in a session of its own,
  netlist, GDS); every sign-off check passes in both modes at every corner.
- The top: floorplan, scan, clock tree balanced against the slices' insertion delay from their
  views, routing and GDS; every sign-off check passes in both modes at every corner, with the
  slices' own power drawn through their supply pins in the IR analysis.
- Flat timing of the top with its slices: the slices' registers are clocked 3 to 8 ps after the
  top's, and every mode and corner meets setup and hold.
- Scan chain flush in `shift` mode on both final netlists (`tests/scan/`), and a chain broken on
  purpose fails it; the four-state reset simulation of both levels (`tests/xprop/`).

Open:
- Port registers of the top within 30 ps of the mean clock arrival: 35.6 ps at SS at the reorder
  buffer's output registers, whose branch of the tree is clocked late (29.0 ps at TT, 25.3 ps at
  FF).
- `make signoff` from a clean work area, end to end.
- Revisions `b1` and `b` (the two ECOs), and the top's own hand-off views.
- Flat timing in shift mode leaves out the registers behind clock gates (OpenSTA passes no edge
  through a gate whose test enable is held at 1); sign-off times them at each level.
- The cell estimate of 26,000 a slice is off: the slice has 40,996 cells at three lanes.
- The SDCs set no clock-path slew limit, so no clock slew measurement of the project's own is
  needed; sign-off's clocks check holds clock-pin slew to 60 ps at TT (slice 52 ps, top 37 ps).

## Targets

Figures come from the sign-off runs named in the source column (`runs/signoff.csv` holds the
recorded figures of the last run of each level).

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 893 ps at SS 0.63 V 100 C, 25 ps uncertainty, 5% OCV | slice +6.7 ps, top +35.0 ps; flat +31.8 ps | sign-off runs of d9a0a29 (slice) and aada580 (top); runs/flat_timing.rst |
| hold, every corner | 8 ps uncertainty, checked at FF as well | slice +1.5 ps (FF); top +10.3 ps (FF); flat +5.6 ps (FF) | same |
| APB clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in the top's timing (pclk group), crossings check passes | top sign-off, aada580 |
| scan shift | 100 MHz, full scan | shift setup met by over 4.7 ns at both levels; chains flush on both final netlists (13,296 and 8,984 bits) | runs/msr_*/scan_flush.txt |
| slice rate | 36/LANES cycles per pixel at 4x, 72/LANES at 8x | 12.000 and 24.000 (LANES = 3) | slice bench `workload` |
| engine rate | four pixels every 36/LANES cycles at 4x, 72/LANES at 8x | 12.000 and 24.000 | top bench `workload` |
| slice cells | about 26,000, at most 52,000 | 40,996 synthesized, 44,859 placed | slice sign-off |
| top cells | about 12,000, at most 24,000 | 12,422 synthesized, 18,947 placed (4,543 of them hold buffers) | top sign-off, aada580 |
| SLVT share | at most 32% of cells | 8.5% (slice), 10.6% (top) | runs/msr_*/figures.txt |
| slice outline | near square, 48% starting utilization | 137.43 x 137.43 um (18,887 um2); 48.0% at floorplan, 54.2% routed (cells and SRAMs over the core) | runs/msr_slice/figures.txt |
| top outline and channels | rectangle, plain channels at most 10 um | 284.742 x 335.070 um (95,409 um2); 9.018 um between the slices of a row | runs/msr_top/figures.txt |
| routing layers | slice M1 to M6, top to M7 | routing check passes at both levels | sign-off |
| port budgets | 360 ps color cache, 450 ps write path, 5 ns APB | sdc and clocks checks pass at both levels | sign-off |
| clock tree | insertion and skew per level | slice 313 ps at SS, 79 ps skew; top 577 ps, 69 ps skew | sign-off figures |
| top port registers | within 30 ps of the mean arrival (plan) | 35.6 ps at SS, 29.0 at TT, 25.3 at FF (misses at SS; pending) | top sign-off goal, aada580 |
| IR drop | 3% per rail: 1.0% slice, 2.0% top | 0.77% (slice); top 1.57% (11.0 mV) with the slices' power drawn through their pins | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS clean at both levels | sign-off drc, lvs |
| power (TT, workload) | not specified | 78.7 mW a slice; 344.4 mW for the engine, the top's own logic and SRAMs about 29.4 mW of it | sign-off power |

## Building and testing

The test command, which CI runs from `.ci/run`:

    make test

It runs the model's unit tests and the four-state reset simulation, then
`signoff run --only lock,design,bench,coverage,mutants` on both levels, the slice through
placement with its early sign-off, its floorplan, scan and Vt checks and its scan flush, the
slice's views, and the top's synthesis with its early sign-off. It takes about 30
minutes on 8 cores.

`make slice`, `make views` and `make top` are the flows to GDS (about 50 minutes each level on
8 threads). `make signoff` rebuilds both levels from a clean work area, then runs the sign-off
command on each level and the project's own checks on the final layouts: the scan flush
(`make scan-flush SCAN_STAGE=6_final`), flat timing (`make flat`) and the outline, utilization,
channel and Vt figures (`make figures`). `make pictures` draws the routed levels for `runs/`,
`make power-sources` regenerates the top's IR feed points, and `make cases` regenerates the bench
vectors in `tests/cases/` from the model.

Tools the project needs: the installed `signoff` command (the project's sign-off; only its
SIGNOFF PASS counts as signed off), OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7
platform, OpenROAD and OpenSTA (`sta`, flat timing), Yosys with `read_slang`, Verilator 5,
KLayout (layout pictures), Python 3 with pytest (`.ci/run` installs Debian's `python3-pytest`),
and Icarus Verilog.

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
