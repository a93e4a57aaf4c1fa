===============
Review coverage
===============

Each finding of *Design review findings* is covered by a bench run, a sign-off check or one of
the project's own scripts. Bench runs are named ``bench:run`` (``slice`` is ``tb/msr_slice_tb.sv``,
``top`` is ``tb/msr_top_tb.sv``). The results follow the table.

========  =========================================================  =======================================================
ID        what the design does                                       covered by
========  =========================================================  =======================================================
DR-01     reads first, per-bank staging, ``lb_ready``                ``slice:workload`` (rate across tile boundaries),
                                                                     ``slice:backpressure`` (``lb`` bursts, ``px_ready``)
DR-02     apron in the stream, edge columns to one slice             ``slice:edges``, ``top:flat``, ``top:workload``
DR-03     8 / 7 row slots hold the next tile's first rows            ``slice:workload`` and ``top:workload`` FIGUREs over
                                                                     four back-to-back tiles per mode
DR-04     next command held until schedules are written              ``top:select`` (no gap, each offset, 4x/8x switch)
DR-05     four-phase crossing, armed after the request is low        ``top:reset_xfer``, ``top:reset_core``
DR-06     per-lane two-entry schedule queues with own enables        ``slice-b1:conflicts``, ``replay``,
                                                                     ``replay_backpressure``, ``replay_reset``; in
                                                                     revision ``a`` ``slice:conflicts``
DR-07     cumulative rounding, rejection rule                        ``top:flat``, ``slice:flat``, ``top:reject``,
                                                                     model unit tests
DR-08     LANES = 3 mapping by band order                            synthesis counts at both values (runs/); the slice
                                                                     bench at the chosen value
DR-09     every gate enable includes the reset                       ``gatesim`` (random and all-ones starts),
                                                                     ``top:reset_core`` from a random start,
                                                                     ``tests/xprop`` (all-X start, both levels)
DR-10     scan ports unregistered in the slice                       scan chain flush in shift mode (``tests/scan``) on
                                                                     the final netlists
DR-11     ungated clock leaf beside ``msr_pack``                     ``slice-b:flag`` and ``saturation`` (set and clear in
                                                                     one cycle); the leaf's distance in
                                                                     ``runs/msr_slice/eco_sites.txt``
DR-12     budgets from the mean arrival, port registers              ``signoff`` clocks and sdc checks at the top
DR-13     top grid ends on M7                                        ``signoff`` ir at the top with stated sources
DR-14     ``px_*`` valid/ready, slices hold finished groups          ``top:backpressure``, ``top:select``
SR-1      9-bit residue below the 44-bit accumulator                 ``slice:flat`` and ``top:flat`` (0x0001, 0x0010),
                                                                     model unit tests
SR-2      two-entry per-lane schedule queue                          ``slice:conflicts`` (stall absorbs the read in flight)
SR-3      synchronous reset from two flops, unreset hold regs        ``top:reset_xfer`` (reset in each cycle of a transfer)
SR-4      core reset state through ``msr_sync2``                     ``top:reset_xfer``, ``top:reset_core``
ER-1      ``b1`` read follows the lanes that keep pace, held read    ``slice-b1:conflicts`` (rate against revision ``a``),
                                                                     ``slice-b1:replay``, ``replay_backpressure``,
                                                                     ``replay_reset`` (second loss with a read in flight)
ER-2      chain parity kept by the ECO                               scan flush of the ``b1`` and ``b`` slices and tops
                                                                     (``runs/msr_slice_b1/``, ``runs/msr_slice_b/``)
ER-3      a configuration for each revision and level                the six sign-off runs of release 1.0, all from one
                                                                     ``make signoff`` at edd3a06 (``runs/release.rst``)
ER-4      slice views for each revision                              top sign-off of ``b1`` and ``b`` with their slices'
                                                                     views; flat timing of ``b1`` and ``b``
ER-5      port registers balanced in revision ``a``'s tree           the top's ``port_skew_ns`` goal in the clean rebuild
CL-1      as ER-5                                                    as ER-5
CL-2      hold buffers counted by where they sit                     ``runs/msr_top/cells.txt`` (``make figures``)
CL-3      slice hold inside the top                                  ``make flat`` (``runs/flat_timing.rst``)
CL-4      room for the ECOs measured                                 ``runs/msr_slice/eco_sites.txt`` (``make figures``)
CL-5      rates at H = 4 and H = 8                                   ``slice:workload``, ``top:workload`` FIGUREs
CL-6      cells by unit and kind                                     ``runs/msr_*/cells.txt`` (``make figures``)
SC-1      hold by endpoint class on the functional SDC               ``msr_slice-c`` and ``msr_top-c`` shift hold at FF;
                                                                     flat timing of ``c`` in shift mode with every register
                                                                     clocked (``runs/stepping_c.rst``)
SC-2      outline, pins and pin order taken from revision ``b``      ``frozen`` and ``goals`` of ``msr_slice-c`` and
                                                                     ``msr_top-c``
