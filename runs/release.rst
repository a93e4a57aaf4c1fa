============
Release runs
============

Release 1.0 is one ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder on one commit
(``flow/release.mk``), with SIGNOFF PASS for all six configurations. It has not been reached yet.
This file records each attempt.

First run, commit cfb9856
=========================

``make signoff SIGNOFF_ARGS="--release --record" THREADS=8`` in a fresh clone of commit cfb9856,
its build folder a new, empty folder, started at 11:09 (UTC, times below likewise).

Every sign-off stage stopped at once: sign-off refuses ``--record`` together with ``--release``
("CI and releases compare figures with the record; write it in a run of your own"). The release's
sign-off stages were then run with ``SIGNOFF_ARGS=--release`` on the same build, by ``make`` on
their stage files, once the stages before them had finished (revision ``a``'s and the slice of
``b1``). The Makefile now names ``--release`` alone for the release run. An earlier start of the
same run at commit a190acf had stopped in its first stage: the stages' own make inherited ``-j``
and the flow stopped on a file that one of its steps writes as a side effect; the stages now run
their make serially (commit cfb9856).

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice, revision a      11:09           11:55           flow to GDS and views, 47 minutes
top, revision a        11:55           13:16           flow to GDS, 81 minutes beside the stages below
slice ECO, b1          11:55           12:12           8 threads (see below)
slice ECO, b           12:12           12:30           from the b1 slice of this run
top, b1 and b          13:16           13:35           top of b1 read with the b1 slice's abstract;
                                                       the b ECO with this commit's routing step
sign-off msr_slice-a   12:23           12:44           SIGNOFF PASS
sign-off msr_top-a     13:17           14:05           SIGNOFF PASS
sign-off msr_slice-b1  12:23           12:46           SIGNOFF FAIL: slack, rebuilt, record
=====================  ==============  ==============  ==============================================

Revision a
----------

Both levels' final databases equal those of the clean rebuild at commit 126c7e6 byte for byte
(``6_final.odb`` and ``6_final.def`` of the slice and of the top have equal SHA-1 sums), and so do
their sign-off figures: ``msr_slice-a`` gives SIGNOFF PASS with setup +6.7 ps at SS and hold
+1.5 ps at FF, and its record check passes against ``runs/signoff.csv``. ``msr_top-a`` gives
SIGNOFF PASS with setup +39.4 ps at SS, hold +9.4 ps at FF and power 345.3 mW at TT; its levels
check (the slice's sign-off first), its goals (the outline and the port registers within 30 ps of
the mean arrival) and its record check pass. Revision ``a`` is therefore closed by one build from
an empty folder at one commit; its verdicts had come from two commits before. The excerpts in
``runs/msr_slice/`` and ``runs/msr_top/`` are written from these two runs
(``flow/scripts/run_excerpts.py``); ``make figures`` on this build gives the cell counts, the room
for the ECOs and the outline figures committed there, line for line.

Revision b1
-----------

``msr_slice-b1`` fails: setup -10.9 ps at SS (``u_pack/pack_empty`` through the new replay terms
to the schedule SRAM's chip enable), the committed ``b1`` views differ from this run's, and the ECO
changed 264 cells where the record holds 272. The ECO differs from the recorded one from its
first step: the ``b1`` netlist that this commit synthesizes has 41,137 cells, the one that the
recorded ECO started from 41,147. Commit d4e0759 had changed the ``b1`` patch after that ECO ran
(a flag that starts the replay assertions at the first reset; synthesis removes it, but Yosys then
maps the rest differently), and the level-by-level sign-off runs of ``b1`` and ``b`` were made on
databases from the earlier netlist. The release also ran the ECO stages on 8 threads, where the
recorded ones had run on 4. On this netlist the stage's threshold-voltage swaps ran out of cells
on the failing path.

Changes since: the ECO stages now size up new cells on failing paths at placement
(``eco_size_new`` in ``flow/eco/eco_repair.tcl``), the release runs them on their own pinned 4
threads, and revisions ``b1`` and ``b`` of both levels were built again level by level from this
commit's netlists with the scripts of commit 43d3f2c (``runs/eco_b1.rst``, ``runs/eco_b.rst``):
all four configurations give SIGNOFF PASS there, and flat timing and the scan flush pass for both
revisions. The next release run starts from those scripts. The sign-off runs of ``msr_slice-b``,
``msr_top-b1`` and ``msr_top-b`` of this release run were not made, since they would have judged
databases built from the failing ``b1`` slice and, for ``msr_top-b``, the routing step that leaves
clock nets open.

The project's own checks on this build: the scan flush passes on the final netlists of revision
``a`` (stage ``scan-a``: 13,296 bits through the slice, 8,984 through the top). Flat timing of
revision ``a`` (``make flat REV=a``, 14:05 to 14:07) gives setup +35.7 ps at SS and hold +5.6 ps at
FF in mode ``func``, and setup over 6.2 ns with hold +8.7 ps at FF in mode ``shift``, equal to
``runs/flat/timing.txt``. The port registers' clock arrivals (``make port-arrivals``) lie within
18.3 ps of the mean at SS, 13.0 ps at TT and 10.9 ps at FF, as in ``runs/msr_top/port_arrivals.txt``.
