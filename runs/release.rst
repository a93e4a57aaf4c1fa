============
Release runs
============

Release 1.0 is one ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder on one commit
(``flow/release.mk``), with SIGNOFF PASS for all six configurations. The second run, at commit
edd3a06, reached it. Release 1.1 adds revision ``c`` of both levels: the same command at commit
548b38f gives SIGNOFF PASS for all eight configurations and release 1.0's databases for ``a``,
``b1`` and ``b``. This file records both attempts at release 1.0, a start of the release 1.1 build
that was stopped before its end, and release 1.1.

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

Second run, commit edd3a06: release 1.0
=======================================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` in a fresh clone of commit edd3a06, its build
folder a new, empty folder, started at 17:17 (UTC) and ended at 20:16 with exit status 0, after
2 hours 59 minutes, with no other layout job on the machine. All six configurations give SIGNOFF PASS,
each with its record check against ``runs/signoff.csv``, and the project's own checks pass on
every final layout.

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice, revision a      17:17           18:00           flow to GDS and views, 43 minutes
top, revision a        18:00           19:03           flow to GDS, 63 minutes
slice ECO, b1          18:00           18:23           23 minutes, 4 threads
slice ECO, b           18:23           18:45           22 minutes, 4 threads
top, b1                19:03           19:05           revision a's top with the b1 slice's abstract
top ECO, b             19:06           19:24           18 minutes, 4 threads
sign-off msr_slice-a   18:02           18:15           SIGNOFF PASS, 30 checks
sign-off msr_slice-b1  18:25           18:40           SIGNOFF PASS, 31 checks
sign-off msr_slice-b   18:46           19:00           SIGNOFF PASS, 31 checks
sign-off msr_top-a     19:04           19:44           SIGNOFF PASS, 31 checks
sign-off msr_top-b1    19:06           19:48           SIGNOFF PASS, 32 checks
sign-off msr_top-b     19:33           20:15           SIGNOFF PASS, 32 checks
scan flush a, b1, b    19:03           19:32           passes on all six final netlists
flat timing a, b1, b   19:44           20:16           passes in both modes at SS and FF
=====================  ==============  ==============  ==============================================

The hand-off stages (views of each level and revision) took one to two minutes each, and the
figures and port-arrival stages under one. Every sign-off run names ``antenna`` and ``faults``
not applicable (no antenna rule in the kit's LEF, no fault listed), the slice runs ``levels``
(no partition below them) and the runs of revision ``a`` ``frozen`` (no start database).

Main figures (setup at SS and hold at FF in mode ``func``, power at TT on the workload):

==========  =========  ========  ========  ============  =======  ==========  ==========================
level       revision   setup     hold      placed cells  IR drop  power       ECO cells (limit)
==========  =========  ========  ========  ============  =======  ==========  ==========================
slice       a          +6.7 ps   +1.5 ps   44,859        0.77%    78.9 mW     -
slice       b1         +6.7 ps   +1.6 ps   45,074        0.77%    78.9 mW     260 of 448: 232 added,
                                                                              17 removed, 11 resized
slice       b          +4.3 ps   +1.6 ps   45,185        0.77%    78.9 mW     161 of 448: 136 added,
                                                                              25 removed
top         a          +39.4 ps  +9.4 ps   18,899        1.57%    345.3 mW    -
top         b1         +39.4 ps  +9.4 ps   18,899        1.57%    345.3 mW    0 of 189
top         b          +39.0 ps  +9.3 ps   18,917        1.57%    345.4 mW    26 of 189: 22 added,
                                                                              4 removed
==========  =========  ========  ========  ============  =======  ==========  ==========================

No ECO moved a cell. The ECOs rerouted 547 nets (slice ``b1``), 421 (slice ``b``) and 131 (top
``b``); sign-off's ``frozen`` check passes for every ECO revision with its listed exceptions, and
``equiv`` and ``rtl`` pass against each revision's own RTL. The top's port registers lie within
18.3 ps of the mean clock arrival at SS, 13.0 ps at TT and 10.9 ps at FF (``make port-arrivals``).

Flat timing of the top with its four slices (``make flat REV=...``):

=========  ================  ================  ================  ================
revision   func SS setup     func FF hold      shift SS hold     shift FF hold
=========  ================  ================  ================  ================
a          +35.7 ps          +5.6 ps           +31.4 ps          +8.7 ps
b1         +25.1 ps          +3.8 ps           +31.4 ps          +8.7 ps
b          +25.1 ps          +3.8 ps           +31.5 ps          +8.7 ps
=========  ================  ================  ================  ================

The scan flush passes through 13,296 bits of every slice revision and through 8,984 (``a``,
``b1``) and 9,016 (``b``) bits of the top.

Every final database of this run equals the one that the development build had made from the
same scripts (the SHA-1 sums of the six ``6_final.odb`` files are equal), revision ``a``'s equal
the first run's, and the excerpts that ``flow/scripts/run_excerpts.py`` writes from this run's
sign-off folders equal the committed ones apart from the bench's run time and the record check,
which a level-by-level run does not make. The excerpts in ``runs/msr_*/`` and ``runs/flat/`` are
now written from this run.
``make figures`` on this build gives the cell counts, ECO room and outline figures committed in
``runs/msr_slice/`` and ``runs/msr_top/`` line for line, and every sign-off run's ``rebuilt``
check passes, so the LEF, Liberty and SDC committed in ``handoff/`` equal this run's views.

The SHA-1 sums of the six released ``6_final.odb`` files, read on that run's build folder and again
on the development build, which gives the same sums:

=====================  ==========================================
database               SHA-1 of ``6_final.odb``
=====================  ==========================================
slice ``base`` (a)     275ae552ad4cd6753429a34ee4d4869fe5bf7ed2
slice ``b1``           278609fe23b045f45a1c2a6ac8eb6ea43bee8e19
slice ``b``            ff269e37399bc88087863cf1ae343af648c0edac
top ``base`` (a)       fa8ebe14b1d73e5f16843322d907c407d72b4ef1
top ``b1``             d395e64b5925fb4052cbb3782be3e96e05a5fe38
top ``b``              ab01c12942daddecd11b3e80337ac26f3b9b65bf
=====================  ==========================================

A later build of revisions ``a``, ``b1`` and ``b`` is released as 1.0 only if it gives these sums.


Release 1.1 build at commit 8827376, stopped
============================================

``make signoff SIGNOFF_ARGS=--release THREADS=8`` (``RELEASE_JOBS`` 3) in a fresh clone of commit
8827376, its build folder a new, empty folder, started at 09:40 (UTC) beside a CI run of commit
d8d7a27 (``.ci/run``, 09:37 to 10:24). It was stopped at 12:16, before revision ``c``'s layouts
had finished, so it is no release; release 1.1 is still to be run in full. Up to then:

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice, revision a      09:40           10:36           flow to GDS and views, 55 minutes beside CI
top, revision a        10:36           12:04           flow to GDS, 88 minutes beside the stages below
slice ECO, b1          10:36           11:06           30 minutes, 4 threads
slice ECO, b           11:06           11:37           31 minutes, 4 threads
top, b1                12:04           12:06           revision a's top with the b1 slice's abstract
sign-off msr_slice-a   10:38           10:56           SIGNOFF PASS
sign-off msr_slice-b1  11:08           11:29           SIGNOFF PASS
sign-off msr_slice-b   11:39           12:00           SIGNOFF PASS
scan flush a           12:04           12:10           passes on both final netlists
slice, revision c      11:37           stopped         in detailed routing at 12:16
sign-off msr_top-a     12:06           stopped
top ECO, b             12:10           stopped
=====================  ==============  ==============  ==============================================

The five final databases that it made equal release 1.0's (SHA-1 of ``6_final.odb``: slice
``base`` 275ae552..., ``b1`` 278609fe..., ``b`` ff269e37..., top ``base`` fa8ebe14..., ``b1``
d395e64b..., each equal to the sum in the table above in full). The sign-off runs name ``lock``
not applicable, since the clone has no locked copy beside it.

With three stages side by side, the top's ECO of ``b`` waited for a free place behind the scan
flush and sign-off of revision ``a``, although revision ``c``'s top waits for it; the critical path
runs slice ``a``, top ``a``, top ``b1``, top ``b``, top ``c`` and the sign-off of top ``c``. A
rebuild of revision ``c``'s slice alone in a work folder of its own, at the same scripts, gave a
``6_final.odb`` equal to the signed-off one (``stepping_c.rst``).


Release 1.1, commit 548b38f
===========================

``make signoff SIGNOFF_ARGS=--release THREADS=8 RELEASE_JOBS=4`` in a fresh clone of commit
548b38f, its build folder a new, empty folder, started at 13:04 (UTC) and ended at 17:14 with
exit status 0, after 4 hours 10 minutes, with no other layout job on the machine (a CI run of the
same commit, ``.ci/run`` with an empty ``HOME``, ran beside it from 16:25 to 16:59 and passed).
All eight configurations give SIGNOFF PASS with ``--release``, each with its record check against
``runs/signoff.csv``; ``msr_slice-c`` and ``msr_top-c`` pass their goals; the project's own checks
pass on every final layout.

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice, revision a      13:04           13:56           flow to GDS and views, 53 minutes
top, revision a        13:56           15:05           flow to GDS, 69 minutes
slice ECO, b1          13:56           14:24           28 minutes, 4 threads
slice ECO, b           14:24           14:47           23 minutes, 4 threads
slice, revision c      14:47           15:35           new layout of ``b``, 48 minutes
top, b1                15:05           15:06           revision a's top with the b1 slice's abstract
top ECO, b             15:07           15:32           25 minutes, 4 threads
top, revision c        15:38           16:33           new layout of ``b``, 55 minutes
sign-off msr_slice-a   13:58           14:15           SIGNOFF PASS, 29 checks
sign-off msr_slice-b1  14:26           14:42           SIGNOFF PASS, 30 checks
sign-off msr_slice-b   14:49           15:02           SIGNOFF PASS, 30 checks
sign-off msr_slice-c   15:39           15:53           SIGNOFF PASS, 30 checks, goals 5 of 5
sign-off msr_top-a     15:06           15:52           SIGNOFF PASS, 30 checks
sign-off msr_top-b1    15:08           15:55           SIGNOFF PASS, 31 checks
sign-off msr_top-b     15:53           16:31           SIGNOFF PASS, 31 checks
sign-off msr_top-c     16:34           17:12           SIGNOFF PASS, 31 checks, goals 6 of 6
scan flush a, b1, b    15:05           15:39           passes on all six final netlists
scan flush c           16:33           16:34           passes on both final netlists
spare cells c          16:33           16:33           passes on both final databases
flat timing a, b1, b   15:53           16:33           passes in both modes at SS and FF
flat timing c          17:12           17:14           passes in both modes at SS and FF
=====================  ==============  ==============  ==============================================

The hand-off, figures and port-arrival stages took under two minutes each. Every sign-off run
names ``lock`` not applicable (the clone has no locked copy beside it), ``antenna`` and ``faults``
not applicable (no antenna rule in the kit's LEF, no fault listed), the slice runs ``levels`` (no
partition below them) and the runs of revision ``a`` ``frozen`` (no start database); hence one
check fewer in each row than in release 1.0's table.

Main figures (setup at SS and hold at FF in mode ``func``, power at TT on the workload; IR drop
is the sign-off ``ir`` check's worst static drop):

==========  =========  ========  ========  ============  =======  ==========  ===========
level       revision   setup     hold      placed cells  IR drop  power       cell area
==========  =========  ========  ========  ============  =======  ==========  ===========
slice       a          +6.7 ps   +1.5 ps   44,859        0.77%    78.9 mW     6,658.7 um2
slice       b1         +6.7 ps   +1.6 ps   45,074        0.77%    78.9 mW     6,679.6 um2
slice       b          +4.3 ps   +1.6 ps   45,185        0.77%    78.9 mW     6,687.5 um2
slice       c          +11.2 ps  +5.8 ps   42,925        0.77%    78.2 mW     6,434.0 um2
top         a          +39.4 ps  +9.4 ps   18,899        1.57%    345.3 mW    2,832.8 um2
top         b1         +39.4 ps  +9.4 ps   18,899        1.57%    345.3 mW    2,832.8 um2
top         b          +39.0 ps  +9.3 ps   18,917        1.57%    345.4 mW    2,836.1 um2
top         c          +34.1 ps  +6.4 ps   15,892        1.56%    342.5 mW    2,536.8 um2
==========  =========  ========  ========  ============  =======  ==========  ===========

Goals of revision ``c`` in this run: slice cell area 6,434.0 um2 (at most 6,550) and power
78.204 mW (at most 78.9); top cell area 2,536.8 um2 (at most 2,650), power 342.50 mW (at most
345.4) and port skew 24.7 ps (at most 30). The top's port registers of ``c`` lie within 24.7 ps
of the mean clock arrival at SS, 17.1 ps at TT and 13.3 ps at FF (``make port-arrivals REV=c``).

Flat timing of the top with its four slices (``make flat REV=...``; the shift check clocks every
register, clock-gate test enables left unknown, as in ``flat_shift.rst``):

=========  ================  ================  ================  ================
revision   func SS setup     func FF hold      shift SS hold     shift FF hold
=========  ================  ================  ================  ================
a          +35.7 ps          +5.6 ps           +18.1 ps          +5.6 ps
b1         +25.1 ps          +3.8 ps           +18.1 ps          +3.8 ps
b          +25.1 ps          +3.8 ps           +18.2 ps          +3.8 ps
c          +11.3 ps          +5.8 ps           +19.8 ps          +5.8 ps
=========  ================  ================  ================  ================

The scan flush passes through 13,296 bits of every slice of ``a``, ``b1`` and ``b`` and 13,368 of
``c``, and through 8,984 (``a``, ``b1``), 9,016 (``b``) and 9,040 (``c``) bits of the top. The
spare check (``flow/scripts/check_spares.tcl``) passes on both final databases of ``c``.

The SHA-1 sums of the eight ``6_final.odb`` files of this run. The six of revisions ``a``, ``b1``
and ``b`` equal release 1.0's sums above in full; the two of ``c`` equal those of the development
build that the records of ``stepping_c.rst`` come from:

=====================  ==========================================  ==========================
database               SHA-1 of ``6_final.odb``                    against
=====================  ==========================================  ==========================
slice ``base`` (a)     275ae552ad4cd6753429a34ee4d4869fe5bf7ed2    equal to release 1.0
slice ``b1``           278609fe23b045f45a1c2a6ac8eb6ea43bee8e19    equal to release 1.0
slice ``b``            ff269e37399bc88087863cf1ae343af648c0edac    equal to release 1.0
slice ``c``            8ade2862d795742dff27b4b4ba69c3b887b7e90f    equal to the development build
top ``base`` (a)       fa8ebe14b1d73e5f16843322d907c407d72b4ef1    equal to release 1.0
top ``b1``             d395e64b5925fb4052cbb3782be3e96e05a5fe38    equal to release 1.0
top ``b``              ab01c12942daddecd11b3e80337ac26f3b9b65bf    equal to release 1.0
top ``c``              9e8609192d7375ecb8bcb5c36afe14987bffd399    equal to the development build
=====================  ==========================================  ==========================

The excerpts that ``flow/scripts/run_excerpts.py`` writes from this run's eight sign-off folders
equal the committed ``signoff.txt`` and ``timing.txt`` in ``runs/msr_*/`` line for line, apart
from the bench's run time, the ``lock`` check (not applicable in the clone) and, for revision
``c``, the ``record`` check, which passes here and is not applicable in the committed excerpts
of ``c``. The flat excerpts (``run_excerpts.py --flat``) of ``c``
equal ``runs/flat/c_timing.txt``; those of ``a``, ``b1`` and ``b`` equal the committed
``runs/flat/timing.txt``, ``b1_timing.txt`` and ``b_timing.txt`` in mode ``func`` and the
``*_shift_all.txt`` files in mode ``shift``. ``make figures`` on this build gives the outline, utilization, Vt, cell-count and ECO-room
files of ``runs/msr_slice/`` and ``runs/msr_top/`` line for line. The cell accounting and spare
sites of ``c``
(``make figures-c``, ``make spares-c``) equal ``runs/msr_*_c/cells.txt`` and ``spare_sites.txt``,
and the port arrivals of ``a`` and ``c`` equal ``runs/msr_top/port_arrivals.txt`` and
``runs/msr_top_c/port_arrivals.txt``. Every sign-off run's ``rebuilt`` check passes, so the LEF,
Liberty and SDC committed in ``handoff/`` and ``handoff/c`` equal this run's views.

The critical path, the whole 4 hours 10 minutes, ran slice ``a``, the slice ECOs ``b1`` and
``b``, slice ``c``, top ``c``, the sign-off of top ``c`` and its flat timing. With four stages side
by side, the top's ECO of ``b``, off that path, started when top ``b1`` was done.

Top c repeatability (after release 1.1)
=======================================

A build of release 1.1's commit on another machine (15 cores at 2.0 GHz) gave seven of the eight
``6_final.odb`` files equal to release 1.1's, and top ``c`` 91415e423e82050c29a27f28cff9b471bd1652b4
against 9e8609192d7375ecb8bcb5c36afe14987bffd399, with its views, cell accounting, spare sites and
chain table equal to the committed files. That build's flow log gave each stage's sum (the first
20 hex digits of the SHA-1 of the stage's database).

Top ``c`` was built twice on the developers' machine (15 cores, Intel Xeon at 2.0 GHz, now the same
kind) at the same time, from the same inputs: slice ``c``'s views from the development build
(whose ``6_final.odb`` equals release 1.1's, 8ade2862), revision ``b``'s sources, and revision
``a``'s pins and outline from its pin placement (``3_2_place_iop.odb``), which the release stages
now use in place of revision ``b``'s final layout (commit c9f4dfb; revision ``b``'s ECOs keep
``a``'s pins and outline). Both builds' stage sums equal the other machine's from the floorplan
(547fbd98426f4dd72086, the same floorplan as with ``b``'s layout as the reference) through the
clock tree (4_1_cts 8fc485c6f50cb5c9f0df). At global route they part: the first build wrote
0e8ca9eed2e68ac3429d, the other machine's sum, and the second 500670c52ce130af33e4.

The two ``5_1_grt.odb`` files have the same size and differ in 752 bytes. Their DEF (every
instance, its place and every connection), their route guides and their logs (the counts of every
repair, the slacks) are equal. What differs is the numbering of pin access points: the access
points of the hold buffers that the stage's own repair inserts (``hold5796`` on) sit at the same
places but carry other ids (``hold5796/A``: 15971 in one build, 15975 in the other). The stage
ends its repairs with the incremental global route, whose pin access for new instances runs on the
stage's threads and creates the access points in the order in which the threads finish. Top ``c``
repairs hold there by endpoint class (``grt_pre_c.tcl``, 17 and 53 buffers). Slice ``c``'s
global-route stage also inserts hold buffers (142) and its database repeated, here and on the
other machine; why one repeats and the other does not was not found. The other seven databases
repeated on the other machine, and slice ``a`` and slice ``c`` here too (their SHA-1 sums equal
release 1.1's); that shows no such difference of their own but does not prove them free of it.

The fix, in revision ``c``'s own files: ``grt_pre_c.tcl`` sets one thread for the rest of the
stage. Two builds from the same ``4_1_cts.odb`` with that change (commit 0920c58), run side by side
in work areas of their own, wrote the same ``5_1_grt.odb``, 500670c52ce130af33e4, which is also the
second eight-thread build's; the stage took 29 minutes on one thread against 6 on eight. The
later stages of these builds (detailed route, fill, final report) were stopped in the first
passes of the detailed router, on a machine shared with a CI run and other layout jobs, so
neither the final database of top ``c`` with this change nor its sign-off exists yet, and whether
the two eight-thread databases also part after detailed routing was not measured: the first
build was stopped in its detailed route, the second after its second router pass. The
development build folder now holds the one-thread global-route database, for the build to go on
from there.

Layouts with the port-register reset terms (not a release)
==========================================================

After the reset terms of the port registers went into the RTL (commit 3fe77d6,
``runs/reset_ports.rst``), the release stages were run again from an empty build folder on a new
machine of the same kind (15 cores, Intel Xeon at 2.0 GHz), at commits 3fe77d6 to 1cb9203, whose
differences from each other do not reach the layouts. The stages ran by ``make`` on their stage
files in three invocations, so that the top's stages were not held behind the slices' sign-off
runs; the top's sign-off runs used ``--record`` since their figures move. Times are UTC.

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice, revision a      20:40           22:41           flow to GDS and views, beside slice ``c`` and
                                                       a CI run; ``6_final.odb`` equal to release
                                                       1.1's (275ae552)
slice, revision c      20:40           22:41           ``6_final.odb`` equal to release 1.1's
                                                       (8ade2862)
slice ECO, b1          22:41           23:31           equal to release 1.1's (278609fe)
slice ECO, b           23:31           00:17           equal to release 1.1's (ff269e37)
sign-off msr_slice-a   22:48           23:16           SIGNOFF PASS
sign-off msr_slice-c   00:26           01:02           SIGNOFF PASS
sign-off msr_slice-b1  00:43           01:27           SIGNOFF PASS
sign-off msr_slice-b   01:02           01:49           SIGNOFF PASS
top, revision a        22:41           00:43           pins 15 minutes, then the flow to GDS
top, revision c        23:16           01:59           from revision ``a``'s new pins, global route
                                                       on one thread
top, b1                01:07           01:13           revision ``a``'s new top with ``b1``'s slice
top ECO, b             01:13           02:15           4 threads
sign-off msr_top-a     01:11           stopped         every check run passed (bench, equiv, rtl,
                                                       gatesim, slack, routing, lvs, ir, clocks and
                                                       more); mutants, power, drc, goals and record
                                                       had not ended at 02:25
sign-off msr_top-b1    01:27           stopped         not ended at 02:25
=====================  ==============  ==============  ==============================================

The slices' RTL did not change, and all four slice databases equal release 1.1's. Every top
layout is new. The top's pins are placed by the flow's pin placer from the placed netlist, so the
new top of revision ``a`` has its pins on the same edges as release 1.1's but at other places:
564 of its 583 pins moved along their edge, and the order along the south, west and east edges
changed (comparison of the committed hand-off LEF with the new one). Revisions ``b1``, ``b`` and
``c`` keep the new top ``a``'s pins, as before. Whether the chip can take new top pins, or the top
must be built again with release 1.1's pins held, is open.

The new top ``a`` has 18,621 placed cells less taps and end caps (counted from ``6_final.odb``),
against 18,899 in release 1.1, so the ECO cell goal of revisions ``b1`` and ``b`` is now 186.
The top's global route reported setup +20.1 ps and hold +20.0 ps.

The work was stopped at 02:25 to land: the sign-off runs of the new tops had not ended, and those
of top ``b`` and ``c``, flat timing and the scan flush of ``b1``, ``b`` and ``c`` were not started.
The scan flush of the new top ``a`` passed (8,984 bits, chains as in release 1.1). The committed
hand-off views of the tops stay release 1.1's until the new tops are signed off.

These layouts were not kept: their pins had moved. The next section has the top layouts built
with release 1.1's pins held.

Top layouts with release 1.1's pins (not a release)
===================================================

From commit b0702f5 the top's flow places every signal pin from a table written from release
1.1's hand-off LEF (``flow/msr_top/pins_release_1_1.txt``, ``make pin-table``), at the floorplan
and again after the flow's pin placement step, and stops on a port missing from the table or a
table pin that is no port. The slice databases and their sign-off runs are those of the section
above. Two sets of top layouts were built this way. Times are UTC, 29 December 2026.

The first set, at commits b0702f5 to 7dfa831, from the RTL with the port-register reset terms:

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
top pins               03:57           04:07           synthesis to pin placement, 581 pins from the
                                                       table
top, revision a        04:07           05:59           global route setup +7.6 ps
top, revision c        04:07           06:14           global route on one thread, setup +3.0 ps
top, b1                05:59           06:02           revision ``a``'s new top with ``b1``'s slice
top ECO, b             06:02           06:44           4 threads
sign-off msr_top-a     06:01           07:34           SIGNOFF PASS: setup +31.0 ps (SS), hold +18.0 ps
                                                       (FF), 18,518 placed cells
sign-off msr_top-b1    06:04           07:36           SIGNOFF PASS
sign-off msr_top-b     06:46           08:21           SIGNOFF PASS, 26 ECO cells (goal 185)
sign-off msr_top-c     06:46           08:21           SIGNOFF FAIL on ``slack``: hold at FF -0.098 ps
                                                       from ``apb_pwdata[7]`` to
                                                       ``u_apb/hold_wdata[7]$_DFF_P_/D``, 1 of 8,727
                                                       endpoints, in both modes
=====================  ==============  ==============  ==============================================

The scan flush passed on all four tops (8,984 bits for ``a`` and ``b1``). The hand-off LEF of the
new top ``a`` equals release 1.1's byte for byte. The set was not kept: the ``apb_pslverr`` term
(``reset_pslverr.rst``) changed the top's RTL again, and top ``c`` had missed hold. Top ``c``'s
miss was on a path from an input port, whose input delay counts from the mean clock arrival at
the registers rather than from the endpoint's own leaf, repaired with the 7 ps margin of its
class. Revision ``c``'s hold repair now gives the 591 register data pins with a hold path from an
input port a class of their own with revision ``a``'s 20 ps (``HOLD_MARGIN_PORT``,
``flow/scripts/hold_classes.tcl``).

The second set, laid out from the RTL and flow of commit 6874dcf (the ``apb_pslverr`` term as
well) and signed off with the benches of commit 9a666c9:

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
top pins               16:00           16:17           synthesis to pin placement, 581 pins from the
                                                       table
top, revision a        16:17           18:23           global route setup +1.2 ps
top, revision c        16:17           18:41           global route on one thread, setup +6.1 ps;
                                                       hold margin 20 ps on the 591 port endpoints
top, b1                18:23           18:26           revision ``a``'s new top with ``b1``'s slice
top ECO, b             18:26           19:18           4 threads; 22 cells added, 4 removed, 53 nets
                                                       rerouted, the same changed cells as the first
                                                       set's
sign-off msr_top-a     18:26           20:08           SIGNOFF PASS: setup +19.9 ps (SS), hold +7.3 ps
                                                       (FF), 18,648 placed cells
sign-off msr_top-b1    18:29           20:13           SIGNOFF PASS, 0 ECO cells (goal 186)
sign-off msr_top-b     19:20           21:08           SIGNOFF PASS, 26 ECO cells (goal 186)
sign-off msr_top-c     19:20           21:02           SIGNOFF PASS with its goals: setup +24.0 ps
                                                       (SS), hold +7.9 ps (FF), 2,557.1 um2, 342.4
                                                       mW, port skew 22.3 ps
=====================  ==============  ==============  ==============================================

Before the sign-off runs of ``b1`` and ``b`` began, a run of sign-off's ``placement`` check alone
on top ``a`` gave its ``placed_cells`` figure, 18,648, and the ECO cell goal of ``b1`` and ``b``
was set to 1% of it, 186 (``signoff/msr_top_b1.toml``, ``signoff/msr_top_b.toml``); the full
sign-off run of ``a`` reports the same figure. The hand-off LEF of every new top equals release
1.1's byte for byte. The scan flush passed on all four tops: 8,984 bits for ``a`` and ``b1``,
9,016 for ``b`` and 9,040 for ``c``; the spare check passed on the new top ``c``. A CI run (``.ci/run``, ``make test``) in a clean clone of commit 9a666c9 with an empty
HOME passed in 99 minutes beside these runs; a clone of the commit before, with the PSLVERR case
as a run of its own, had failed ``msr_top-b``'s design check (13 bench runs, at most 12).

Flat timing of the top with its four slices (``make flat REV=...``):

=========  ================  ================  ================  ================
revision   func SS setup     func FF hold      shift SS hold     shift FF hold
=========  ================  ================  ================  ================
a          +35.7 ps          +5.6 ps           +18.1 ps          +5.6 ps
b1         +25.1 ps          +3.8 ps           +18.1 ps          +3.8 ps
b          +25.1 ps          +3.8 ps           +18.2 ps          +3.8 ps
c          +11.3 ps          +0.1 ps           +20.6 ps          +0.1 ps
=========  ================  ================  ================  ================

The excerpts in ``runs/msr_top*/`` (``signoff.txt``, ``timing.txt``, ``scan_flush.txt``),
``runs/flat/timing.txt``, ``b1_timing.txt``, ``b_timing.txt`` and ``c_timing.txt``, the top's
``figures.txt``, ``cells.txt`` and ``port_arrivals.txt``, ``runs/msr_top_c/cells.txt`` and
``spare_sites.txt`` and both route pictures were written again from these runs, and the
Liberty and SDC views in ``handoff/*/msr_top`` are theirs.


Clean build of commit 84afafc (not a release)
=============================================

``make signoff RELEASE_JOBS=4`` in a fresh clone of commit 84afafc, its build folder a new, empty
folder and ``HOME`` a new, empty folder, on a new machine of the same kind (15 cores, 47 GB),
started at 14:21 (UTC, 30 December 2026). Its commit holds the top layouts' RTL and flow (those
of commit 6874dcf) and revision ``c``'s hold classes with the port class only where a level's
configuration sets ``HOLD_MARGIN_PORT`` (the top's). Commits after it up to the one that adds
this section change tests and documents only. The run was stopped at 20:10 to land, before
its last stages had ended; the table gives every stage that had started by then.

=====================  ==============  ==============  ==============================================
stage                  start           end             result
=====================  ==============  ==============  ==============================================
slice outline          14:21           14:26           synthesis and floorplan of slice ``a``
slice, revision a      14:26           16:04           flow to GDS, beside slice ``c``; 275ae552
slice, revision c      14:26           16:16           flow to GDS and views; 8ade2862
top pins               16:04           16:18           synthesis to pin placement
slice ECO, b1          16:04           16:55           4 threads; 278609fe
slice ECO, b           16:55           17:52           4 threads; ff269e37
sign-off msr_slice-a   16:08           16:34           SIGNOFF PASS, record check passes
sign-off msr_slice-b1  16:59           17:35           SIGNOFF PASS, record check passes
sign-off msr_slice-c   17:52           18:24           SIGNOFF PASS with its goals, record check passes
sign-off msr_slice-b   17:57           18:29           SIGNOFF PASS, record check passes
top, revision a        16:18           18:23           views equal ``handoff/a/msr_top``
top, b1                18:24           18:27           views equal ``handoff/b1/msr_top``
top, revision c        16:19           18:37           views equal ``handoff/c/msr_top``
top ECO, b             18:29           19:15           4 threads; views equal ``handoff/b/msr_top``
scan flush a, b1, c    18:25           18:53           passes: 13,296 and 8,984 bits (``a``, ``b1``),
                                                       13,368 and 9,040 bits (``c``)
scan flush b           19:15           19:23           passes: 13,296 and 9,016 bits
spare cells c          18:53           18:53           passes on both final databases
sign-off msr_top-a     18:27           19:57           SIGNOFF PASS, record check passes; excerpts
                                                       equal ``runs/msr_top/`` as above
flat timing a          19:57           20:01           func SS setup +35.7 ps, FF hold +5.6 ps, as
                                                       committed
port arrivals a        20:01           20:02           done
sign-off msr_top-b1    18:37           20:09           SIGNOFF PASS, record check passes
sign-off msr_top-c     19:16           not ended       26 checks passed, none failed, at the stop
sign-off msr_top-b     19:23           not ended       26 checks passed, none failed, at the stop
flat timing b1         20:09           stopped         stopped with the run
=====================  ==============  ==============  ==============================================

All four slice databases equal release 1.1's (SHA-1 of ``6_final.odb``: ``base`` 275ae552,
``b1`` 278609fe, ``b`` ff269e37, ``c`` 8ade2862). The tops of all four revisions give
hand-off LEF, Liberty (three corners) and SDC (both modes) equal to the committed views in
``handoff/a``, ``handoff/b1``, ``handoff/b`` and ``handoff/c``, file for file; slice ``c``'s hand-off views equal
``handoff/c/msr_slice``. The excerpts that ``flow/scripts/run_excerpts.py`` writes from the four
slice sign-off folders equal the committed ``signoff.txt`` and ``timing.txt`` of
``runs/msr_slice*/`` apart from the ``lock`` check (not applicable in the clone) and the bench's
run time; each slice run's ``record`` check passes against ``runs/signoff.csv``. The ``figures``
and ``figures-c`` stages give ``runs/msr_slice/figures.txt``, ``runs/msr_top/figures.txt``, the
cell accounting of both levels of ``a`` and ``c``, the slice's ECO room and the spare sites of
``c`` line for line, apart from each file's first line (the command and build that wrote it).
The excerpts of the ``msr_top-a`` run equal ``runs/msr_top/signoff.txt`` and ``timing.txt``
apart from ``lock``, the bench's run time and ``record``, which passes here and is not applicable
in the committed excerpt. Not ended before the stop: the flat timing of ``b1`` (started at 20:09), and not started: the
flat timing of ``b`` and ``c`` and the port arrivals of ``c``, which wait for the top sign-off runs
that had not ended.
