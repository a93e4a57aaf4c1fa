=============================
Bilberry-MSR: integration
=============================

This document is for the chip team that places ``msr_top`` in a render backend. It names the
views that we hand off for each revision, the ports and their timing budgets, the clock insertion
delays, the supplies, the scan chains, the resets and the limits that are still open. Ports and
registers are specified in *Bilberry-MSR: interface*, and the design in *Bilberry-MSR: the plan*.

Every figure names the run or file that it comes from. Sign-off figures are those of the clean
rebuild of revision ``a`` (``runs/clean_signoff.rst``), recorded in ``runs/msr_slice/signoff.txt``
(commit 126c7e6) and ``runs/msr_top/signoff.txt`` (the same layout, signed off again at commit
326937e).

Hand-off views
==============

``make handoff REV=a`` builds the views of one revision into ``build/handoff/REV``, one folder for
each level, with a manifest. ``make handoff-level REV=a LEVEL=msr_slice`` builds one level, and
``LEVEL=msr_top`` the other. The top is the macro that the chip places. The slice's views serve a
flat analysis or LVS of the top with its four slices. Each level's views are built from its final
layout alone, so they exist before the level's sign-off run. The hand-off extracts the layout with
the kit's rules and writes the final netlist in a session of its own. On both layouts of revision
``a`` that extraction gives the same values as sign-off's, and the netlist is the same file.

==========================  ===============================================================
file in ``LEVEL/``          content
==========================  ===============================================================
``LEVEL.gds``               final layout, in the top's with its four slices
``LEVEL.lef``               abstract with the signal pins, the supply pins on the grid's
                            highest layer, and every layer that the level uses blocked over
                            its outline
``LEVEL_slow.lib``          timing model at SS (0.63 V, 100 C) in the functional mode
``LEVEL_typical.lib``       timing model at TT (0.70 V, 25 C)
``LEVEL_fast.lib``          timing model at FF (0.77 V, 0 C)
``LEVEL.v``                 final netlist without fillers, taps and decaps
``LEVEL_*.spef``            the hand-off's extraction at SS, TT and FF, three equal files
                            since the kit has one extraction model
``LEVEL_func.sdc``          constraints of the functional mode, in ps and fF
``LEVEL_shift.sdc``         constraints of the scan shift mode
``LEVEL_*.latency``         mean clock arrival at the level's registers for each clock
``../manifest.json``        for each level, each file with its SHA-256 and the inputs it was
                            built from, the commit and the files changed against it
==========================  ===============================================================

Each corner's Liberty is written in a session of its own. With several corners loaded, the fast
model would take the slow clock-to-output. The models are written without the SDC's driver on
the input ports, since the chip times the drivers of its own nets and a driver on the clock port
would enter every arc. Their arcs count from the ``clk`` and ``pclk`` pins and carry the clock
tree's insertion delay. The top's model reads the slices' Liberty, the same views that the top's
flow and sign-off read.

The SDCs are the project's SDCs of each mode, resolved against the layout and written out. The
port budgets count from the mean clock arrival at the level's registers, so each SDC names one
register clock pin as the reference, the one nearest that mean at all three corners.

The LEF, Liberty and SDC files of each revision are committed in ``handoff/REV/LEVEL`` by
``make handoff-update REV=...``, and those of one level by adding ``LEVEL=...``. Their first line
says that they are generated. They hold no date and no path, and two builds give the same bytes. The
``[[rebuilt]]`` entries of a level's sign-off configuration compare the committed files with the
level's build in ``build/handoff/REV/LEVEL``. The LEF and SDC files must be equal, and each Liberty
figure must lie within 1% or 0.5 ps of the build's. The level's hand-off is therefore built after
its layout and before its sign-off run. The committed views of revision ``a`` equal a build from the
final layouts of the clean rebuild at commit 126c7e6.

Instantiation and revisions
===========================

