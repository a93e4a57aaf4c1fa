# Bilberry-MSR

Bilberry-MSR is the multisample resolve engine of a render backend: it takes 4x or 8x multisample
FP16 RGBA tiles from the color cache, filters every pixel with a 3x3-pixel reconstruction filter
whose weights follow programmable sample positions, and writes the resolved pixels to the memory
write path. It is built for ASAP7 at 1.12 GHz (893 ps) as one top level, `msr_top`, with four
identical slice partitions, `msr_slice`, around a spine, and 39 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![msr_top routed: four slices at the corners, the spine between them, M7 supply straps over all](runs/msr_top/route.png)

*The top after routing, metal layers M2 to M7 (clean rebuild of commit 126c7e6); the slice alone is in
[runs/msr_slice/route.png](runs/msr_slice/route.png).*

## Status

Revision `a` of both levels passes sign-off. `make signoff` was run once from an empty build folder at
commit 126c7e6 (about 2.5 hours on 8 threads, [runs/clean_signoff.rst](runs/clean_signoff.rst)).
It rebuilt both levels to GDS, and the slice's sign-off gives SIGNOFF PASS. The top's sign-off
failed only because `signoff/pending` still held a row for the port-register goal, which that
build meets (18.4 ps at SS against the plan's 30 ps); the row was removed (commit 326937e) and the
top's sign-off, run again on the same layout, gives SIGNOFF PASS. Flat timing of the top with its
four slices passes in both modes at SS and FF, the scan flush passes on both final netlists, and
the outline, channel and Vt figures are within their limits. `signoff/pending` is empty. The
figures below come from that build.

Revisions `b1` (conflict replay) and `b` (saturation flag) exist as RTL patches in `eco/` with
their benches, coverage and mutants, which pass in CI; their ECOs on the routed databases are not
done (see Open).

Closed:
- RTL of both levels with `LANES` = 3, chosen from the trial synthesis counts
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)); frozen at commit d8547fa.
- Bit-accurate model (`model/`), self-checking benches of both levels, coverage (slice 100% of
  lines and 99.6% of branches, top 99.7% and 97.7%) and mutants at both levels, in CI.
- Both levels from one clean `make signoff`: floorplan, scan, clock tree, routing and GDS, every
  sign-off check in both modes at every corner, the outline goals of the netlist freeze (the
  top's verdict from its second sign-off run, as above).
- The top's port registers within 30 ps of the mean clock arrival at every corner (18.4 ps at SS,
  a clock-tree step that puts the reorder buffer's and the distributor's ungated port registers
  on leaf buffers of their own; [runs/top_route.rst](runs/top_route.rst), eighth run).
- Flat timing of the top with its slices ([runs/flat_timing.rst](runs/flat_timing.rst)), scan
  chain flush in `shift` mode on both final netlists (`tests/scan/`), the four-state reset
  simulation of both levels (`tests/xprop/`).
- Hand-off views of revision `a` (`make handoff`, LEF, Liberty and SDC committed in `handoff/a`)
  and the integration notes ([doc/integration.rst](doc/integration.rst)).

Open:
- SIGNOFF PASS of both levels from a single `make signoff` at one commit: the rebuild at 126c7e6
  failed the top's run on the stale pending row, and its own port-arrival table stopped on a
  wrong view name (fixed since). The release run repeats the whole sequence.
- The ECOs of revisions `b1` and `b` on the routed databases, their sign-off runs, views and
  hand-off, and the release run. The `b1` ECO stage (`flow/eco/`) edits and places the slice so
  that sign-off's equiv and rtl checks pass on the placed database, with 235 cells added and 189
  removed (424 of the 448 allowed, 22 more for 11 renamed registers), but its routing has not
  finished (the router stopped on DRT-1231 on an untouched net) and its new logic misses setup by
  up to 83 ps on placement estimates. The 1% bound leaves almost no room for timing repair.
- `[[rebuilt]]` entries that compare the committed views in `handoff/` with a build.
- Flat timing in shift mode leaves out the registers behind clock gates (OpenSTA passes no edge
  through a gate whose test enable is held at 1); sign-off times them at each level.
- The rate at tile heights that are not a multiple of three misses the targets by the partial last
  group: 12.375 cycles a pixel at H = 4 (3.1%) and 12.094 at H = 8 at 4x (see Targets).
- The cell estimates of the plan are off by a factor of 1.7 (see Cell counts).
- The SDCs set no clock-path slew limit, so no clock slew measurement of the project's own is
  needed; sign-off's clocks check holds clock-pin slew to 60 ps at TT.

## Targets

