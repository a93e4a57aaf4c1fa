======================
Design review findings
======================

The plan was reviewed by reading, in two rounds, against the requirements. Each row gives the
failing case that was shown, its severity, and the fix now in *Bilberry-MSR: the plan*. The test
or run that covers each finding, and its current result, are in *Review coverage*.

First round
===========

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix
========  ===========  =====================================================  ======================================================
DR-01     serious      A 4x beat writes four banks of one column parity,      Lane reads first; a staging queue per bank writes in
                       and every conflict-free step reads two of them.        cycles the lanes leave the bank idle; ``lb_ready``
                       Writing first and stalling the lanes gives 4 px per    back to the distributor; rows count as present only
                       10.1 cycles instead of 9.                              once written.
DR-02     serious      The first tile's apron (column -1, row -1,             The stream is 66 x (H+2) pixels with the apron; column
                       column 64, row H) never arrives, so the sequencer      -1 goes only to slice 0, column 64 only to slice 3.
                       waits forever or reads stale entries.
DR-03     serious      During a tile's last quad row four of six row          Eight row slots at 4x and seven at 8x hold the next
                       slots are busy; the next tile's rows wait and the      tile's first rows; rates are measured across tile
                       rate drops to 4 px per 10 cycles at H = 8.             boundaries.
DR-04     serious      A SELECT between two tiles lets the slices start       The distributor holds the next command until the
                       the second tile with the old schedule, or mixes        schedules are written; the generator writes only once
                       weights of two patterns in one quad.                   every slice has made its last read.
DR-05     serious      A core reset during an APB access lets the core        Four-phase handshake; after reset the core acts on a
                       perform the write after reset, or perform it           request only after seeing it low; the core reset
                       twice.                                                 state ends an open access with PSLVERR; minimum reset
                                                                              lengths stated.
DR-06     serious      Revision b1 breaks lock-step: a replaying lane         Each lane holds its schedule fields in its own queue
                       sees the next step's schedule output, pairs that       with its own enables; a lane lags one step at most; the
                       never met can meet, and the state risks the 1%         ECO's cells are counted before freeze.
                       ECO limit.
DR-07     serious      Weights rounded one by one sum to 2048 +/- 36, so      Cumulative rounding makes each pixel's weights sum to
                       a flat 1.0 tile gives 0x3BFD; a zero sum divides       exactly 2048; a zero or out-of-range sum rejects the
                       by zero.                                               pattern with a status bit.
DR-08     serious      LANES = 3 has no mapping: the schedule, bank           Schedule fields per quad position; three lanes take
                       argument and quad model assume four lanes.             consecutive pixels of band order; both values are
                                                                              synthesized and the count decides.
DR-09     serious      A gated register group whose enable is low during      Every clock gate's enable includes the synchronous
                       reset keeps its power-up state.                        reset.
DR-10     serious      ``scan_en`` registered in the slice: the flop          ``clk``, ``scan_en``, ``scan_in`` and ``scan_out``
                       would sit on a chain and drive the scan enable         enter and leave the slice unregistered.
                       during shift.
DR-11     further      The revision b sticky bit must capture both a          An ungated clock leaf beside ``msr_pack``, present in
                       saturation and a clear; on either gated leaf it        revision ``a``.
                       misses the other.
DR-12     further      A 450 ps output budget measured from the clock         Budgets count from the mean clock arrival; port
                       port fails with a long top tree.                       registers within 30 ps of the mean.
DR-13     further      An upper mesh above M7 while the top routes to M7.     The top's grid ends on M7, fed at landing points of
                                                                              the chip grid.
DR-14     further      Up to sixteen pixels reach the reorder buffer at       ``px_*`` is valid/ready and a slice holds a finished
                       once when the slices restart together.                 group.
========  ===========  =====================================================  ======================================================

Second round
============

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix
========  ===========  =====================================================  ======================================================
SR-1      serious      A 44-bit accumulator covering +/-65504 keeps at        The accumulator keeps a 9-bit residue below its 44-bit
                       most 27 fraction bits. A flat 4x tile of 0x0010        part, with the carry entering the 44-bit add one cycle
                       with a box filter gives products of about 3.5 LSB,     later, so the sum is exact and every flat tile comes
                       which sum to 0x000E truncated or 0x0012 rounded;       out unchanged.
                       0x0001 becomes zero.
SR-2      serious      In revision b1 a lagging lane needs the fields of      Revision ``a`` gives each lane a two-entry schedule
                       step n+1 after the single-port schedule already        queue, with the neighbour offset and its own enables;
                       delivers n+2; storing them later costs about 64        it absorbs the read in flight during a stall, and b1
                       flops and muxes, beyond the ECO limit.                 uses it for the lag.
SR-3      serious      The reset synchronizer's asynchronous assertion        Each synchronizer feeds two ordinary flops whose output
                       reaches the APB request, address and data flops at     is the only (synchronous) reset of the domain; the
                       different times; the core sees a request with a        crossing's address and data registers have no reset.
                       partly reset address and writes another register.
