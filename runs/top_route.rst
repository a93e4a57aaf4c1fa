=========================
Top to GDS, full sign-off
=========================

The top was built with ``make top`` after the slice (``slice_route.rst``), from the slice's routed
views: its abstract (M1 to M6 blocked over the whole slice), one Liberty view a corner each
written in a session of its own from the extracted slice, and its GDS. It was then signed off
with ``signoff run signoff/msr_top.toml --record``. Seven runs are recorded here; the seventh is the current one.

First run (commit d9a0a29)
==========================

Routing and the layout checks were clean: no global-route overflow, no router violation, DRC
(24 minutes of the sign-off run), LVS with the slices' GDS, grid, placement, clocks (port
registers within the check's 44.7 ps of the mean arrival at every corner), sdc, constrained and
levels passed. The run failed on three faults of the flow:

- Every check that reads the final netlist (rtl, structure, crossings, equiv, gatesim, power,
  ir) stopped in Yosys, and 26 nets had no parasitics::

      ERROR: Cannot add cell `\macro_chain_0_1' because a signal with the same name was already created

  The macro clock chains gave each net the name of the buffer that drives it. Nets and buffers
  now have names of their own (``macro_chain_N_net_K``, ``macro_chain_N_buffer_K``).
- Hold in shift mode: ``scan_in[19]`` into ``u_apb/hold_addr[11]`` (SI) missed by 57 ps at SS.
  The functional SDC gives the scan inputs a false hold path, and the flow reads only that SDC,
  so no hold buffer was placed. In the flow (``MSR_SCAN_EN_FREE``) the scan ports are now timed
  as the shift mode times them. Two smaller hold misses (the pattern SRAM's outputs at SS,
  7.3 ps, and ``u_slice2/px_keep[1]`` into the reorder buffer at FF, 9.2 ps) involved the clock
  chains, whose wires were left out of that run's timing by the naming fault.
- Slew: 14 pins over the 320 ps limit at SS, worst ``wire1251/A`` at 410 ps, on the spine's
  long nets. repair_design now works with 20% slew and capacitance margins (SLEW_MARGIN,
  CAP_MARGIN).

The flat timing script read that run's parasitics and failed, as it should, on the 52 chain
drivers that had loads and no parasitics.

The first rebuild with those fixes stopped in the clock-tree step::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 3671 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

Hold repair after the tree needs about 3,900 buffers, more than its default ceiling of a fifth
of the design's cells. Nearly every register behind an input port (the 512 sample-entry bits,
the command entries) is clocked about 270 ps down the tree at FF, and the 5% derate on that
unshared clock path adds about 30 ps of hold to cover at each. The top's repair after the tree
now runs with ``-max_buffer_percent 40`` (POST_CTS_REPAIR_ARGS), and it then met the 20 ps hold
margin with 3,896 buffers (0.6% more cell area).

Second run (commit dafc710)
===========================

With names, scan-port hold and the buffer ceiling fixed, the netlist checks, parasitics,
equivalence, crossings, routing, bench and constrained passed (the run was stopped before DRC,
since the database was rebuilt). Three items still failed:

- Hold into the slices: ``u_wgen/ts_data[59]`` into ``u_slice2`` missed by 25 ps at FF
  (132 endpoints), 24 ps at SS. The slice's clock pin was clocked at 205 ps at FF against the
  154 ps that its chain was built for: every 60 um stage of the chain took 31 to 37 ps once
  routed, against about 16 ps estimated, because the chain nets were routed on M4 (the
  platform's lowest clock layer) while the tree and the chains were estimated on M5. Clock nets
  are now routed on M5 to M7 (MIN_CLK_ROUTING_LAYER).
- Slew: ``wire1250/A`` 366 ps and ``wire1249/A`` 344 ps at SS (limit 320), both BUFx3 to BUFx16f
  nets in the south channel among the ports. The repair margin is now 40%.
- Structure: ``apb_penable`` and command bits 59 to 5 are unread by design (the interface and
  the plan say so); they are now listed under ``[[allow]]`` with their reasons.

Third run (commit e5aa41d)
==========================

A clean ``make top`` (about 50 minutes on 8 threads, detailed routing 28 of them) and a full
sign-off run. Routing, DRC (0 violations; 83,804 markers of the classes a stock block has), LVS
with the slices' GDS, equivalence, crossings, structure, electrical, clocks (port registers within
44.7 ps of the mean at every corner), sdc, bench, gatesim (20 of 20), coverage, mutants, power and
IR passed. Setup passes at every corner (SS +26.0 ps). Two items failed:

- Hold at FF, both modes: -11.1 ps at 59 data inputs of the reorder buffer's SRAMs
  (``u_rob/u_odd_ram`` and ``u_even_ram``, ``wd_in``). The SRAMs' clock chains were balanced
  on estimated M5 wires in the clock-tree step; routed, each 60 um stage takes about 30 ps at FF
  against 16 estimated, so the SRAM clock arrives with its data flops (248 against 246 ps)
  instead of 70 ps ahead, and its 50 ps input hold is short. The slices' chains are late the
  same way. Balancing the chains again on global-route parasitics is the next step.
- Levels: the slice's GDS had been merged again by the slice's flow when ``make top`` ran it, so
  its header date, and its hash, no longer matched the slice's sign-off run. ``make views`` now
  takes the slice's layout as it stands, and the slice's sign-off was run again on it.

================================  ==================  ==================  ==================
figure                            first run           second run          third run
================================  ==================  ==================  ==================
setup slack, SS (func)            +18.9 ps            not recorded        +26.0 ps
hold slack, worst                 -56.9 ps (shift)    -25.4 ps (FF)       -11.1 ps (FF)
slew over the limit               14 pins             3 pins              0
global-route overflow             0                   0                   0
router violations                 0                   0                   0
DRC violations                    0                   not run             0
IR drop (limit 2.0%)              not run             not run             1.17% (8.2 mV)
power at TT, workload             not run             not run             29.2 mW (24.4 in the SRAMs)
hold buffers after the tree       3,617               3,896               3,856
================================  ==================  ==================  ==================

The top's clock latency is 460 ps at SS (mean register arrival, sign-off), with 78 ps of skew.
Its own cells are 18,686 placed (12,422 synthesized); 10.8% are SLVT. The timing views of the
slices that this run used carried no wire parasitics (``flat_timing.rst``), so the top's slack at
the slice pins rests on optimistic views; flat timing shows the slices clocked 67 to 106 ps late.

Excerpts: ``msr_top/signoff.txt``, ``msr_top/timing.txt``, ``msr_top/figures.txt``,
``msr_top/scan_flush.txt``, ``msr_top/route.png``.

Fourth run (same layout, commit 8aca95b)
========================================

The sign-off run was repeated once the slice's own run had judged the slice's GDS again. With
that run found, the top's IR analysis draws each slice's own power (78.7 mW) through the slice's
M6 supply pins, and the drop fails: 3.43% on VDD at ``u_slice3`` and 3.54% on VSS at
``u_slice2`` (24 to 25 mV), against 2.0%. The earlier 1.17% left the slices' power out, since no
slice run had judged their GDS then. The top's M7 straps (0.544 um wide, every 10.8 um) are the
only path into the slices; a denser or wider M7 grid over them is the next step.

That run passed DRC, LVS, levels (the slice's run now found, with the same GDS) and every other
check but IR and hold at FF, and gave SIGNOFF FAIL: the IR rows were added to the pending list
after it had read the list, and the pending row for levels, which nothing failed under any more,
was removed. The engine's power in that run is 344.2 mW at TT (four slices at 78.7 mW and the
top's own 29.2 mW).

Fifth run (commit 741c47c)
==========================

Three changes went into a clean ``make top``, each from a report of the runs above:

- Slice views rebuilt with the fixed view script: the slice's insertion delay is now 168.4 ps at
  FF and 267.0 ps at SS (115.9 and 195.4 before). The top's chains now reach the slice pins that
  much earlier, and the register tree's root took 8 delay buffers (4 before) so that every chain
  could reach its target: the flops' mean arrival at FF went from 271 to 332 ps.
- SRAM clocks 120 ps ahead of the flops' mean at FF instead of 70. Read with the sign-off run's
  FF parasitics, the failing SRAM's chain gave 218.6 ps early and 248.0 ps late arrival against
  201 ps estimated; the launching flop sat 25 ps before the mean. The paths into the SRAMs had
  over 440 ps of setup slack at SS, so the offset costs nothing there.
- M7 straps every 2.7 um instead of 10.8 (still 0.544 um wide; the deck's M7.W.2 allows no more
  than 0.64 um). The IR analysis puts each slice's current on the centre line of its M6 supply
  pins, so the current runs along the M7 straps from the landing points and through the V6 cuts
  (8.2 ohm each, six at a crossing) into those pins. Before the run the grid was rebuilt on the
  fourth run's routed database at several pitches and solved with OpenROAD's
  ``analyze_power_grid`` using that run's instance power and landing rule (a scratch script, not
  kept; the sign-off run below gives the figure that counts):

  ===============================  ===========  ===========
  M7 pitch, landing pitch (um)     VDD drop     VSS drop
  ===============================  ===========  ===========
  10.8, 21.6 (fourth run)          3.43%        4.42% [4]_
  10.8, 10.8                       2.97%        -
  5.4, 21.6                        2.40%        -
  3.6, 21.6                        1.85%        -
  3.6, 10.8                        1.57%        -
  2.7, 21.6                        1.49%        2.01% [4]_
  ===============================  ===========  ===========

  The chip grid's landing points stay one every 21.6 um along each M7 strap; with four times the
  straps there are four times the points (1,562 a rail). The power sources were regenerated
  (``make power-sources``).

.. [4] The scratch analysis read VSS 25% worse than sign-off does on the same database (4.42%
   against 3.54%); only its ratio between pitches was used.

The run routed with no overflow and no router violation in 54 minutes on 8 threads. Sign-off
(20 minutes, DRC included) passed everything but the clock slew and two stale pending rows:

- Setup +33.3 ps at SS, hold +3.1 ps at FF (func and shift); the SRAM input hold that failed by
  11.1 ps now passes, so the two hold rows were removed from ``signoff/pending``.
- IR drop 1.57% (11.0 mV) on the worse rail against 2.0%, with the slices' own power counted; the
  two IR rows were removed.
- DRC clean (the 19 rule classes that stock blocks break too are not judged), LVS, levels,
  gatesim, equivalence, crossings and every other check passed. Power 344.4 mW at TT.
- Clocks failed on slew: 11 of 3,459 clock pins over the 60 ps limit at TT, worst
  ``u_rob/g_input[2].data[7]`` at 118.0 ps. The tree builder had clustered the 128 registers of
  that gated group, which stand in one row 135 um long at the top of the spine, by the leaf
  buffer's load alone, and left eight of them 83 um from their leaf buffer. Its own wire estimate
  (M5, 19 ohm/um) saw no fault; the extracted leaf has 3.4 kohm and 19.6 fF. A maximum cluster
  diameter for the builder (tried at 40 um from this run's placement) left those two leaves as
  they were and gave other leaves of 31 registers up to 114 um across, so it was not kept.
  Instead the clock-tree hook now moves every register farther than 45 um from its leaf buffer
  onto a buffer of its own (``flow/scripts/clock_leaves.tcl``, see the sixth and seventh runs);
  on this run's tree that touches four leaves and twelve registers.

The top's clock latency is 577 ps at SS (mean register arrival, sign-off), with 82 ps of skew. Flat timing of this run passes in both modes at both
corners (``flat_timing.rst``).

Sixth run (development, from the fifth run's placement)
=======================================================

The fifth run's database was taken again from the clock tree on, with a first form of the leaf
split: the far registers were clocked through a chain of repeaters from their old leaf net, one
every 45 um. Routed clean, and sign-off (20 minutes) passed every check but one: setup +11.3 ps at
SS, hold +9.0 ps at FF, IR, DRC, LVS and the clock slew all passed. The clocks check failed on
port skew: ``u_rob/out_read_ptr``, 98 um from its leaf buffer, went behind three repeaters and
was clocked 104 ps after the mean at SS (679 against 575 ps), where 44.7 ps is allowed; the other
670 port registers were within it. That form was not committed. The split now gives each far
group one leaf buffer beside it, fed from the net that feeds the old leaf buffer (its parent in
the tree), so that the group is clocked about as its old siblings are.

Seventh run (commit aada580)
============================

The same placement again from the clock tree on, with the leaf split in its committed form. The
hook gave the four far groups leaf buffers of their own, fed from the parent nets
(``clknet_3_4_0_clk_regs``, ``clknet_3_6_0_clk_regs`` and twice
``clknet_1_0_0_u_rob/g_input[2].input_gclk``). Routed with no overflow and no router violation
(40 minutes from the clock tree on 8 threads). Sign-off (21 minutes, DRC included, recorded in
``signoff.csv``) gives **SIGNOFF PASS**, 29 checks passed:

================================  ==================  ==================  ==================
figure                            fifth run           sixth run           seventh run
================================  ==================  ==================  ==================
setup slack, SS (func)            +33.3 ps            +11.3 ps            +35.0 ps
hold slack, worst (FF)            +3.1 ps             +9.0 ps             +10.3 ps
clock pins over 60 ps slew (TT)   11 (118.0 ps)       0                   0 (36.6 ps worst)
port registers over 44.7 ps       0                   1 (104 ps, SS)      0
IR drop, worse rail               1.57% (11.0 mV)     1.57%               1.57% (11.0 mV)
DRC violations                    0                   0                   0
placed cells (hold buffers)       18,940              18,950              18,947 (4,543)
power at TT, workload             344.4 mW            344.5 mW            344.4 mW
================================  ==================  ==================  ==================

The top's clock latency is 577 ps at SS (mean register arrival), with 69 ps of skew; the delay
buffers at the tree's root that line the top's flops up with the slices' cost the 4,543 hold
buffers (3,856 in the third run), since the 5% derate now acts on a longer unshared path. 10.6%
of the top's cells are SLVT. The scan flush passes on the final netlist (8,984 bits on the top's
four chains; the sixteen slice chains are flushed in the slice's own run). Flat timing of this
run is in ``flat_timing.rst``.

The plan holds the top's port registers within 30 ps of the mean clock arrival, tighter than the
clocks check's bar of 5% of the period (44.7 ps), and no check had held the top to it. It is now
a goal in ``signoff/msr_top.toml``. On this layout it fails at SS: the reorder buffer's output
registers (worst ``u_rob/out_entry_valid[0]``, 612.5 ps against a mean of 577.0 ps) are 35.6 ps
late, because the reorder buffer's whole branch of the tree, at the east end of the spine, is
clocked late (29.0 ps at TT, 25.3 ps at FF, both within 30). The sign-off run was repeated with
the goal and the item pending, and gives SIGNOFF OPEN.

Excerpts: ``msr_top/signoff.txt``, ``msr_top/timing.txt``, ``msr_top/figures.txt``,
``msr_top/scan_flush.txt``, ``msr_top/route.png``.

Eighth run (clean rebuild of commit 126c7e6)
============================================

The plan holds the top's port registers within 30 ps of the mean clock arrival, and the seventh
run missed that at SS (35.6 ps). ``flow/scripts/port_arrivals.tcl`` (``make port-arrivals``)
reads each port group's clock arrival from a sign-off run in the way the clocks check does
(midway between early and late, against the mean of every register): on the seventh run it gives
sign-off's 35.6, 29.0 and 25.3 ps exactly (``msr_top/port_arrivals_before.txt``). The late groups
were all ungated: the reorder buffer's ``out_entry_valid``, ``wr_valid`` and ``out_read_ptr``
(+35 ps at SS, on ``clknet_leaf_32_clk_regs``, 68 ps after its parent buffer at the east end of
the spine) and the distributor's ``cmd_*`` and ``smp_valid`` registers (+19 ps). The gated
``smp_data`` registers, 512 of the 673, sat 13 ps early.

A new step of the clock-tree hook, ``balance_port_registers`` in
``flow/scripts/clock_leaves.tcl``, runs after the SRAM and slice chains. It finds the port
registers by timing fan-in and fan-out of the ports, and for each ungated leaf that holds port
registers more than ``PORT_CLOCK_LIMIT`` (10 ps, FF) from their mean it puts them on a leaf buffer
of their own beside them, fed from the nearest free-tree net that arrives at least 20 ps before
the mean, then adds BUFx4 delay buffers in front while each brings them nearer the mean. Feeding
a leaf buffer beside its driver from a later net, the form tried first, left the east groups
17 ps late, since the wire to the registers was then on the buffer's output. Registers behind a
clock gate stay on it.

At the clock-tree step it moved seven groups (32 registers) onto seven leaf buffers with 19 delay
buffers, each group within 5 ps of the mean at FF. The same layout came out of a development run
from synthesis (``msr_top_run8``, not committed) and of the clean rebuild.

================================  ==================  ==================
figure                            seventh run         eighth run
================================  ==================  ==================
setup slack, SS (func)            +35.0 ps            +39.4 ps
hold slack, worst (FF)            +10.3 ps            +9.4 ps
port registers from the mean, SS  35.6 ps             18.4 ps
port registers, TT / FF           29.0 / 25.3 ps      13.1 / 11.0 ps
clock latency (SS), skew          577 ps, 69 ps       578 ps, 62 ps
clock slew (TT)                   36.6 ps             37.5 ps
IR drop, worse rail               1.57% (11.0 mV)     1.57% (11.0 mV)
DRC violations                    0                   0
placed cells (hold buffers)       18,947 (4,647)      18,899 (4,581)
power at TT, workload             344.4 mW            345.3 mW
================================  ==================  ==================

The hold-buffer count of the seventh run is the one that ``flow/scripts/cell_accounting.tcl``
reads from its layout (4,647, of which 4,543 at the top level of the hierarchy, the figure given
before). Sign-off of the eighth run gives SIGNOFF PASS, 29 checks passed, with the port-register
goal met at every corner (``runs/clean_signoff.rst``).

The step balances against the port registers' own mean at FF, which at the clock-tree step lies
within 1 ps of every register's mean. After routing the two differ by 9 ps at SS (568.1 against
576.9 ps), since the 512 gated ``smp_data`` registers are early, so every port group now lies
between 18.3 ps early and 0.7 ps late at SS (``msr_top/port_arrivals.txt``). Balancing against
every register's mean would centre them; it was not tried, since the goal passes with 11.6 ps to
spare and the tree is now frozen for the ECOs.
