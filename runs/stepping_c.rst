==========================================
Stepping c: revision b laid out afresh
==========================================

Revision ``c`` is revision ``b``'s RTL, unchanged, laid out again as a drop-in for ``b``: the same
die and core (taken from revision ``b``'s final layout by ``flow/scripts/reference_outline.tcl``,
not sized from the new netlist), pins and pin order, macro placement, power grid and clock plan.
Its flow settings are ``flow/msr_slice/config_c.mk`` and ``flow/msr_top/config_c.mk``, which read
revision ``a``'s configuration and change only what is listed here; the released stages read none
of these files. ``make slice-c`` and ``make top-c`` build it; ``C_BASELINE=1`` builds the variant
``c_base`` with revision ``a``'s flow settings, the baseline that every recovery step is measured
against.

Where the cells went
====================

Release 1.0's layouts (``make figures``) spend cells without function in three places. The scan
chains are stitched after global placement, before the clock tree exists, so consecutive flops of a
chain sit on clock leaves tens of picoseconds apart, and hold repair puts one delay cell on a third
of the slice's shift hops. Hold is repaired on every endpoint with one margin (10 ps slice, 20 ps
top). The tree builder adds dummy loads to balance its levels.

Baseline
========

``make slice-c C_BASELINE=1`` (commit 18011c4's flow, 8 threads), then sign-off of the result
(``signoff run signoff/msr_slice_c.toml -D variant=c_base``, all checks but the bench, coverage,
mutants and rebuilt). Macro placement and every pin equal revision ``b``'s (compared instance by
instance on the floorplan database). Every check that ran passes but ``goals``: the cell area is
6,710.6 um2 against the 6,550 of the stepping, 23 um2 above revision ``b``'s 6,687.5 (the fresh
netlist of ``b``, the plan's estimate was 15 to 40).

===========================  ===================  ===============
figure                       ``b`` (release 1.0)  ``c_base``
===========================  ===================  ===============
placed cells                 45,185               45,707
cell area                    6,687.5 um2          6,710.6 um2
hold buffers                 3,239 [1]_           3,696
hold buffers on shift hops   2,461 [1]_           2,314
clock-tree dummy loads       648 [1]_             641
clock-tree latency buffers   23 [1]_              17
setup SS / hold FF (func)    +4.3 / +1.6 ps       +16.1 / +7.1 ps
power at TT on the workload  78.9 mW              78.7 mW
===========================  ===================  ===============

.. [1] Revision ``a``'s layout, which revision ``b``'s ECOs keep apart from their 161 (slice) and 26
   (top) cells.

Recovery steps
==============

Each step is a setting of ``config_c.mk``, and its effect was measured at the clock-tree stage on
the baseline's placement (the repair's own count of hold buffers, 4 threads) before the whole
slice was built with all of them. The counts at this stage leave out the buffers that the repair
at global route adds (118 in the baseline).