Figures come from the clean `make signoff` of commit 126c7e6 (the top's sign-off run again at
326937e on the same layout); `runs/signoff.csv` holds their recorded figures.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 893 ps at SS 0.63 V 100 C, 25 ps uncertainty, 5% OCV | slice +6.7 ps, top +39.4 ps; flat +35.7 ps | sign-off runs; runs/flat_timing.rst |
| hold, every corner | 8 ps uncertainty, checked at FF as well | slice +1.5 ps (FF); top +9.4 ps (FF); flat +5.6 ps (FF) | same |
| APB clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in the top's timing (pclk group), crossings check passes | top sign-off |
| scan shift | 100 MHz, full scan | shift setup met by over 6.2 ns at both levels; chains flush on both final netlists (13,296 and 8,984 bits) | runs/msr_*/scan_flush.txt |
| slice rate | 36/LANES cycles per pixel at 4x, 72/LANES at 8x | 12.000 and 24.000 (LANES = 3, H = 6); H = 4: 12.375 and 24.750; H = 8: 12.094 and 24.188 | slice bench `workload` |
| engine rate | four pixels every 36/LANES cycles at 4x, 72/LANES at 8x | 12.000 and 24.000 (H = 6); H = 4: 12.375 and 24.750; H = 8: 12.094 and 24.188 | top bench `workload` |
| slice cells | about 26,000, at most 52,000 | 40,996 synthesized, 44,859 placed | slice sign-off; runs/msr_slice/cells.txt |
| top cells | about 12,000, at most 24,000 | 12,422 synthesized, 18,899 placed (4,581 of them hold buffers) | top sign-off; runs/msr_top/cells.txt |
| SLVT share | at most 32% of cells | 8.5% (slice), 10.6% (top) | runs/msr_*/figures.txt |
| slice outline | near square, 48% starting utilization; at most 18,900 um2 | 137.43 x 137.43 um (18,887 um2); 48.0% at floorplan, 54.2% routed | runs/msr_slice/figures.txt |
| top outline and channels | rectangle, plain channels at most 10 um; at most 95,500 um2 | 284.742 x 335.070 um (95,409 um2); 9.018 um between the slices of a row | runs/msr_top/figures.txt |
| routing layers | slice M1 to M6, top to M7 | routing check passes at both levels | sign-off |
| port budgets | 360 ps color cache, 450 ps write path, 5 ns APB | sdc and clocks checks pass at both levels | sign-off |
| clock tree | insertion and skew per level | slice 313 ps at SS, 79 ps skew; top 577 ps at SS, 62 ps skew | sign-off figures |
| top port registers | within 30 ps of the mean arrival (plan) | 18.4 ps at SS, 13.1 at TT, 11.0 at FF | top sign-off goal; runs/msr_top/port_arrivals.txt |
| IR drop | 3% per rail: 1.0% slice, 2.0% top | 0.77% (slice); top 1.57% (11.0 mV) with the slices' power drawn through their pins | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS clean at both levels | sign-off drc, lvs |
| power (TT, workload) | not specified | 78.9 mW a slice; 345.3 mW for the engine | sign-off power |

The rate targets hold for tile heights that are a multiple of three. With three lanes the last
group of a tile is partial when 16 H is not a multiple of three, and its idle lanes cost a full
group time, so other heights miss the target by up to 3.1% (H = 4).

### Cell counts

The plan estimated 26,000 cells a slice and about 116,000 for the engine. The final layouts hold
44,859 placed cells a slice and 18,899 at the top, 198,335 in all. Of a slice's cells, 37,923 are
the units' own logic: three lanes of 7,103 cells each (four FP16-by-weight multipliers and four
exact 53-bit channel sums, a 44-bit accumulator with its 9-bit residue for each channel), the
pack's four FP16 rounders and output registers (5,898), the line-buffer writer with its staging
queues (5,318), the sequencer (3,047) and the crossbar (2,191). The rest are the flow's clock tree
(1,577), hold buffers (3,239) and other repair buffers (2,115). At the top, 11,638 are the units'
logic, and the clock tree (880), hold buffers (4,581) and repair buffers (1,786) make up the rest;
2,739 of the hold buffers sit on scan shift paths. `make figures` writes these counts
(`runs/msr_*/cells.txt`).

## Building and testing

The test command, which CI runs from `.ci/run`:

    make test

It runs the model's unit tests and the four-state reset simulation, then
`signoff run --only lock,design,bench,coverage,mutants` on both levels of revision `a` and of
revision `b` and on the slice of revision `b1` (with the bench of the top of `b1`), each on a
copy of the sources with the revision's patches applied (`make rev-b1`, `make rev-b`), the slice
through placement with its early sign-off, its floorplan, scan and Vt checks and its scan flush,
the slice's views, and the top's synthesis with its early sign-off. It took 35 minutes in a clean
clone with an empty HOME, on a machine that was also running a layout flow.

`make slice`, `make views` and `make top` are the flows to GDS (about 40 and 55 minutes on 8
threads). `make signoff` rebuilds both levels from a clean work area and runs the sign-off command
on each level, the slice's beside the top's flow, then the project's own checks on the final
layouts: the scan flush, flat timing (`make flat`), the outline, utilization, channel, Vt, cell
and ECO-room figures (`make figures`), the port registers' clock arrivals (`make port-arrivals`)
and the hand-off views (`make handoff`). `SIGNOFF_ARGS=--record` renews `runs/signoff.csv`. It
took 2.5 hours at commit 126c7e6. `make pictures` draws the routed levels for `runs/`,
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
| `signoff/` | sign-off configurations of each level and revision; `*.limits.toml` are the locked limits |
| `eco/` | revisions `b1` and `b` as patches of the RTL and benches, applied by `eco/revisions.mk` |
| `handoff/` | committed LEF, Liberty and SDC of each revision and level (`make handoff-update`) |
| `designs/` | design descriptions read by `signoff` and the flow |
| `doc/` | plan, interface, design review and its coverage |
| `runs/` | run table, run records, report excerpts and layout pictures |