The chip places one ``msr_top`` in each render backend, as a hard macro of 284.742 x 335.070 um
(``runs/msr_top/figures.txt``). Its signal pins lie on M4 to M7, ``cmd_*`` and ``smp_*`` on the
west edge, ``wr_*`` on the east edge, and APB, clocks, resets and scan on the south edge
(``handoff/a/msr_top/msr_top.lef``). The abstract blocks M1 to M7 over the whole outline, so the
chip routes across the macro on M8 and M9 only. The cell name and the ports are the same in every
revision, so the chip's netlist does not change with the revision, only the views that it reads.
The pins too are release 1.1's in every layout of the top: its flow places them from a table written
from release 1.1's abstract (``flow/msr_top/pins_release_1_1.txt``), so a new layout of the top,
such as the one that took in the reset terms of the port registers (section `Resets`_), keeps
every pin's layer, place and order, and its abstract's pins equal release 1.1's.

All three revisions build from one checkout, and the later ones are ECOs on the routed
databases (*Bilberry-MSR: the plan*, sections *Levels and revisions* and *Provisions for the
ECOs*). The ports are the same in all three. The ECOs keep the outline, the pins and their order
and the clock tree (sign-off configurations of revisions ``b1`` and ``b``).

========  ===========================================  ==========================================
revision  content                                      state
========  ===========================================  ==========================================
``a``     the netlist freeze                           built, with views in ``handoff/a``; both
                                                       levels at SIGNOFF PASS
``b1``    ``a`` with conflict replay in the slice's    ECO of the slice (260 cells), top layout
          sequencer                                    of ``a``; views in ``handoff/b1``
``b``     ``b1`` with the saturation flag in each      ECOs of the slice (161 cells) and the top
          slice and the SAT register at the top        (26 cells); views in ``handoff/b``
``c``     ``b``'s RTL laid out afresh, with fewer      new layouts on ``b``'s outline and pins;
          hold buffers and with spare cells            views in ``handoff/c``
``c1``    ``c`` with the saturation flag also set by   to be made as a metal-only ECO on ``c``'s
          infinity and NaN codes, ID 0x4D535202        layouts; not built, no views
========  ===========================================  ==========================================

The revisions differ at the ports and in timing as follows.

- Revision ``b1`` changes only logic inside the slice. Its ECO changed 260 of the slice's cells
  and none of the top's (``runs/eco_b1.rst``). The port registers stay, and the slice's sign-off
  figures are within a few ps of revision ``a``'s (setup +6.7 ps, hold +1.6 ps).
- Revision ``b`` puts ``sts_sat`` and ``cfg_sat_clr`` of each slice into use. In revision ``a``
  the slice's Liberty has no arc on either port (``handoff/a/msr_slice/msr_slice_slow.lib``).
  In revision ``b`` both have the arcs of registered ports (``handoff/b/msr_slice``). At the top,
  SAT reads the flags and a write of ones pulses the named slices' ``cfg_sat_clr``.
- The rate changes under bank conflicts and under visit orders that hold up a bank's refill.
  Standard patterns have neither, and all three revisions resolve 12 cycles a pixel at 4x and 24
  at 8x in each slice. In the slice bench's ``conflicts`` run, revision ``a`` takes 18.000 cycles
  a pixel and revision ``b1`` 15.167 (*Bilberry-MSR: the plan*, section *Conflict replay
  (revision b1)*).