SR-4      serious      The core reset state enters the running pclk logic     The core reset state passes ``msr_sync2`` before
                       through a synchronizer that asserts at once; PREADY    ``msr_apb`` uses it; the core's response register has
                       can rise without PSLVERR for a dropped write, or       no reset.
                       the bus hangs.
========  ===========  =====================================================  ======================================================

All four second-round cases held for the plan as written.

ECO plan
========

The plan's section on the ECO provisions was reviewed in the same way before revision ``a``'s
database became the start of both ECOs.

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix
========  ===========  =====================================================  ======================================================
ER-1      serious      Replay gains nothing with revision ``a``'s             In ``b1`` the schedule read follows the room of the
                       read-ahead: the read waits for every lane's room,      lanes that keep pace. At a second loss those lanes do
                       so after a loss at step k the winners find no          not pop and the read in flight fits; a read that
                       entry for step k + 2 and lose the cycle anyway; a      cannot be pushed is held (the SRAM keeps its output)
                       forced read lands in a full queue when the lagging     and pushed when the lane pops.
                       lane loses again.
ER-2      serious      The scan flops have only QN and odd chains end on      In ``b1`` the new flop takes the chain position of a
                       an inverter; a chain that gains an odd number of       flop that ``b1`` no longer reads, and the other unread
                       flops inverts and the flush fails.                     flops stay, so no chain changes. Revision ``b`` adds
                                                                              its flops in pairs to one chain.
ER-3      serious      One configuration with ``-D rev=b1`` would read        A configuration file for each revision and level
                       revision ``a``'s database and RTL under ``b1``'s       (``signoff/msr_slice_b1.toml`` and so on) that
                       name; ``[frozen]`` cannot be switched by a             includes the same locked limits, with its own files,
                       variable; the ``sts_sat`` and ``cfg_sat_clr``          design description, ``[frozen]`` and count goal;
                       allowances would hide a flag left tied in ``b``.       revision ``b`` drops the two allowances.
ER-4      serious      The top's runs, flat timing and hand-off would         Slice views are kept per revision
                       read whichever slice views were written last.          (``build/views/msr_slice-b1/`` and so on), and each
                                                                              revision's top configuration names its own.
ER-5      serious      The top missed its 30 ps port-register bound           A clock-tree step gives ungated port registers far
                       (35.6 ps at SS); once the tree is frozen the miss      from the mean a leaf buffer of their own, delayed to
                       stands in every top revision.                          the mean, before revision ``a``'s database is cut.
========  ===========  =====================================================  ======================================================

Closure of revision a
=====================

These items came up while revision ``a`` was closed, and each changed the design or its record.

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix or record
========  ===========  =====================================================  ======================================================
CL-1      serious      The reorder buffer's ungated output registers at the   As ER-5: ``balance_port_registers`` in
                       east end of the spine were clocked 35.6 ps after the   ``flow/scripts/clock_leaves.tcl``.
                       mean at SS, against the plan's 30 ps.
CL-2      further      The top places 4,581 hold buffers. The record said     Record corrected from the layout by
                       they sat on the input ports; 2,739 sit on scan         ``flow/scripts/cell_accounting.tcl``. No change: the
                       shift paths (one delay cell each), 1,226 on SRAM and   single cells on the shift paths come from the flow's
                       slice outputs, 567 on input ports.                     20 ps hold margin, on which the top's worst hold
                                                                              (+9.4 ps at FF) rests.
CL-3      further      The slice meets hold by 1.5 ps at FF, while flat       Record only: the 1.5 ps path starts at the ``ts_data``
                       timing loses 4 to 6 ps inside a top.                   inputs against a 0 ps budget; inside the top those
                                                                              inputs have their real driver, and the slice's worst
                                                                              hold in flat timing is +5.6 ps (``u_lbw``).
CL-4      further      The plan said free sites are left beside the           The plan now gives the measured room
                       sequencer and each lane's address stage, but no        (``flow/scripts/eco_sites.tcl``): no site is empty,
                       script left them.                                      fillers and decaps cover what logic does not, and
                                                                              logic holds 45% to 51% of the sites there.
CL-5      further      With three lanes the last group of a band is           Both benches print the rates at H = 4 and H = 8, and
                       partial when 16 H is not a multiple of three: 12.375   the plan and the README state the miss for such
                       cycles per pixel at H = 4.                             heights (at most 3.1%).
CL-6      further      The plan estimated 26,000 cells a slice; the slice     ``make figures`` breaks each level's count into units,
                       has 44,859 placed.                                     clock tree, hold and repair buffers, ties and taps;
                                                                              the README gives the corrected sizes.
========  ===========  =====================================================  ======================================================

Stepping c
==========