======================================================  ==============================  ===========
run on the baseline's placement                         hold buffers, clock-tree stage  dummy loads
======================================================  ==============================  ===========
baseline (``c_base``)                                   3,578                           641
tree without dummy loads                                3,565                           0
hold margins by class (9, 8, 8 ps)                      3,538                           641
chains re-stitched on the tree (one margin of 10 ps)    1,476                           641
all steps with the spare cells (``c``'s own placement)  1,162                           0
======================================================  ==============================  ===========

Chains re-stitched on the tree
------------------------------

``flow/scripts/scan_restitch.tcl`` runs after the tree and before hold repair. It keeps the strips
of ``scan_stitch.tcl`` (a domain's scan flops cut west to east into strips of equal count) and walks
each strip leaf by leaf: the flops of one leaf in a row, and from leaf to leaf the next leaf is
picked near and clocked no later than the last flop, at SS and FF. A hop is capped at 25 um, since
SDFH has only QN and the SI wire loads the functional net (0.93 ps per um on an ``SDFHx1`` at SS,
measured on revision ``a``'s slice). The chains keep their count, ports, lengths within one flop,
the polarity rule and the rule that no chain ends on a synchronizer's first stage.
``flow/scripts/chain_report.tcl`` traces the chains of a finished layout and fails on an open,
looped, inverted or mixed chain, a scan flop on no chain or a chain that ends on a synchronizer's
first stage; the slice's report is ``msr_slice_c/chains.txt``. Most hops are under 5 um, but 39 of
6,680 run past the cap (up to 124.8 um), where a strip crosses a macro column or a leaf waited too
long.

Hold margins by endpoint class
------------------------------

``flow/scripts/post_cts_c.tcl`` repairs hold on the functional SDC with ``scan_en`` free, as before,
in one pass a class: scan inputs, SRAM inputs, and every other endpoint (register data pins and
outputs). Each margin is the difference between the repair's estimate (the clock-tree database
with placement parasitics) and the routed result (the final database with its extracted
parasitics) at FF, endpoint by endpoint, on the baseline (``make hold-margins
MEASURE_VARIANT=c_base``, ``flow/scripts/hold_estimate.tcl`` and ``hold_margins.py``), among the
endpoints that the baseline's repair left within 10 ps above its margin, at the 99.9th
percentile, rounded up. The delay of cells added after the tree (hold buffers of the global-route
repair) is counted as part of the estimate's error on the slice; at the top the global-route
repair put buffers on 80 of the 694 data endpoints in the band, and counted so the figures read
+24.3 ps (data) and +16.9 ps (scan); without it +6.4 and +13.0, which the top takes, since
revision ``c`` keeps that repair.

=========  ===============  ====================  ========================  ===========
level      class            endpoints in band     estimate less routed,     margin
                                                  p99.9 (worst)
=========  ===============  ====================  ========================  ===========
slice      scan inputs      2,301                 +8.1 (+10.9) ps           9 ps
slice      data pins        550                   +7.4 (+7.5) ps            8 ps
slice      SRAM inputs      88                    +7.8 (+7.8) ps            8 ps
top        scan inputs      713                   +13.0 (+13.1) ps          14 ps
top        data pins        694                   +6.4 (+6.6) ps            7 ps
top        SRAM and slice   none                  none                      20 ps
           inputs
=========  ===============  ====================  ========================  ===========

Read over every endpoint estimated below 30 ps, the slice's SRAM inputs give +16.0 ps, from
endpoints far above the margin; a first run with 16 ps put 679 hold buffers on them, against 483
at 8 ps. A repair in rising order of margin was also tried on the slice's placement (every class
to 8 ps, then the scan inputs to 9): 1,152 buffers against 1,162.

Clock tree
----------

The tree builder's dummy loads balance the capacitance of its levels. Without them
(``-dont_use_dummy_load``) the slice's tree has the same insertion and skew
(``make clock-insertion``, registers of ``clk``, final layouts with extracted parasitics), so
revision ``c`` builds its trees without them. The latency buffers (17) stay, since the builder
inserts them only where its branches differ.

=======  ==============================  ==============================
corner   ``c_base`` mean / skew           ``c`` mean / skew
=======  ==============================  ==============================
SS       298.3 / 55.8 ps                 294.7 / 56.4 ps
TT       219.6 / 43.3 ps                 216.9 / 44.2 ps
FF       175.8 / 40.9 ps                 173.7 / 38.1 ps
=======  ==============================  ==============================

At the top (same command, ``MEASURE_LEVELS=msr_top``, the signed-off layout of commit a2639de
against the ``c_base`` top), without the 266 dummy loads, the registers of ``clk`` are clocked
about 25 ps earlier and their skew is larger, by 22 ps at SS; sign-off's clocks check passes on
both. The tree keeps 23 latency buffers (19 in ``c_base``). The top's port registers
(``make port-arrivals``) lie within 18.6, 14.3 and 12.2 ps of the mean in ``c_base`` and 24.7,
17.1 and 13.3 ps in ``c`` at SS, TT and FF, against the plan's 30 ps. The two layouts also differ
in their pins (``c_base`` was laid out with the flow's pin placer) and chain order, so the
difference is not the dummy loads' alone.

=======  ==============================  ==============================  ========================
corner   ``c_base`` mean / skew           ``c`` mean / skew               port registers
=======  ==============================  ==============================  ========================
SS       570.5 / 56.8 ps                 540.7 / 79.2 ps                 18.6 / 24.7 ps
TT       427.3 / 47.9 ps                 406.4 / 60.4 ps                 14.3 / 17.1 ps
FF       344.5 / 43.2 ps                 329.1 / 49.7 ps                 12.2 / 13.3 ps
=======  ==============================  ==============================  ========================

Spare cells
-----------

``flow/scripts/spare_cells.tcl`` places groups of a tie cell, seven gates (NAND2, NOR2, INV, AOI22,
OAI22, AOI21, BUFx4) and two ``SDFHx1`` flops after global placement, half a percent of revision
``b``'s placed cells: 24 groups (240 cells, 36.0 um2) in the slice and 9 (90 cells, 13.5 um2) at the
top. Half of the groups sit in the sequencer's area (its issue and stage address logic) at the
slice and the APB block's at the top, the rest on a spread over the core. Gate inputs and flop D
pins are tied low, outputs are open, the gates and ties are ``dont_touch``, and the flops are clocked
from the ungated clock and stitched into the chains, an even number in each (slice 4, 8, 14 and 22).
``flow/scripts/check_spares.tcl`` checks a final layout (inputs tied, outputs open, supplies
connected, flops on an ungated leaf and on a chain) and lists the sites (``msr_slice_c/spare_sites.txt``);
``tests/spares/broken_spare_fails.tcl`` shows it failing on a gate input moved to another net, a
loaded output, a flop off its chain, a flop behind a clock gate and an open supply pin. The first
slice run left the supply pins of the 192 ``dont_touch`` cells on no net (``global_connect`` skips
``dont_touch`` cells), which sign-off's ``grid`` check found; the cells now get their supplies
before they are marked, and the spare check fails on an open supply pin.

The top
=======

The top was built the same way: ``make top-c C_BASELINE=1`` with revision ``c_base``'s slice
views, then ``make top-c`` with revision ``c``'s. Its first full run (not kept) repaired hold at
global route with the flow's one margin of 20 ps and put 2,275 buffers back on the endpoints that
the classes had left between 7 and 20 ps after the tree. ``flow/scripts/grt_pre_c.tcl`` now turns
that repair into a setup repair and the same repair by class (``PRE_GLOBAL_ROUTE_TCL`` of the top's
``config_c.mk``), which then added 15 buffers. The slice keeps the flow's repair at global route
with its 10 ps margin: it added 142 buffers to the 1,162 of the class repair, and the slice had
been built and signed off before the top showed the cost.

The top's pins are placed by the flow's pin placer, whose result follows the placement of the
cells, so the first layout moved 515 of the 581 pins and reordered 511 against revision ``b``, and
sign-off's ``frozen`` check failed on ``pins`` and ``pin_order`` (the slice places its pins by
rule in ``pins.tcl`` and keeps every one). ``flow/scripts/reference_pins.tcl`` copies revision
``b``'s pins shape for shape at the floorplan (``FOOTPRINT_TCL``). The flow erases that setting
outside the floorplan stage, so its place step ``3_2_place_iop`` runs the pin placer all the
same: a second layout (commit 790744d) still changed the shapes of 524 ports there, as a
comparison of each stage's database with revision ``b``'s showed. ``reference_pins_place.tcl``
(``POST_IO_PLACEMENT_TCL``) now copies the pins back after that step; from then on every stage's
database equals revision ``b``'s in every pin, and ``frozen`` passes.

That layout failed one goal: the port skew, 35.1 ps against 30 ps at most. Sign-off counts the
chains' first and last flops as port registers of ``scan_in`` and ``scan_out``, and the re-stitch
started each chain at the leaf nearest its ``scan_in`` port whatever its arrival: with ``b``'s pins
two chains began on flops at +35.1 ps and -31.4 ps from the mean arrival at SS (``port_arrivals.tcl``
with the scan ports counted, read on that run's netlist and parasitics). The functional port
registers were within 24.9 ps. ``scan_restitch.tcl`` now takes a window (``SCAN_END_WINDOW_PS``,
15 ps in the top's ``config_c.mk``, unset in the slice's, whose ends were within 13.3 ps): a chain
starts at the nearest leaf whose entry flop lies within the window of its domain's mean arrival at
the slow and the fast corner, and ends on the latest flop of the walk that lies within it and is no
synchronizer's first stage. The estimate after the tree put the eight chain ends between -5.7 and
+15.0 ps; with the window unset the slice's script does as before: the slice rebuilt with it in a work
folder of its own gives a ``6_final.odb`` equal to the signed-off one (SHA-1
8ade2862d795742dff27b4b4ba69c3b887b7e90f both), as did a rebuild with the scripts of commit
790744d.
Release 1.1 (commit 548b38f, ``release.rst``) built both levels of ``c`` again from an empty
build folder, after ``a``, ``b1`` and ``b``: its ``6_final.odb`` files equal the ones these records
come from (slice 8ade2862d795742dff27b4b4ba69c3b887b7e90f, top
9e8609192d7375ecb8bcb5c36afe14987bffd399), and ``msr_slice-c`` and ``msr_top-c`` give SIGNOFF PASS
with their goals there.

Hold repair of the final top layout, by pass: after the tree, SRAM and slice inputs at 20 ps found
nothing to do, the scan inputs at 14 ps took 160 buffers and the data pins at 7 ps 1,521; at global
route the same passes added 17 and 53 (the baseline's one pass at 20 ps after the tree: 4,487
endpoints). The first layout, with the moved pins, had taken 190 and 1,429 after the tree and 15 at
global route.

Results
=======

Revision ``b`` is release 1.0's sign-off (``runs/msr_slice_b/``, ``runs/msr_top_b/``), ``c_base``
and ``c`` this work's (``msr_slice_c/``, ``msr_top_c/``). Counts are from ``make figures`` and
``make figures-c`` (``flow/scripts/cell_accounting.tcl``), area and power from sign-off (TT, the
workload of the bench).

================================  ===========  ================  ============  ============  ==============  ============
figure                            slice ``b``  slice ``c_base``  slice ``c``   top ``b``     top ``c_base``  top ``c``
================================  ===========  ================  ============  ============  ==============  ============
hold buffers                      3,239 [1]_   3,696             1,304         4,581 [1]_    4,588           1,751
of them on shift hops (QN to SI)  2,461 [1]_   2,314             198           2,605 [1]_    2,537           173
clock-tree cells                  1,577 [1]_   1,538             907           880 [1]_      855             586
of them dummy loads               648 [1]_     641               0             285 [1]_      266             0
other repair buffers              2,115 [1]_   2,057             2,058         1,786 [1]_    1,833           1,795
spare cells                       0            0                 240           0             0               90
placed cells                      45,185       45,707            42,925        18,917        18,946          15,892
cell area (um2)                   6,687.5      6,710.6           6,434.0       2,836.1       2,840.0         2,536.8
power (mW)                        78.9         78.7              78.2          345.4         344.6           342.5
clock power (mW)                  6.29         6.11              5.62          2.53          2.44            2.39
register power (mW)               6.88         6.88              6.99          1.71          1.71            1.74
combinational power (mW)          9.92         9.91              9.80          1.18          1.21            1.13
macro power (mW)                  55.80        55.80             55.79         339.98        339.23          337.25
leakage (mW)                      1.25         1.25              1.24          0.43          0.42            0.42
setup SS / hold FF (ps)           +4.3 / +1.6  +16.1 / +7.1      +11.2 / +5.8  +39.0 / +9.3  +21.2 / +7.0    +34.1 / +6.4
================================  ===========  ================  ============  ============  ==============  ============

Clock, register and combinational power are sign-off's groups; leakage is included in each group
and given apart. The slice's register power rose by 0.11 mW with its 48 spare flops on the
clock.

Sign-off and the project's checks
=================================

``msr_slice-c`` gives SIGNOFF PASS with both goals (``signoff run signoff/msr_slice_c.toml
--record``, commit 6a28f81's layout, ``msr_slice_c/signoff.txt``), which recorded its row in
``signoff.csv``. The slice's scan flush passes 13,368 bits through four chains of 1,671 flops, and
the spare check passes. ``msr_top-c`` gives SIGNOFF PASS with its goals (same command, commit
a2639de's layout, ``msr_top_c/signoff.txt``): cell area 2,536.8 um2, power 342.5 mW and port skew
24.7 ps, setup +34.1 ps at SS and hold +6.4 ps at FF; the run recorded its row. Its scan flush passes
9,040 bits, the spare check passes, and its port registers lie within 24.7 ps (SS), 17.1 ps (TT)
and 13.3 ps (FF) of the mean arrival (``make port-arrivals REV=c``, ``msr_top_c/port_arrivals.txt``);
with the scan ports counted as well, the chains' first and last flops lie within 18.7 ps at SS.
The earlier layouts of the top, with the moved pins (``frozen`` failed; 13.6 ps of port skew) and
with ``b``'s pins before the chain-end window (the port skew goal failed at 35.1 ps), were not
kept, nor were their figures in ``signoff.csv``. Flat timing of ``c`` (``make flat REV=c``,
``flat/c_timing.txt``), with every register clocked in both modes:

=======  ======  ==========  ==========
mode     corner  setup       hold
=======  ======  ==========  ==========
func     SS      +11.3 ps    +19.8 ps
func     FF      +205.7 ps   +5.8 ps
shift    SS      +6201.4 ps  +19.8 ps
shift    FF      +6420.3 ps  +5.8 ps
=======  ======  ==========  ==========

Open
====

- The slice's repair at global route keeps the flow's one margin (10 ps, 142 buffers).
- The margins are read with the delay of later-added cells counted at the slice and without it
  at the top (above); both readings are in ``make hold-margins``. On revision ``c``'s own slice
  the routed result stayed within the margins without that delay (scan inputs +4.3 ps, data
  +5.9 ps, SRAM inputs +2.5 ps at the 99.9th percentile) and beyond them with it (data +13.1 ps,
  SRAM inputs +20.1 ps), and sign-off's hold at FF is +5.8 ps.
- Hops beyond the 25 um cap remain where a strip crosses a macro column or where the chain-end
  rules move a flop to the end (39 in the slice, up to 124.8 um; 13 at the top, up to 122.5 um on
  ``clk`` and 167.2 um on the ``pclk`` chain).
- Each step was measured alone at the slice's clock-tree stage only; the top's steps were
  measured together against its baseline.
- The top's register skew is 79.2 ps at SS against the baseline's 56.8 (sign-off's clocks check
  passes); whether the dummy loads, the pins or the chain order cause it was not measured apart.