Revision ``c`` is a drop-in for ``b``: the same function, ports, pins and pin order, die and
core, macro placement, power grid and clock plan (sign-off's ``frozen`` check holds its outline,
pins and pin order against revision ``b``'s layouts). Its timing views differ from ``b``'s in
the figures only. What changes for the chip is the scan chains, which carry the spare flops and run
in a new order (lengths in *Scan chains* below), and the spare cells themselves, about half a
percent of each level's cells in groups of gates and scan flops for later metal-only changes
(sites in ``runs/msr_slice_c/spare_sites.txt`` and ``runs/msr_top_c/spare_sites.txt``). A spare
flop shifts like any other, so scan patterns must be generated from revision ``c``'s own netlist.

Choose ``a`` if the software uses only conflict-free patterns and needs no
saturation flag. Choose ``b1`` for patterns with bank conflicts, ``b`` where software reads
the saturation flag, and ``c1`` where software must also learn from SAT that a slice wrote an
infinity or a NaN (`Revision c1`_). A revision's views come from ``make handoff REV=b1`` or
``REV=b`` once its layouts and sign-off runs exist.

Ports and timing budgets
========================

The ports are listed in *Bilberry-MSR: interface*, section *Ports* of the top level. Budgets are
the external share of the cycle, counted from the clock edge at the mean of the top's registers,
with a minimum of 0 (``signoff/msr_top.limits.toml`` and the SDCs of both modes).

=============  ==========================================  =====  ================  ===========
group          ports                                       clock  functional mode   shift mode
=============  ==========================================  =====  ================  ===========
color cache    ``cmd_valid``, ``cmd_data``, ``smp_valid``  clk    360 ps            3,000 ps
               and ``smp_data`` in, ``cmd_ready`` and
               ``smp_ready`` out
write path     ``wr_ready`` in, ``wr_valid``, ``wr_data``  clk    450 ps            3,000 ps
               and ``wr_last`` out
APB            ``apb_*``                                   pclk   5,000 ps          3,000 ps
scan data      ``scan_in[18:0]``, ``scan_out[18:0]``       clk    893 ps bound      3,000 ps
scan data      ``scan_in[19]``, ``scan_out[19]``           pclk   893 ps bound      3,000 ps
core reset     ``rst_n``                                   none   893 ps bound      10 ns bound
APB reset      ``presetn``                                 none   10 ns bound       10 ns bound
scan enable    ``scan_en``                                 none   held at 0         held at 1
=============  ==========================================  =====  ================  ===========

A budget holds for inputs and outputs alike. A bound is a maximum delay from or to the port
without clock latency and with no hold check. The scan data ports are static in the functional
mode, where the tester holds ``scan_in`` and ignores ``scan_out``. The shift mode's budget is 30%
of the 10 ns shift period. The SDCs assume a ``BUFx2_ASAP7_75t_L`` driving every input and 4 fF
on every output in both modes.

================  =======  ==========================  ========================
clock             mode     period                      uncertainty, setup/hold
================  =======  ==========================  ========================
``clk``           func     893 ps                      25 ps / 8 ps
``pclk``          func     10 ns, asynchronous to clk  300 ps / 8 ps
both              shift    10 ns                       as in func
================  =======  ==========================  ========================

The SDCs derate cells and nets by 5% early and late, and the SRAM macros by 10%, since the kit
has a typical view of them only. The paths of the APB crossing are bounded by one core period in
each direction, with no hold check, since every signal of the crossing passes a two-flop
synchronizer or is held until the synchronized handshake has sampled it.

Clock insertion delay
=====================

The insertion delay is the mean clock arrival at the registers from the clock pin, with the SRAMs
and the slices left out. Sign-off measures it with the SDC's ``BUFx2`` driving the clock port.
The views and the Liberty leave that driver out, since the chip's own clock driver takes its
place, so their figures are earlier.

======  ============  =============  ============  =============  ============  ============
corner  top clk,      top pclk,      top clk,      top pclk,      slice clk,    slice clk,
        sign-off      sign-off       view          view           sign-off      view
======  ============  =============  ============  =============  ============  ============
SS      577.5 ps      228.6 ps       540.2 ps      195.2 ps       312.9 ps      267.0 ps
TT      434.0 ps      170.8 ps       408.4 ps      151.1 ps       231.2 ps      204.4 ps
FF      351.3 ps      139.2 ps       332.5 ps      126.2 ps       185.3 ps      168.4 ps
======  ============  =============  ============  =============  ============  ============

The sign-off columns are the figures ``clock_arrival_clk_func_*`` and ``clock_arrival_pclk_func_*``
of ``runs/msr_top/signoff.txt`` and ``clock_arrival_clk_func_*`` of ``runs/msr_slice/signoff.txt``.
The top's view columns come from ``msr_top_*.latency`` of ``make handoff REV=a`` on the layout of
that sign-off run, and the slice's from ``build/views/msr_slice/msr_slice_*.latency`` of
``make views``, which the top's clock tree is balanced against. Inside the top the slices'
registers are clocked 2 ps (SS) to 7 ps (FF) after the top's (``runs/flat/timing.txt``).

The top's clock skew is 62 ps in sign-off (``clock_skew_ns``). Its port registers lie within
18.4 ps of the mean at SS, 13.1 ps at TT and 11.0 ps at FF (``port_skew_ns``; by port group in
``runs/msr_top/port_arrivals.txt``), inside the plan's 30 ps.

Supplies and IR drop
====================

Each level has one supply pair, ``VDD`` and ``VSS``. The static IR-drop budget of 3% per rail is
shared, 1.0% inside a slice and 2.0% in the top's grid (*Bilberry-MSR: the plan*, section *Top*
under *Floorplan*). The top's grid ends on M7, and its supply pins are its M7 straps, 0.544 um
wide, one of each rail every 2.7 um (105 of each in ``handoff/a/msr_top/msr_top.lef``). The chip
grid lands on them from M8. Sign-off feeds the top's analysis at landing points every 21.6 um
along each strap, so the drop in the chip's grid above those points is not in the figures below.

