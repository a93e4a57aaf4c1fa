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
