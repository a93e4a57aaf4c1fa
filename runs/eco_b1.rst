=====================================
Revision b1: the conflict replay ECO
=====================================

Revision ``b1`` changes only the sequencer (``u_seq``). The ECO stage (``make eco-b1``,
``flow/eco/eco_b1.tcl``) starts from revision ``a``'s routed slice (the clean rebuild at commit
126c7e6; the release run at cfb9856 built the same database byte for byte, ``runs/release.rst``)
and from the ``b1`` RTL synthesized by the slice's flow. ``flow/eco/eco_b1.py`` simulates both
netlists from the same register states, finds the 58 of 871 compare points (register inputs, clock
gate enables and sequencer outputs) whose values differ, and copies the ``b1`` cones that drive
them down to nets whose values revision ``a`` already has. Sign-off's ``equiv`` check proves the
result. The figures below are from the stage run on 4 threads with the scripts of the commit that
adds this text, on the ``b1`` netlist of 41,137 cells, and from sign-off run ``msr_slice-b1`` on its
database, which gives SIGNOFF PASS (``runs/msr_slice_b1/signoff.txt``, ``eco.txt``).

The release run at commit edd3a06 (``runs/release.rst``) built this revision's slice and top again
from an empty build folder. Its databases equal the ones recorded here byte for byte, its
sign-off runs give the same figures (``msr_slice-b1`` and ``msr_top-b1`` SIGNOFF PASS), and the
excerpts in ``runs/msr_slice_b1/`` and ``runs/msr_top_b1/`` are now written from it.

An earlier stage run (commit b80bef2) had started from a ``b1`` netlist of 41,147 cells, synthesized
before commit d4e0759 changed the ``b1`` patch (a flag register for the replay assertions, which
synthesis removes, but after which Yosys maps the rest differently). Its sign-off passed with 272
cells, but the release run at cfb9856 could not rebuild it: on the new netlist the stage's
threshold-voltage swaps ran out of cells at -10.9 ps (``runs/release.rst``). The stage now sizes up
new cells on failing paths at placement (below).

The change by unit
==================

The new logic is all in ``u_seq``; the 11 resized cells are swaps of start cells to SLVT on the
read-address paths of ``u_seq`` and ``u_sched`` (see Timing). New cells that the stage sized up or
swapped count once, as added.