=========  ================  ==============  ====================  ========================
level      supply pins       budget          measured              power (TT, workload)
=========  ================  ==============  ====================  ========================
slice      M6 straps         1.0%            0.77% (5.4 mV)        78.9 mW
top        M7 straps         2.0%            1.57% (11.0 mV)       345.3 mW with the slices
=========  ================  ==============  ====================  ========================

The measured figures are ``ir_drop_pct``, ``ir_drop_mv`` and ``power_mw`` of
``runs/msr_slice/signoff.txt`` and ``runs/msr_top/signoff.txt``. The top's analysis draws the
slices' power through their M6 pins.

Scan chains
===========

The design is fully scanned (*Bilberry-MSR: the plan*, section *Scan and clock gating*). In the
shift mode ``scan_en`` is high and both clocks run at 10 ns. Chain ``4j + i`` runs through
chain ``i`` of slice ``j`` on ``clk``, chains 16 to 18 through the top's ``clk`` registers, and
chain 19 through its ``pclk`` registers. The lengths of revision ``a`` are from the scan flush on
the final layouts (``runs/msr_slice/scan_flush.txt`` and ``runs/msr_top/scan_flush.txt``).

=====================  ============  ==========  ===========  ==========  ==========
chains                 shift clock   revision a  revision b1  revision b  revision c
=====================  ============  ==========  ===========  ==========  ==========
0, 4, 8, 12            clk           1,662       1,662        1,662       1,671
1, 5, 9, 13            clk           1,662       1,662        1,660       1,671
2, 6, 10, 14           clk           1,661       1,661        1,661       1,671
3, 7, 11, 15           clk           1,661       1,661        1,657       1,671
16                     clk           1,123       1,123        1,123       1,130
17                     clk           1,123       1,123        1,127       1,130
18                     clk           1,122       1,122        1,122       1,130
19                     pclk          87          87           87          87
=====================  ============  ==========  ===========  ==========  ==========

The flush passes 13,296 pattern bits through the slice in every revision, 8,984 through the top
of revisions ``a`` and ``b1`` and 9,016 through the top of revision ``b``. In revision ``b1`` the
new flop of each slice takes the chain position of a flop that ``b1`` no longer reads, so no
chain changes. In revision ``b`` the slice's two new flops join chain 0 as a pair, and eight
re-encoded select registers leave chains 0, 1 and 3; the top's four SAT clear registers join chain
17 together. Every change is even, so each chain keeps its polarity (``runs/msr_slice_b1/``,
``runs/msr_slice_b/`` and ``runs/eco_b.rst``).

