# Bilberry-MSR

Bilberry-MSR is the multisample resolve engine of a render backend: it takes 4x or 8x multisample
FP16 RGBA tiles from the color cache, filters every pixel with a 3x3-pixel reconstruction filter
whose weights follow programmable sample positions, and writes the resolved pixels to the memory
write path. It is built for ASAP7 at 1.12 GHz (893 ps) as one top level, `msr_top`, with four
identical slice partitions, `msr_slice`, around a spine, and 39 SRAM macros. The specification is
[doc/plan.rst](doc/plan.rst), the ports and registers are in [doc/interface.rst](doc/interface.rst).

![msr_top routed: four slices at the corners, the spine between them, M7 supply straps over all](runs/msr_top/route.png)

*The top of revision `a` after routing, metal layers M2 to M7 (drawn from the top layout built from
the RTL and flow of commit 6874dcf, with release 1.1's pins); the slice alone is in
[runs/msr_slice/route.png](runs/msr_slice/route.png).*

## Status

Main is ahead of release 1.1 with the reset mends below, laid out in new top layouts, and with
work toward revision `c1` and release 1.2, neither of which is done; the last release is still
release 1.1 (commit 548b38f). The slice figures below are release 1.1's, whose four slice
databases a rebuild from an empty build folder gave again byte for byte; the top figures are
from the sign-off runs of the new top layouts, built from the RTL and flow of commit 6874dcf
([runs/release.rst](runs/release.rst), section *Top layouts with release 1.1's pins*). What the
later work has run:

- Port registers in a reset, every revision (plan, section *Resets*): `cmd_ready`, `smp_ready`
  and `wr_valid` also clear from the first of the core's two reset flops, and `apb_pready` and
  `apb_pslverr` from the first of the APB domain's, so that no port offers a transfer from the
  edge at which its domain enters reset and `apb_pslverr` is never high without `apb_pready`.
  The top bench of every revision checks those registers in every reset and `apb_pslverr`
  against `apb_pready` at every `pclk` edge; its run `reset_ports` holds each port busy through
  four resets, and its run `reset_apb` ends with eight accesses that meet `presetn` at their
  completion edge (`eco/reset_ports/`). Each of the five terms taken out alone fails one of them
  (`make bench-reset-mutants`; [runs/reset_ports.rst](runs/reset_ports.rst),
  [runs/reset_pslverr.rst](runs/reset_pslverr.rst)).
- New top layouts of all four revisions from that RTL, with every pin placed from a table of
  release 1.1's (`flow/msr_top/pins_release_1_1.txt`, `make pin-table`), so that the hand-off LEF
  of each top equals release 1.1's byte for byte. `msr_top-a`, `-b1`, `-b` and `-c` give SIGNOFF
  PASS (`c` with its area, power and port-skew goals), and flat timing and the scan flush pass
  for every revision (table and flat figures below). The committed top views in `handoff/` are
  these layouts'. Revision `b1`'s and `b`'s tops are again ECOs on the new top
  `a`, whose 18,648 placed cells (sign-off's `placed_cells`) set their ECO cell goal at 186.
  Revision `c`'s top was built with its global-route stage on one thread, and its hold repair
  gives the register data pins reached from an input port revision `a`'s 20 ps margin.

- Revision `c1` (the slice's flag also set by infinity and NaN codes, ID 0x4D535202): RTL and
  bench patches in `eco/c1/` (`make rev-c1`); both levels' benches pass on `c1`'s RTL with
  coverage and mutants (slice 100% of lines and branches, 30 of 30 mutants caught; top 99.7% and
  98.7%, 29 of 30), and revision `b`'s benches fail on it only where `c1` differs (`make test`).
  `make synth-c1` keeps all 6,636 of `c`'s registers and their encoding. The slice's change is
  mapped onto seven spare gates of `c`'s routed layout, and the paths through every edited net
  meet a 5 ps floor with placement estimates (`make eco-c1-timing`). Routing scripts that keep
  every existing wire and change no other net (`flow/eco/route/`) were tried on test edits of
  revision `a`'s slice; the routing of `c1`'s change, the top's edit and both sign-off runs are
  not done ([runs/eco_c1.rst](runs/eco_c1.rst)).
- Revision `c`'s layouts now start from revision `a`'s outline and pins instead of waiting for
  revision `b` (`flow/release.mk`); slice `c` built that way gives release 1.1's database (SHA-1
  8ade2862), at commit c9f4dfb and again in the clean builds after it
  ([runs/release.rst](runs/release.rst)).
- The last clean run, `make signoff` with its defaults (`RELEASE_JOBS` 5, `RELEASE_MEMORY_GIB` 42)
  from an empty build folder and an empty `HOME` at commit fd508f5, exited with 2 after 4 hours 4
  minutes ([runs/release.rst](runs/release.rst), section *Clean build of commit fd508f5*). The
  memory reservations held: no stage was stopped, and the machine's use peaked at 35.6 GiB, with
  a check of the top ECO outside the run beside it. The
  sign-off run of `msr_top-b` failed only its `rebuilt` check (the hold constraint of
  `scan_in[8]` in the fast Liberty view, 1.4% from the committed value, beyond 1%), so flat
  timing of `b` did not run. Every other stage passed: SIGNOFF PASS with the record check for
  the other seven configurations (`msr_slice-c` and `msr_top-c` with their goals), slice
  databases equal to release 1.1's, every other hand-off view equal to the committed one, the
  scan flush of all four revisions, the spare check of `c`, the figures, the port arrivals of `a`
  and `c`, and flat timing of `a`, `b1` and `c` with the figures below. Two sign-off runs went
  above their memory needs, which are now their peaks rounded up (`flow/stage_memory.txt`).
- The top ECO of `b` (`flow/eco/eco_top_b.py`) chose between clock leaves that clock equally many
  of a new register's cone registers in the order of a Python set, which changes with Python's
  string hashing from run to run; on the inputs of that run the four SAT clear registers tie
  between `clknet_leaf_42_clk_regs` and `clknet_leaf_43_clk_regs`. Commit fd508f5 broke the tie
  by the lowest name (leaf 42), the committed layout has leaf 43, and the top's Liberty views of
  the two layouts differ by up to 1.4%. The same cause explains the failed `rebuilt` check of
  `msr_top-b` in the clean run of commit 24e12b0, whose top database of `b` equals that run's of
  leaf 42. Since commit 261916b a tie goes to the highest name; the ECO with it on the fd508f5
  run's inputs gave hand-off views of the top of `b` equal byte for byte to `handoff/b/msr_top`,
  and `make eco-top-leaf-test` checks the choice under eight hash seeds. No `make signoff` has
  run at 261916b or later, so main is not signed off.
- Top `c` did not build to one database: two builds from the same inputs on this machine wrote
  different global-route databases ([runs/release.rst](runs/release.rst), section *Top c
  repeatability*): they part at global route, where the incremental pin access numbers the new
  hold buffers' access points in thread order. The global-route stage of top `c` now runs on one
  thread (`flow/scripts/grt_pre_c.tcl`), and two builds with it wrote one global-route database;
  the new top `c` above was built with it.

Release 1.1 is commit 548b38f. One `make signoff SIGNOFF_ARGS=--release` from an empty build
folder at that commit built revisions `a`, `b1`, `b` and `c` of both levels and gave SIGNOFF PASS
for all eight configurations, each with its record check against `runs/signoff.csv`,
`msr_slice-c` and `msr_top-c` with their goals. The final databases of `a`, `b1` and `b` equal
release 1.0's byte for byte (SHA-1 of every `6_final.odb`), and those of `c` equal the development
build's that the stepping records describe. In the same run the scan flush passed on all eight
final netlists, the spare check on both of `c`, and flat timing of the top with its four slices in
both modes at SS and FF for every revision. It took 4 hours 10 minutes on 15 cores
([runs/release.rst](runs/release.rst)).

Release 1.0 is commit edd3a06. One `make signoff SIGNOFF_ARGS=--release` from an empty build
folder at that commit rebuilt revision `a` of both levels to GDS, made revisions `b1` (conflict
replay) and `b` (saturation flag) by the scripted ECO stages on the routed databases
(`flow/eco/`), and gave SIGNOFF PASS for all six configurations (`msr_slice-a`, `msr_slice-b1`,
`msr_slice-b`, `msr_top-a`, `msr_top-b1`, `msr_top-b`), each with its record check against
`runs/signoff.csv`. In the same run the scan flush passed on every final netlist and flat timing
of the top with its four slices passed in both modes at SS and FF for every revision. It took
2 hours 59 minutes on 15 cores ([runs/release.rst](runs/release.rst)). `signoff/pending` is empty.

Revision `c` (stepping c) is revision `b`'s RTL laid out afresh as a drop-in for `b`, on the
same die, pins, macro placement, power grid and clock plan, with the chains stitched again on the
built clock tree, hold repaired with a margin for each endpoint class, no dummy loads in the
trees and 0.5% spare cells ([runs/stepping_c.rst](runs/stepping_c.rst)). The slice was laid out
at commit 6a28f81 and the top at a2639de, and release 1.1 rebuilt both to the same databases; the
top is now the new layout from commit 6874dcf. Both give SIGNOFF PASS with their goals (rows
recorded in `runs/signoff.csv`): `msr_slice-c` 6,434.0 um2 (goal 6,550, `b` 6,687.5) and 78.2 mW
(goal 78.9); `msr_top-c` 2,557.1 um2 (goal 2,650, the new `b` 2,826.2), 342.4 mW (goal 345.4)
and its port registers, the chains' ends among them, within 22.3 ps of the mean arrival (goal
30).

The slice rows below come from the release 1.1 run, whose slice databases equal release 1.0's
(`a`, `b1`, `b`) and those of the development build of `c`, and which the rebuild gave again. The
top rows come from the sign-off runs `msr_top-a`, `-b1`, `-b` and `-c` of the new top layouts
(layouts from commit 6874dcf; sign-off excerpts in `runs/msr_top*/`).

| revision, level | ECO cells (limit) | setup SS | hold FF | placed cells | scan flush | sign-off |
|---|---|---|---|---|---|---|
| `a` slice | - | +6.7 ps | +1.5 ps | 44,859 | passes, 13,296 bits | SIGNOFF PASS |
| `a` top | - | +19.9 ps | +7.3 ps | 18,648 | passes, 8,984 bits | SIGNOFF PASS |
| `b1` slice | 260 of 448: 232 added, 17 removed, 11 resized | +6.7 ps | +1.6 ps | 45,074 | passes, chains as in `a` | SIGNOFF PASS |
| `b1` top | 0 of 186 (revision `a`'s layout with the `b1` slice's abstract) | +19.9 ps | +7.3 ps | 18,648 | passes, 8,984 bits | SIGNOFF PASS |
| `b` slice | 161 of 448: 136 added, 25 removed | +4.3 ps | +1.6 ps | 45,185 | passes, chains 1,662, 1,660, 1,661, 1,657 | SIGNOFF PASS |
| `b` top | 26 of 186: 22 added, 4 removed | +19.8 ps | +7.3 ps | 18,666 | passes, 9,016 bits (chain 17 1,127) | SIGNOFF PASS |
| `c` slice | new layout of `b` | +11.2 ps | +5.8 ps | 42,925 (240 spare) | passes, 13,368 bits, chains 1,671 each | SIGNOFF PASS |
| `c` top | new layout of `b` | +24.0 ps | +7.9 ps | 15,882 (90 spare) | passes, 9,040 bits, chains 1,130 and 87 | SIGNOFF PASS |

Flat timing of the top with its slices (`make flat REV=...`, on the new top layouts), setup at SS
and hold at FF in mode `func`: revision `a` +35.7 ps and +5.6 ps, `b1` +25.1 ps and +3.8 ps, `b`
+25.1 ps and +3.8 ps, `c` +11.3 ps and +0.1 ps. In mode `shift`, with every register clocked,
hold at SS and FF: `a` +18.1 and +5.6 ps, `b1` +18.1 and +3.8 ps, `b` +18.2 and +3.8 ps, `c`
+20.6 and +0.1 ps ([runs/flat/timing.txt](runs/flat/timing.txt), `b1_timing.txt`,
`b_timing.txt`, `c_timing.txt`).

Closed:
- RTL of both levels with `LANES` = 3, chosen from the trial synthesis counts
  ([runs/trial_synthesis.rst](runs/trial_synthesis.rst)); frozen at commit d8547fa. Revisions
  `b1` and `b` are patches in `eco/`, applied to a copy by `make rev-b1` and `make rev-b`.
- Bit-accurate model (`model/`), self-checking benches of both levels and of every revision,
  coverage (slice 100% of lines and 99.6% of branches, top 99.7% and 97.7%) and mutants, in CI.
- Release 1.0 (commit edd3a06): all three revisions of both levels from one `make signoff` in an
  empty build folder, SIGNOFF PASS of all six configurations with `--release`, flat timing in both
  modes at SS and FF and the scan flush of every final netlist.
- Revision `a`: floorplan, scan, clock tree, routing and GDS, every sign-off check in both modes at
  every corner, the outline goals of the netlist freeze, and the top's port registers within 30 ps
  of the mean clock arrival at every corner (11.1 ps at SS in the new top `a`,
  [runs/msr_top/port_arrivals.txt](runs/msr_top/port_arrivals.txt)).
- Revisions `b1` and `b`: the ECOs within 1% of each level's cells, with the clock tree, SRAM
  placement, pins and outline kept (sign-off's frozen check), new flops on existing clock leaves
  and in existing scan chains, and equivalence with each revision's RTL proved by sign-off.
- Hand-off views of all three revisions (`make handoff-level`, LEF, Liberty and SDC committed in
  `handoff/`), compared with a rebuild by every sign-off configuration (`[[rebuilt]]`), and the
  integration notes ([doc/integration.rst](doc/integration.rst)).

- Flat timing in shift mode clocks every register (clock-gate test enables left unknown in
  place of held at 1) and passes for revisions `a`, `b1` and `b` at SS and FF
  ([runs/flat_shift.rst](runs/flat_shift.rst)).
- Release 1.1 (commit 548b38f): all four revisions of both levels from one `make signoff` in an
  empty build folder, SIGNOFF PASS of all eight configurations with `--release`, release 1.0's
  databases for `a`, `b1` and `b`.
- Revision `c`: `msr_slice-c` and `msr_top-c` SIGNOFF PASS with their
  area, power and port-skew goals, revision `b`'s outline, pins and pin order kept (`frozen`),
  scan flush with the spare flops, the spare check, flat timing in both modes at SS and FF, and
  the hand-off views in `handoff/c` ([runs/stepping_c.rst](runs/stepping_c.rst)).

Open:
- `make signoff` has not yet run to its end with exit 0 from a clean checkout of main, so main is
  not signed off by one run: the run at commit fd508f5 failed the `rebuilt` check of `msr_top-b`
  (see Status), and the mend in commit 261916b has not been through a whole run. The sign-off
  figures of `msr_top-b` in the tables are from `make` on its stage file
  ([runs/release.rst](runs/release.rst), section *Top layouts with release 1.1's pins*); those
  of `msr_slice-b`, `msr_slice-c` and `msr_top-c` have since passed in clean runs.
- The top databases of `a` and `c` are not the same byte for byte from one clean build to the
  next (two SHA-1 values each over four builds) while their hand-off views, sign-off figures and
  worst paths are; where the databases differ was not looked into.
- Flat timing of revision `c` holds at FF by +0.1 ps, from `u_slice0/u_pack/px_data[70]` to
  `u_rob/g_input[0].data[70]` (release 1.1's layout of `c` had +5.8 ps): the top's hold repair
  sees the slice through its Liberty view, and the flat check, which sees the slice's own clock
  tree and wires, is the only one that finds this margin
  ([runs/flat/c_timing.txt](runs/flat/c_timing.txt)).
- Revision `c1`: the routing of the slice's change, the top's edit, extraction and timing after
  routing, both sign-off runs, flat timing, scan flush, spare check, figures and hand-off views
  ([runs/eco_c1.rst](runs/eco_c1.rst)). Release 1.2 has not been run.
- Revision `c`'s slice repairs hold at global route with the flow's one 10 ps margin (142 buffers
  after the class repair's 1,162); the top's runs the repair by class there too.
- The re-stitched chains have hops beyond the 25 um cap where a strip crosses a macro column or
  a chain-end rule moves a flop (39 of the slice's 6,680 hops, up to 124.8 um; 16 at the new top
  `c`, up to 111.6 um, [runs/msr_top_c/chains.txt](runs/msr_top_c/chains.txt)), and each step's effect was measured one by one at the slice
  only; the top's steps were measured together.
- The rate at tile heights that are not a multiple of three misses the targets by the partial last
  group: 12.375 cycles a pixel at H = 4 (3.1%) and 12.094 at H = 8 at 4x (see Targets).
- The cell estimates of the plan are off by a factor of 1.7 (see Cell counts).
- The SDCs set no clock-path slew limit, so no clock slew measurement of the project's own is
  needed; sign-off's clocks check holds clock-pin slew to 60 ps at TT.
- Revision `b1`'s ECO leaves four registers that `b1` no longer reads, and 56 cells of revision
  `a` whose loads moved to new logic, in place without function (runs/eco_b1.rst gives why).

## Targets

Figures are those of revision `a`: the slice's from the release 1.1 run at commit 548b38f
([runs/release.rst](runs/release.rst)), equal to release 1.0's, the top's and the flat figures
from the sign-off run `msr_top-a` and flat timing of the new top layout (built from commit
6874dcf). Revisions `b1`, `b` and `c` are in the table under Status, and `runs/signoff.csv` holds
the recorded figures of every configuration.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, setup | 893 ps at SS 0.63 V 100 C, 25 ps uncertainty, 5% OCV | slice +6.7 ps, top +19.9 ps; flat +35.7 ps | sign-off runs; runs/flat/timing.txt |
| hold, every corner | 8 ps uncertainty, checked at FF as well | slice +1.5 ps (FF); top +7.3 ps (FF); flat +5.6 ps (FF) | same |
| APB clock | 100 MHz, asynchronous, 300 ps setup uncertainty | met in the top's timing (pclk group), crossings check passes | top sign-off |
| scan shift | 100 MHz, full scan | shift setup met by 4.71 ns (slice) and 6.23 ns (top) at SS; chains flush on both final netlists (13,296 and 8,984 bits) | runs/msr_*/scan_flush.txt |
| slice rate | 36/LANES cycles per pixel at 4x, 72/LANES at 8x | 12.000 and 24.000 (LANES = 3, H = 6); H = 4: 12.375 and 24.750; H = 8: 12.094 and 24.188 | slice bench `workload` |
| engine rate | four pixels every 36/LANES cycles at 4x, 72/LANES at 8x | 12.000 and 24.000 (H = 6); H = 4: 12.375 and 24.750; H = 8: 12.094 and 24.188 | top bench `workload` |
| conflict replay (`b1`, `b`) | fewer cycles than revision `a` on a workload with bank conflicts | 15.167 cycles a pixel against revision `a`'s 18.000 (4x, three tiles of six rows with conflicts), 15.7% fewer; 14.000 on the `replay` run | slice benches of `msr_slice-a`, `-b1` and `-b` (`conflicts`, `replay`) |
| saturation flag (`b`) | a sticky bit a slice, set when packing saturates a channel, read and cleared over APB | set only by its own slice's saturating tiles in each mode, read and cleared through the SAT register, a clear in the cycle of a saturation and each reset alone with the bit set as the interface states; ECO 161 cells (slice) and 26 (top) | benches of `msr_slice-b` (`saturation`, `flag`) and `msr_top-b` (`sat`) |
| slice cells | about 26,000, at most 52,000 | 40,996 synthesized, 44,859 placed | slice sign-off; runs/msr_slice/cells.txt |
| top cells | about 12,000, at most 24,000 | 12,115 synthesized, 18,648 placed (4,658 of them hold buffers) | top sign-off; runs/msr_top/cells.txt |
| SLVT share | at most 32% of cells | 8.5% (slice), 9.0% (top) | runs/msr_*/figures.txt |
| slice outline | near square, 48% starting utilization; at most 18,900 um2 | 137.43 x 137.43 um (18,887 um2); 48.0% at floorplan, 54.2% routed | runs/msr_slice/figures.txt |
| top outline and channels | rectangle, plain channels at most 10 um; at most 95,500 um2 | 284.742 x 335.070 um (95,409 um2); 9.018 um between the slices of a row | runs/msr_top/figures.txt |
| routing layers | slice M1 to M6, top to M7 | routing check passes at both levels | sign-off |
| port budgets | 360 ps color cache, 450 ps write path, 5 ns APB | sdc and clocks checks pass at both levels | sign-off |
| clock tree | insertion and skew per level | slice 313 ps at SS, 79 ps skew; top 594 ps at SS, 49 ps skew | sign-off figures |
| top port registers | within 30 ps of the mean arrival (plan) | 11.1 ps at SS, 9.0 at TT, 7.8 at FF | top sign-off goal; runs/msr_top/port_arrivals.txt |
| IR drop | 3% per rail: 1.0% slice, 2.0% top | 0.77% (slice); top 1.57% (11.0 mV) with the slices' power drawn through their pins | sign-off ir |
| DRC, LVS | no class of error beyond a stock block's | 0 violations and LVS clean at both levels | sign-off drc, lvs |
| power (TT, workload) | not specified | 78.9 mW a slice; 345.1 mW for the engine | sign-off power |

The rate targets hold for tile heights that are a multiple of three. With three lanes the last
group of a tile is partial when 16 H is not a multiple of three, and its idle lanes cost a full
group time, so other heights miss the target by up to 3.1% (H = 4).

### Cell counts

The plan estimated 26,000 cells a slice and about 116,000 for the engine. The final layouts hold
44,859 placed cells a slice and 18,648 at the top, 198,084 in all. Of a slice's cells, 37,923 are
the units' own logic: three lanes of 7,103 cells each (four FP16-by-weight multipliers and four
exact 53-bit channel sums, a 44-bit accumulator with its 9-bit residue for each channel), the
pack's four FP16 rounders and output registers (5,898), the line-buffer writer with its staging
queues (5,318), the sequencer (3,047) and the crossbar (2,191). The rest are the flow's clock tree
(1,577), hold buffers (3,239) and other repair buffers (2,115). At the top (the new layout of
revision `a`), 11,347 are the units' logic, and the clock tree (852), hold buffers (4,658) and
repair buffers (1,777) make up the rest. `make figures` writes these counts
(`runs/msr_*/cells.txt`).

### Revision c against revision b

Revision `b` from the release 1.0 run, `c_base` (revision `b`'s RTL with revision `a`'s flow
settings on `b`'s outline) and `c` from the development runs of [runs/stepping_c.rst](runs/stepping_c.rst)
(commits 18011c4 to a2639de); counts from `flow/scripts/cell_accounting.tcl`, area and power
(TT, workload) from sign-off. Release 1.1 rebuilt `b` and `c` to the same databases and gave the
same counts and sign-off figures. Revision `b`'s counts are revision `a`'s layout, which `b`'s ECO
keeps apart from its 161 (slice) and 26 (top) cells.

| figure | slice `b` | slice `c_base` | slice `c` | top `b` | top `c_base` | top `c` |
|---|---|---|---|---|---|---|
| hold buffers | 3,239 | 3,696 | 1,304 | 4,581 | 4,588 | 1,751 |
| on shift hops | 2,461 | 2,314 | 198 | 2,605 | 2,537 | 173 |
| clock-tree cells (dummy loads) | 1,577 (648) | 1,538 (641) | 907 (0) | 880 (285) | 855 (266) | 586 (0) |
| other repair buffers | 2,115 | 2,057 | 2,058 | 1,786 | 1,833 | 1,795 |
| spare cells | 0 | 0 | 240 | 0 | 0 | 90 |
| placed cells | 45,185 | 45,707 | 42,925 | 18,917 | 18,946 | 15,892 |
| cell area (um2), goal 6,550 and 2,650 | 6,687.5 | 6,710.6 | 6,434.0 | 2,836.1 | 2,840.0 | 2,536.8 |
| power (mW) | 78.9 | 78.7 | 78.2 | 345.4 | 344.6 | 342.5 |
| clock / register / combinational (mW) | 6.29 / 6.88 / 9.92 | 6.11 / 6.88 / 9.91 | 5.62 / 6.99 / 9.80 | 2.53 / 1.71 / 1.18 | 2.44 / 1.71 / 1.21 | 2.39 / 1.74 / 1.13 |
| macro / leakage (mW) | 55.80 / 1.25 | 55.80 / 1.25 | 55.79 / 1.24 | 339.98 / 0.43 | 339.23 / 0.42 | 337.25 / 0.42 |

## Building and testing

The test command, which CI runs from `.ci/run`:

    make test

It runs the model's unit tests, the pin table script's test, a test of revision `c`'s hold
repair by endpoint class on a small netlist with the slice's and the top's margins
(`tests/flow/hold_classes_test.tcl`), a test of the release stages' memory reservations
(`tests/flow/stage_memory_test.py`), a test that the top ECO of `b` gives one edit file under
eight hash seeds (`tests/eco/eco_top_leaf_test.py`) and the four-state reset simulation, then
`signoff run --only lock,design,bench,coverage,mutants` on both levels of revision `a` and of
revision `b` and on the slice of revision `b1` (with the bench of the top of `b1`), each on a
copy of the sources with the revision's patches applied (`make rev-b1`, `make rev-b`), the slice
through placement with its early sign-off, its floorplan, scan and Vt checks and its scan flush,
the slice's views, and the top's synthesis with its early sign-off. At commit fd508f5 `.ci/run`
took 109 minutes in a clean clone with an empty HOME, at low priority on a machine that was also
running a clean `make signoff`.

`make slice`, `make views` and `make top` are the flows to GDS (about 40 and 55 minutes on 8
threads). `make eco-b1`, `make eco-b` and `make eco-top-b` are the ECO stages of revisions `b1` and
`b` on the routed databases, `make top-b1` the top of `b1`, and `make views-b1` and `make views-b`
the slice views of each revision. `make signoff` rebuilds every level and revision from a clean
work area as a graph of stages (`flow/release.mk`, up to `RELEASE_JOBS` = 5 side by side, each
reserving its peak memory from `flow/stage_memory.txt` within `RELEASE_MEMORY_GIB` = 42): revision
`a`'s flows, the ECO stages, revision `c`'s flows, each level's hand-off views, the eight sign-off
runs and the project's own checks on every final layout (scan flush, flat timing for each revision with `make flat REV=...`,
figures, port-register arrivals). The flows run on their configurations' 8 threads and the ECO
stages on 4, whatever `THREADS` says, since their routing changes with the thread count.
`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_ARGS=--release` is the release
run, whose record check compares its figures with that file (sign-off refuses both arguments
together). The release 1.0 run (commit edd3a06, six configurations) took 2 hours 59 minutes on 15
cores; the release 1.1 run (commit 548b38f, eight configurations, `RELEASE_JOBS=4`) took 4 hours
10 minutes, its critical path through the slice ECOs, both layouts of `c` and the top's sign-off
of `c` ([runs/release.rst](runs/release.rst)). `make slice-c` and `make top-c` build revision `c` (`C_BASELINE=1` its baseline `c_base`), and
`make figures-c`, `make spares-c`, `make hold-margins` and `make clock-insertion` give its counts,
spare check, hold margins by class and clock insertion. `make pictures` draws the
routed levels for `runs/`, `make power-sources` regenerates the top's IR feed points, and
`make cases` regenerates the bench vectors in `tests/cases/` from the model.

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
| `tests/` | `gen_cases.py` and the vectors it generates in `tests/cases/`; `tests/scan/` the scan flush, `tests/xprop/` the four-state reset simulation, `tests/eco/` a run of the top ECO's placement check on a bad placement, `tests/flow/` the hold class and stage memory tests |
| `flow/` | ORFS configurations, SDC by mode, floorplan, pin, grid, scan and check scripts |
| `signoff/` | sign-off configurations of each level and revision; `*.limits.toml` are the locked limits |
| `eco/` | revisions `b1` and `b` as patches of the RTL and benches, applied by `eco/revisions.mk` |
| `handoff/` | committed LEF, Liberty and SDC of each revision and level (`make handoff-update`) |
| `designs/` | design descriptions read by `signoff` and the flow |
| `doc/` | plan, interface, design review and its coverage |
| `runs/` | run table, run records, report excerpts and layout pictures |