The plan's section on stepping ``c`` was reviewed in the same way after release 1.0. Each case
has a run in the stepping's work (``runs/stepping_c.rst``).

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix
========  ===========  =====================================================  ======================================================
SC-1      serious      The shift SDCs hold ``scan_en`` at 1, and OpenSTA      Hold repair stays on the functional SDC with
                       then passes no clock edge through a clock gate whose   ``scan_en`` free, with a margin for each endpoint
                       test enable is 1: a repair under the shift SDC would   class (scan inputs, register data pins, SRAM inputs)
                       leave most shift hops untimed and unrepaired.          from the measured optimism of the repair's estimate
                                                                              (``post_cts_c.tcl``); sign-off's shift mode judges
                                                                              it, and flat timing in shift mode now clocks every
                                                                              register.
SC-2      serious      A layout sized from revision ``b``'s netlist grows     Revision ``c`` takes revision ``b``'s die and core
                       the slice past the locked outline (about 19,036 um2)   (``reference_outline.tcl``); its configurations keep
                       and moves the top's pins and macros.                   ``outline``, ``pins`` and ``pin_order`` against
                                                                              revision ``b`` in ``[frozen]``. The top copies
                                                                              ``b``'s pins at the floorplan and again after the
                                                                              place stage's pin placer
                                                                              (``reference_pins.tcl``,
                                                                              ``reference_pins_place.tcl``).
SC-3      serious      Chains ordered by arrival alone make long hops on a    The chains are stitched again on the built tree by
                       QN net that is also functional (50 um, about 40 ps     place, leaf by leaf, with the next leaf chosen near
                       at SS), end on their earliest flop, and may end on a   and clocked no later than the last flop, and a 25 um
                       synchronizer's first stage.                            cap on the hop (``scan_restitch.tcl``); the strips,
                                                                              chain count, ports, lengths, polarity rule and the
                                                                              synchronizer end rule stay. At the top a chain
                                                                              starts and ends on flops within 15 ps of the mean
                                                                              arrival, since sign-off's port skew counts them.
SC-4      serious      Spare scan flops off the chains fail the scan flush    Spare ``SDFH`` flops with D tied, on the ungated
                       and the layout check; spares without scan could not    clock, join the chains after global placement, an
                       join a chain later without a mux and a polarity        even number in each chain (``spare_cells.tcl``,
                       flip.                                                  ``scan_restitch.tcl``).
SC-5      further      The slice's area goal of 6,500 um2 rested on revision  Slice goal 6,550 um2; the baseline build ``c_base``
                       ``b``'s layout, which is revision ``a``'s netlist      gives each class's count, and every step is measured
                       plus the ECO cells; the fresh netlist of ``b`` adds    against it.
                       15 to 40 um2 and the spares about 25.
========  ===========  =====================================================  ======================================================

Revision c1
===========

The plan's section on revision ``c1`` (a metal-only change on stepping ``c``) was reviewed in the
same way after release 1.1. Each case has a run or a check named in *Review coverage*; the runs
made so far are in ``runs/eco_c1.rst``.

========  ===========  =====================================================  ======================================================
ID        severity     failing case                                           fix
========  ===========  =====================================================  ======================================================
MC-1      serious      ``stage_select`` is two binary bits a channel only     The patch keeps ``b``'s term and adds the non-finite
                       because ``b``'s flag reads it through                  term beside it, so every register keeps its readers
                       ``&stage_select``; a term written as ``stage_force |   and encoding; ``make synth-c1`` compares the register
                       round_past`` lets synthesis recode it into three       names and count of ``c1``'s synthesis with ``c``'s
                       one-hot bits, which spare flops cannot follow.         and stops on a difference.
MC-2      serious      Spares placed before routing can have pins under       A report, spare by spare, of the wiring over each pin
                       other nets' wiring, and the ECO routing of ``b``       and the distance to the change, counting reachable
                       rerouted every edited net in full and every net        spares by type; routing that keeps the edited nets'
                       named in a violation, changing most routing layers.    wires and adds branches in a fixed layer range,
                                                                              stopping on any other net's change.
MC-3      serious      A term ORed at a register's D pin skips the flag's     The slice's new term joins ``b``'s per-channel terms
                       synchronous reset and the read path's write gating,    inside the flag's AND tree, ahead of ``out_load``,
                       which the mapped netlist merges into the last gates.   ``stage_keep`` and the reset; the ID bit joins bit 1's
                                                                              read term ahead of the write gating.
MC-4      serious      A new branch on a stage register's QN output or on     The new logic taps the channels' existing inverter
                       ``out_load`` slows paths that the layout has closed;   outputs, never a register output or a control net;
                       without resizing, a miss found at sign-off needs a     every path through an edited net is timed in both
                       new mapping.                                           modes at both corners, with estimated wires after
                                                                              assignment and after extraction, against a floor.
MC-5      serious      A one-pixel beat at an odd quad position puts the      The bench puts the infinity or NaN only in the pixel
                       next beat's pixel in the second converter; without     after such a beat, holds ``px_ready`` low between the
                       the ``stage_keep`` term the flag sets a beat early,    beats with a clear in the gap, and checks ``sts_sat``
                       which a sticky flag hides.                             at every edge; the model gives per-pixel flag bits.
========  ===========  =====================================================  ======================================================