SC-3      chains stitched again on the tree, hop cap                 setup at SS and shift hold at FF of both ``c`` levels;
                                                                     ``runs/msr_*_c/chains.txt`` (``chain_report.tcl``);
                                                                     port skew goal of ``msr_top-c`` (chain ends)
SC-4      spare flops on the chains, an even number each             scan flush and ``check_spares.tcl`` of both ``c``
                                                                     levels; ``tests/spares/broken_spare_fails.tcl``
SC-5      slice goal 6,550 um2, baseline by class                    ``goals`` of ``msr_slice-c``; the baseline ``c_base``
                                                                     in ``runs/stepping_c.rst``
MC-1      registers and encoding kept, compared after synthesis      ``make synth-c1`` and ``registers-c1`` (pass; a
                                                                     ``stage_force | round_past`` variant fails);
                                                                     ``tests/eco/c1_registers_fails.py``; ``equiv`` of
                                                                     ``msr_slice-c1`` not run yet (no layout)
MC-2      spare report, routing that keeps wires                     ``make spare-reach`` on slice ``c``'s database
                                                                     (``runs/msr_slice_c/spare_reach.txt``), the top's not
                                                                     run yet; the routing step is not written, ``frozen``,
                                                                     ``routing`` and ``lvs`` of ``c1`` not run (open)
MC-3      new terms ahead of the reset and the write gating          slice bench ``nonfinite`` (reset at the flag's edge)
                                                                     and top bench (write to ID reads 0), both pass on
                                                                     ``c1``'s RTL; ``equiv`` not run yet (open)
MC-4      paths through edited nets timed against a floor            ``make eco-c1-timing`` with estimated wires (pass,
                                                                     ``runs/eco_c1.rst``); after extraction and ``timing``
                                                                     of ``c1`` not run yet (open)
MC-5      flag checked at every edge around a one-pixel beat         slice bench ``nonfinite`` at 4x and 8x (pass);
                                                                     ``make bench-c1-mutants``: the ``stage_keep`` mutant
                                                                     fails it; a netlist mutant not run (open)
========  =========================================================  =======================================================

Results
=======

At commit d8547fa every bench run named above passes on the RTL at ``LANES`` = 3, and the model's
unit tests pass. The two synthesis counts of DR-08 are in ``runs/trial_synthesis.rst``. The
four-state reset simulation passes at both levels.

The slice's full sign-off run (commit d9a0a29, ``runs/slice_route.rst``) passes every check. Its
gatesim runs every bench run on the synthesized and the final netlist from three random starts
and from all ones, which covers DR-09 at the slice; the first such run failed because the bench
judged a pixel beat before the registered reset had acted, and the bench now waits for the first
reset. The scan flush passes on the final slice netlist (DR-10). It first failed there because
its chain tracer stopped at an SRAM input that shares a net with the next flop's scan input
behind a hold buffer; the tracer now looks through repeaters for a scan input first.

The top's last full sign-off run (layout of commit aada580, ``runs/top_route.rst``, seventh run)
passes every check: gatesim (DR-09 at the top, 20 of 20), crossings (SR-3, SR-4), clocks and sdc
with the port registers within the clocks check's 44.7 ps (5% of the period) of the mean arrival
at every corner, and the IR
drop fed at the chip grid's landing points (DR-13), 1.57% against the top's 2.0% share with the
slices' own power drawn through their supply pins. Earlier top runs failed IR at 3.43% and 3.54%
with M7 straps every 10.8 um, and hold at FF on the reorder buffer's SRAM inputs; both were
fixed in the grid and the SRAMs' clock offset. The scan flush passes on the final top netlist
(DR-10), and flat timing of the top with its slices passes in both modes at SS and FF
(``runs/flat_timing.rst``). DR-12's own figure, port registers within 30 ps of the mean, is a
goal of the top's sign-off configuration. It was missed there at SS (35.6 ps at the reorder
buffer's output registers). The clean rebuild of commit 126c7e6 (``runs/clean_signoff.rst``)
meets it with the port-register step of the clock tree (ER-5, CL-1): 18.4 ps at SS, 13.1 ps at TT
and 11.0 ps at FF, and both levels' sign-off runs of that layout give SIGNOFF PASS (the top's
after its stale pending row was removed).

The revision ``b1`` bench (DR-06, ER-1) passes on the patched RTL with coverage and mutants: the
conflict workload takes 15.167 cycles a pixel against revision ``a``'s 18.000, and the replay runs
reach a second loss with a read in flight, back-pressure and a reset during a replay. Revision
``a``'s RTL under the ``b1`` bench fails its rate and replay checks. The revision ``b`` benches
(DR-11) pass at both levels; revision ``b1``'s RTL under them fails the saturation runs. Not run
The ECO stages of ``b1`` and ``b`` ran on the databases of revision ``a`` that the clean rebuild
and the release run built alike, and their sign-off runs, level by level, are recorded in
``runs/eco_b1.rst`` and ``runs/eco_b.rst`` with the scan flush of every final netlist (ER-2,
ER-3) and the top sign-off runs and flat timing of each revision with its slices' views (ER-4).
The release run at cfb9856 closed revision ``a`` from one build, and the release run at edd3a06
rebuilt all three revisions of both levels in one build, with SIGNOFF PASS for all six
configurations, flat timing and the scan flush of every final netlist (``runs/release.rst``).
Release 1.1, at 548b38f, rebuilt all four revisions of both levels in one build, with SIGNOFF
PASS for all eight configurations, revision ``c`` with its goals, release 1.0's databases for
``a``, ``b1`` and ``b``, flat timing in both modes, the scan flush of every final netlist and
the spare check of ``c`` (``runs/release.rst``).