=====================================  =====  =======  =======  =====
change                                 added  removed  resized  moved
=====================================  =====  =======  =======  =====
replay logic copied from ``b1``          219        0        0      0
``pending[2]`` in ``issue_same[1]``'s      1        1        0      0
place
unloaded cells that read                   0        5        0      0
``issue_same[1]``
tie for one input of unloaded logic        1        0        0      0
registers renamed to ``b1``'s names       11       11        0      0
setup swaps to SLVT after routing          0        0       11      0
total (sign-off's frozen figures)        232       17       11      0
=====================================  =====  =======  =======  =====

The count of 260 (sign-off's ``eco_cells`` goal, at most 448) is 0.58% of revision ``a``'s 44,859
cells. Sign-off counts 547 nets routed again: the 400 nets that the edits touched and those whose
wires changed in the router's search and repair.

Four registers that ``b1`` no longer reads (``issue_same[2]``, ``issue_same[5]``,
``step_final``, ``started``) stay in place with their scan positions, and so do the 56 cells of
revision ``a`` whose loads the edit moved to new logic. Removing them counted 178 cells in an
earlier run of the stage and freed no site that the new cells needed. ``pending[2]`` takes the
site, clock leaf (``clknet_4_12__leaf_u_seq/issue_gclk``) and scan position of
``issue_same[1]``, so no chain changes its length or polarity. Eleven kept registers are renamed
to the names the ``b1`` netlist gives them (``read_flags_q`` and the queue positions gain an
enable, so Yosys names them ``$_DFFE_PN_``), since sign-off pairs registers by their whole names.
Each rename counts once as removed and once as added.

The picture shows the added cells in red over revision ``a``'s routing
(``runs/msr_slice_b1/eco.png``, ``flow/eco/eco_image.py``). Most sit in the sequencer at the top
edge, between the schedule SRAM and the banks' address registers.

Timing
======

The replay terms make the schedule read depend on the lagging lane's bank comparison, so the path
from the group registers and ``u_pack``'s ``pack_empty`` through the new load and room terms into
``sched_addr`` and the schedule SRAM's chip enable grew. On placement estimates the worst setup
slack went from -7.0 ps (revision ``a``, same estimate) to -93.2 ps. The stage then sizes the new
cells with every other cell held (``eco_size_new`` in ``flow/eco/eco_repair.tcl``:
``repair_timing -setup`` with sizing only; buffering stopped on a start net when it was allowed),
which took six new cells up a size (-48.8 ps), places the four whose width changed again, and
swaps new cells on failing paths to SLVT (-33.5 ps). After routing, a session of its own extracts
the layout, reads the extraction into both corners and swaps cells on paths below +3 ps, new cells
first and then start cells, none that drives a clock net. Its figures equal sign-off's: -28.2 ps
before the swaps, +4.5 ps after 11 swaps, hold +1.6 ps at FF. Two earlier runs of the stage were
discarded: one had also swapped eight clock-tree buffers, and in the other the extraction had
annotated one corner only, which read +41 ps where sign-off found -94 ps.

=========================  ==============  ==============  ==========================================
run                        setup SS (ps)   hold FF (ps)    source
=========================  ==============  ==============  ==========================================
revision ``a``             +6.7            +1.5            sign-off, clean rebuild at 126c7e6
``b1``, earlier netlist    +6.8            +2.1            sign-off of the stage at b80bef2, 18 swaps
``b1``, release run        -10.9           +1.3            sign-off in the release run at cfb9856
``b1``, sized              +6.7            +1.6            sign-off ``msr_slice-b1``, 11 swaps
=========================  ==============  ==============  ==========================================

Power at TT on the workload stays at 78.9 mW. The scan flush passes on the final netlist with the
chain lengths of revision ``a`` (``runs/msr_slice_b1/scan_flush.txt``).

Routing
=======

The router reported 379 spacing violations on revision ``a``'s unmodified slice (a run of the
router on the start database alone, 130 on M1 and 249 on M2), every one beside a clock net under
the double-spacing rule, and kept them through every pass, while the route that made those wires
ended clean. The stage now routes with the clock nets' rule taken off and puts it back after; the
wires keep the spacing they were routed with. With that, the ECO routes clean in four passes (808,
86, 51 and 0 violations).

Three other faults were found by sign-off runs on earlier databases of the stage and are fixed:
the new flop's clock pin sat on a new net that had the printed name of its leaf (the database
escapes the slash in ``clknet_4_12__leaf_u_seq\/issue_gclk``), fill and new cells had no supply
connection, and an extraction before the final write dropped every patch of the router (15,199
minimum-area and 2,793 corner-spacing violations in sign-off's routing check).

Top of revision b1
==================

Revision ``b1`` changes nothing at the top. ``make top-b1`` reads revision ``a``'s routed top from
its DEF with the ``b1`` slice's LEF (``flow/eco/top_abstract.tcl``) and merges its GDS with the
``b1`` slice's. A byte copy of revision ``a``'s database does not serve: sign-off's frozen check
refuses a start that is the final layout itself, and its macros check found the slice's LEF in that
database to differ from the ``b1`` slice's in its obstructions (the new cells and the swaps). On
the database read from the DEF, frozen finds no change (0 of 189 cells) and macros passes.

Sign-off of ``msr_top-b1`` on it gives SIGNOFF PASS (``runs/msr_top_b1/signoff.txt``): setup
+39.4 ps at SS and hold +9.4 ps at FF as in revision ``a``, power 345.4 mW at TT, with the views
of the ``b1`` slice built above, 0 cells changed. A run started before the slice's own sign-off
had ended was stopped, since its ``levels`` check needs the slice's verdict first (an earlier
database's first run had failed only that check); the run above started once the slice's had
passed. Flat timing of revision ``b1`` is in ``runs/flat_timing.rst``, and the scan flush passes
on the top's netlist with revision ``a``'s chain lengths (``runs/msr_top_b1/scan_flush.txt``).
