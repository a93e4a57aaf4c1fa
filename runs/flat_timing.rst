===================================
Flat timing of the top and slices
===================================

``make flat`` times the top with its four slices flat in OpenSTA (``flow/scripts/flat_timing.tcl``),
one session for each mode and corner. Each session reads both levels' final netlists and
extracted parasitics from their sign-off runs (the slice's SPEF once for each copy, with
``-path``), links ``msr_top``, checks that every driver with a load is annotated, and applies the
top's SDC of the mode. It fails on a negative slack. The excerpt of the last run is
``flat/timing.txt``.

The release run at commit edd3a06 ran ``make flat`` for revisions ``a``, ``b1`` and ``b`` on its
own sign-off runs and gave the figures of the sections "Clean rebuild", "Revision b1" and
"Revision b" below again, to the tenth of a picosecond (``runs/release.rst``). The excerpts ``flat/timing.txt``, ``flat/b1_timing.txt`` and
``flat/b_timing.txt`` are written from that run by ``flow/scripts/run_excerpts.py --flat``.

Seventh top run (commit aada580)
================================

The sign-off runs of the slice at commit d9a0a29 and of the top's seventh run (commit aada580,
``top_route.rst``), whose slice views carry the extracted wire delay and whose chains clock each
slice ahead of the top's flops by the slice's own insertion delay (168.4 ps at FF):

=========  =============  ============  ==================  ==================
mode       corner         setup (ps)    hold (ps)           clock, top / slice
                                                            registers (ps)
=========  =============  ============  ==================  ==================
func       SS             +31.8         +18.1               617.3 / 620.6
func       FF             +209.8        +5.6                374.0 / 381.5
shift      SS             +6281.3       +31.4               630.5 / 612.7 [1]_
shift      FF             +6457.3       +8.7                379.0 / 374.6 [1]_
=========  =============  ============  ==================  ==================

Flat timing passes in both modes at both corners. The slices' registers are now clocked 3 ps
(SS) to 8 ps (FF) after the top's, against 67 to 106 ps before. The worst setup path at SS is
``wr_ready`` into ``u_rob/out_read_ptr`` (the register that the leaf split of the seventh run
moved onto a buffer of its own), and the worst hold path at FF lies inside ``u_slice0``, between
two of ``u_lbw``'s staging entries (+5.6 ps).

The clock columns are the mean late arrival of the rising edge at the registers of each level.

.. [1] Registers on ungated branches only. Not covered: in shift mode OpenSTA passes no rising edge
   through a clock gate whose test enable is held at 1, so 2,596 of the top's and 23,916 of the
   slices' registers have no arrival there and their shift paths are not timed flat (sign-off
   times them at each level). Each session takes about two minutes and 3 GB. The script now times
   every register in shift mode; the record "Flat timing in shift mode" gives the figures of the
   three revisions with it.

First run (top of commit e5aa41d)
=================================

This run used the sign-off runs of the slice at commit d9a0a29 and of the top at commit e5aa41d
(``top_route.rst``, third run).

=========  =============  ============  ==================  ==================
mode       corner         setup (ps)    hold (ps)           clock, top / slice
                                                            registers (ps)
=========  =============  ============  ==================  ==================
func       SS             -69.8         -3.1                494.5 / 600.4
func       FF             +159.6        -13.6               302.2 / 368.8
shift      SS             +6250.3       +21.5               not recorded
shift      FF             +6423.7       -1.1                not recorded
=========  =============  ============  ==================  ==================

The clock columns are the mean late arrival of the rising edge at the registers of each level.
The slices' registers are clocked 67 ps (FF) to 106 ps (SS) after the top's, although the top
placed each slice's clock pin ahead of its flops by the slice's own insertion delay. The cause
is the slice views: the view script extracted the slice's parasitics but never read them back,
so the Liberty views and the insertion-delay figure (115.9 ps at FF) carried no wire delay. Read
back, the FF figure is 168.4 ps. The view script was fixed, and the top's fifth run was built
against the corrected views.

Because the top's SDC takes its port budgets from the mean arrival of all registers, and the
flat design's registers are mostly the slices', the top's own ports lose that difference in
flat timing: the worst setup path is ``wr_ready`` into ``u_rob/wr_valid`` (-69.8 ps at SS), and
the worst hold paths are the top's ``wr_data`` outputs (-13.6 ps at FF). In shift mode the worst
hold is ``u_rob/px_ready[3]`` into ``u_slice3/px_ready_q`` (-1.1 ps at FF).

Clean rebuild (commit 126c7e6)
==============================

``make flat`` on the sign-off runs of the clean rebuild (``clean_signoff.rst``), with the top's
port-register step of the clock tree in place:

=========  =============  ============  ==================  ==================
mode       corner         setup (ps)    hold (ps)           clock, top / slice
                                                            registers (ps)
=========  =============  ============  ==================  ==================
func       SS             +35.7         +18.1               618.0 / 620.3
func       FF             +216.4        +5.6                374.6 / 381.9
shift      SS             +6287.5       +31.4               629.2 / 612.4 [1]_
shift      FF             +6462.3       +8.7                378.4 / 375.0 [1]_
=========  =============  ============  ==================  ==================

The worst hold path at FF is again inside ``u_slice0`` between two of ``u_lbw``'s staging entries
(+5.6 ps). The slice's own worst hold, +1.5 ps at FF on its ``ts_data`` inputs against a 0 ps
budget, does not appear here: in the top those inputs are driven by the weight generator's
registers, and no path into or inside a slice is below +5.6 ps. Excerpts: ``flat/timing.txt``.

Revision b1
===========

``make flat REV=b1`` reads the sign-off runs of ``msr_slice-b1`` and ``msr_top-b1`` on the ``b1``
databases built with the sizing step of the slice's ECO (``runs/eco_b1.rst``). Flat timing passes
in both modes at both corners (``runs/flat/b1_timing.txt``):

=========  =============  ============  ============
mode       corner         setup (ps)    hold (ps)
=========  =============  ============  ============
func       SS             +25.1         +18.1
func       FF             +215.7        +3.8
shift      SS             +6287.5       +31.4
shift      FF             +6462.3       +8.7
=========  =============  ============  ============

Setup at SS is 10.6 ps lower than revision ``a``'s (+35.7 ps in the clean rebuild); the earlier
``b1`` database, whose ECO had no sizing step, gave +15.9 ps. The worst hold path at FF lies inside
``u_slice1``'s sequencer, from ``issue_active[1]`` to ``tap_idle[1]`` (+3.8 ps), the path that is
also the slice's own worst hold path in its sign-off (+1.6 ps, ``runs/msr_slice_b1/timing.txt``).

Revision b
==========

``make flat REV=b`` reads the sign-off runs of ``msr_slice-b`` and ``msr_top-b``
(``runs/eco_b.rst``). Flat timing passes in both modes at both corners
(``runs/flat/b_timing.txt``):

=========  =============  ============  ============
mode       corner         setup (ps)    hold (ps)
=========  =============  ============  ============
func       SS             +25.1         +18.2
func       FF             +214.8        +3.8
shift      SS             +6286.8       +31.5
shift      FF             +6462.0       +8.7
=========  =============  ============  ============

The worst hold path at FF is revision ``b1``'s, inside ``u_slice1``'s sequencer (+3.8 ps).