Checks of the project's own, each seen to fail on a bad input:

- ``flow/eco/frozen_except.py`` stops on a line of the ECO's list that it cannot read, and on an
  empty list; ``flow/eco/eco_boxes.py`` stops when two DEFs show no added or resized cell (tried
  on one DEF given twice).

- ``tests/scan/flush.py`` with ``FLUSH_BREAK=1`` ties the first scan input of the netlist low;
  the flush then fails (1,705 of 13,296 bits wrong on the final slice netlist).
- ``flow/scripts/flat_timing.tcl`` failed on the first routed top, whose clock-chain nets had no
  parasitics (52 loaded drivers unannotated).
- ``flow/scripts/level_figures.tcl`` with a channel limit of 5 um fails both channels of the
  placed top (9.018 um).
- ``flow/scripts/eco_sites.tcl`` fails on a sequencer, address-stage or pack pattern that matches
  nothing, and on a lane count that does not divide the address fields.
- ``flow/scripts/cell_accounting.tcl`` fails on a gate named like a hold buffer, on a cell that no
  class takes, and on an unplaced instance (scratch copies of the slice's database).
- ``flow/scripts/port_arrivals.tcl`` failed on a missing view (the wrong name of the typical one)
  in the clean rebuild.
- The benches' new rate figures fail on a flipped pixel bit in each measured tile, and the
  conflict figure on a wrong model cycle count and on a shortened measuring span.
- The top's ECO stage (``flow/eco/eco_top_b.tcl``) stops when an untouched net's M1 or M2 wiring
  lies over a new cell. ``tests/eco/wires_over_fails.tcl`` runs that check on the stage's placed
  database: it finds no net over ``u_apb/sat_clear[0]`` where the stage put it, and 10 nets once
  the register is moved onto the site of ``u_apb/_1439_``.

Weaknesses of the project's own checks, found in this work:

- ``flow/eco/eco_b.py`` reuses a start net where random simulation finds it equal to the new
  netlist's net, and checks its edits by simulation only. On the rebuilt ``b1`` slice it reused a
  net that differs on rare words and reported no difference; sign-off's ``equiv``, ``rtl`` and
  ``gatesim`` checks failed the result (``runs/eco_b.rst``). The patterns now share one density
  plan across nets; the simulation remains no proof, and sign-off's ``equiv`` is the check that
  binds.

Mutant survivors
================

Both levels pass the mutant bars (commit d8547fa: slice 30 of 30 and 17 of 20, top 29 of 30 and
17 of 20). The survivors of the current draw, and why no test catches them yet:

- ``msr_lbw`` ``row_beats - row_index`` (top, slice 0) and ``alloc_slot[0]`` in the release
  select (slice): both only delay a beat or a slot allocation by a cycle, which changes no data
  and no measured rate. A cycle-exact reference of ``smp_ready`` would catch the first; the bench
  has none.
- ``msr_lbw`` ``bank_done`` term (slice bank 7, top bank 4): a row can look present while its
  last entries in one bank are still queued. At the top no weight-generator schedule keeps a
  bank busy long enough for the stale entries to be read. In the slice bench a schedule can, but
  the stream would also have to stop at columns 12 to 13 of that row under a ``px_ready`` stall;
  no run builds that case. This is a weakness of the slice bench.
- ``msr_pack`` ``|lane_done_next`` dropped from ``pack_empty``: only the sequencer's last-step
  gate reads ``pack_empty``, and the term is nonzero for at most two cycles after a group's first
  result, while the next last step comes at least 35 steps later. It cannot change an output.
- ``msr_dist`` ``tile_issue`` inverted as the condition that clears ``beat_half`` (top, in the draw
  of the RTL with the port registers' reset terms): ``beat_half`` is 0 in every idle cycle, since
  reset clears it and every tile ends with it cleared, so clearing it in the other idle cycles
  instead of at the issue leaves it unchanged. It cannot change an output.
- ``msr_wgen`` ``ST_P1_CHECK`` condition inverted and ``item_q`` bit 1 in the idle state: the
  first loads an unchanged value one edge earlier, the second holds a value that is always 0 in
  that state. Neither can change an output.

The core side of ``msr_apb`` waits to see the request low after a core reset. With resets of the
minimum length the APB side has always dropped its request before the core leaves reset, so no
bench run can show that safeguard working; removing it was not caught.