Revision ``c`` stitches its chains again after the clock tree, in a new order, and each chain
carries an even number of spare flops (slice chains 4, 8, 14 and 22, top chains 16 to 18 4, 6
and 8, chain 19 none), so its lengths differ from ``b``'s (``runs/msr_slice_c/chains.txt``,
``runs/msr_top_c/chains.txt``).

Resets
======

``rst_n`` resets the core domain and ``presetn`` the APB domain. Both are active low, asserted
asynchronously and released through a synchronizer in their own domain. ``rst_n`` must stay low
for at least 3 ``pclk`` periods plus 6 ``clk`` cycles, and ``presetn`` for at least 6 ``pclk``
cycles (*Bilberry-MSR: the plan*, section *Resets*). During a core reset ``cmd_ready``,
``smp_ready`` and ``wr_valid`` are low and APB accesses end with PSLVERR. ``cmd_ready``,
``smp_ready`` and ``wr_valid`` are low from the second ``clk`` edge after ``rst_n`` falls, the edge
at which the core enters reset. Transfers before that edge are lost with the rest in flight.
Likewise ``apb_pready`` and ``apb_pslverr`` are low from the second ``pclk`` edge after
``presetn`` falls, so an access that would have completed at that edge does not complete. The
pattern memory keeps its contents through a reset, but the schedules are undefined after reset,
so software issues a SELECT before the first TILE and rewrites a pattern whose write met a core
reset (*Bilberry-MSR: interface*, section *Meeting requests* of the top level).

SAT register
============

SAT (address 0x008) reads 0 and ignores writes in revisions ``a`` and ``b1``
(*Bilberry-MSR: interface*, section *Register map*). From revision ``b`` on it holds the four
slices' saturation flags, as *Bilberry-MSR: interface*, section *Saturation flag*, specifies.
In revision ``c1`` the bits are the widened flags (`Revision c1`_).

Revision c1
===========

Revision ``c1`` is revision ``c`` with a wider saturation flag and a new ID, to be made as a
metal-only change on revision ``c``'s layouts. Its layouts and views do not exist yet; its RTL has
been run only through sign-off's lock, design, bench, coverage and mutant checks of both levels.

For software:

- SAT bit j is set when slice j gives a channel of one of its pixels any code other than its
  rounded filter value: a saturation to 0x7BFF or 0xFBFF, as in revisions ``b`` and ``c``, or an
  infinity or NaN code (0x7C00, 0xFC00 or 0x7E00), which leaves the bit clear in ``b`` and ``c``
  (the table of both revisions is in *Bilberry-MSR: interface*, section *Saturation flag*). A
  set bit no longer means that a channel saturated; it means that some channel of the slice's
  pixels is not its rounded filter value. Reading and clearing SAT, set-wins and the resets act as
  in revision ``b``.
- ID reads 0x4D535202 in place of 0x4D535201, so that software can tell which meaning SAT has. A
  write to ID is still ignored and completes with ``apb_prdata`` at 0.
- Every other register, every access outcome and every pixel written are those of revision ``c``.

For the chip:

- Nothing changes at the ports: the cell name, the pins and their order, the outline, the port
  budgets and the SDCs are revision ``c``'s.
- The RTL change adds no register: the ID is a constant of the register block's read multiplexer,
  and the flag's set term gains the infinity and NaN cases in front of the existing flag flop. The
  change is therefore planned with revision ``c``'s spare gates on ``c``'s base layers. If it uses
  spare gates alone, the scan chains keep revision ``c``'s lengths and order (`Scan chains`_).
- The masks that change are not known yet: they follow from the metal-only change, which has not
  been made.

Known limits
============

- The SDCs set no clock slew limit. Sign-off holds clock-pin slew to 60 ps at TT (slice 52 ps,
  top 37 ps).
- The rate of 12 and 24 cycles a pixel holds for tile heights that are a multiple of three. At
  other heights a tile's last group is partial, and H = 4 takes 12.375 and 24.75 cycles a pixel,
  3.1% more (*Bilberry-MSR: the plan*, section *Band order and lane mapping*).
- The Liberty files carry timing only, in the functional mode. Power is in sign-off's figures
  above.
