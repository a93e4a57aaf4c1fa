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

=============================  ==================  ==================
figure                         ``b`` (release 1.0)  ``c_base``
=============================  ==================  ==================
placed cells                   45,185              45,707
cell area                      6,687.5 um2         6,710.6 um2
hold buffers                   3,239 [1]_          3,696
hold buffers on shift hops     2,461 [1]_          2,314
clock-tree dummy loads         648 [1]_            641
clock-tree latency buffers     23 [1]_             17
setup SS / hold FF (func)      +4.3 / +1.6 ps      +16.1 / +7.1 ps
power at TT on the workload    78.9 mW             78.7 mW
=============================  ==================  ==================

.. [1] Revision ``a``'s layout, which revision ``b``'s ECO keeps apart from its 161 cells.

Recovery steps
==============

Each step is a setting of ``config_c.mk``, and its effect was measured at the clock-tree stage on
the baseline's placement (the repair's own count of hold buffers, 4 threads) before the whole
slice was built with all of them. The counts at this stage leave out the buffers that the repair
at global route adds (118 in the baseline).

=========================================================  ===========================  ==========
run on the baseline's placement                            hold buffers (clock-tree      dummy
                                                           stage)                        loads
=========================================================  ===========================  ==========
baseline (``c_base``)                                      3,578                         641
tree without dummy loads                                   3,565                         0
hold margins by class (9, 8, 8 ps)                         3,538                         641
chains re-stitched on the tree (one margin of 10 ps)       1,476                         641
all steps with the spare cells (revision ``c``'s own       1,162                         0
placement)
=========================================================  ===========================  ==========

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
