======================
Bilberry-MSR: the plan
======================

Bilberry-MSR resolves 4x and 8x multisample FP16 RGBA surfaces with a 3x3-pixel reconstruction
filter whose weights follow programmable sample positions. One engine sits in each render backend.
It takes tiles of samples from the color cache, filters them, and writes resolved pixels to the
memory write path. This document is the specification: what the engine computes, how it is split
into units and partitions, and how it is clocked, reset, tested and laid out. The ports and
registers are specified in *Bilberry-MSR: interface*.

Overview
========

The engine is one top level, ``msr_top``, with four identical slice partitions (``msr_slice``,
instances ``u_slice0`` .. ``u_slice3``) around a spine of top logic.

.. code-block:: text

            cmd_* smp_*                                         wr_*
                |                                                 ^
          +-----v-----+      +-----------+               +-------+-----+
          |  msr_dist |----->|  msr_wgen |--- ts_* ----> |   msr_rob   |
          +-----+-----+      +-----^-----+   (to every   +-------^-----+
                | lb_* (256-bit broadcast)   slice)              | px_*
        +-------+-------+-------+------------------+------+------+
        v               v               v               v
   u_slice0        u_slice1        u_slice2        u_slice3
   (columns 0-15)  (16-31)         (32-47)         (48-63)

                      msr_apb (pclk domain) -- configuration, pattern memory, status

A tile is 64 pixels wide and H rows high (H even, 2 to 64). The distributor cuts it into four
bands of 16 columns, one for each slice. Each slice keeps the sample rows of its band in eight
line-buffer banks and resolves the pixels of its band with ``LANES`` multiply-accumulate lanes.
The reorder buffer merges the four bands back into tile rows.

Throughput
----------

A pixel takes 9 neighbours x S samples taps (S = 4 or 8): 36 taps at 4x and 72 at 8x. Each lane
takes one tap a cycle, so a slice resolves one pixel every 36 / ``LANES`` cycles at 4x and
72 / ``LANES`` at 8x. With four lanes and four slices the engine delivers four pixels every nine
cycles at 4x and every 18 at 8x, as long as no bank conflict occurs and every bank's refill finds
free cycles, which the standard visit orders ensure for any positions and kernels. An order that
reads one bank in most steps holds up that bank's refill and the sample port, and the slice runs
slower without any conflict between lanes. The standard visit orders below are free of conflicts.

The color-cache stream carries 66 x (H + 2) pixels per tile (the tile with its apron), one 256-bit
beat per pixel at 4x and two at 8x. At the engine's rate this uses 46% to 57% of the sample
port, so the port is not the limit.

Levels and revisions
--------------------

=========  ==============================  =========  ============
level      module                          instances  cell ceiling
=========  ==============================  =========  ============
partition  ``msr_slice``                   4          52,000
top        ``msr_top`` (slices as macros)  1          24,000
=========  ==============================  =========  ============

``LANES`` is 3. The trial synthesis of the slice (production settings, SS corner) gave 49,721
cells at four lanes and 40,996 at three, so three lanes lie nearer the planned 26,000. Both counts
are well above that estimate: a lane alone is about 7,700 cells, a thousand of them flops, because
every channel carries an exact 53-bit accumulator and four pipeline stages. The counts are
recorded in ``runs/``.

Revision ``a`` is the netlist freeze. Revision ``b1`` adds conflict replay in the slice, and
revision ``b`` adds the saturation flag in the slice and top. All three build from one checkout;
the later revisions are ECOs on the frozen database (see `Provisions for the ECOs`_). Revision
``c1`` widens the saturation flag to infinity and NaN codes and changes the ID register's value
(see `Packing to FP16`_ and `Register block`_).

Data formats
============

Samples and pixels
------------------

A sample and a pixel are 64 bits: four FP16 channels, R in bits [15:0], G in [31:16], B in [47:32]
and A in [63:48].

Sample stream
-------------

The stream of a tile holds rows -1 to H in order, and in each row columns -1 to 64, so the apron
of one pixel on every side is included. At a surface edge the color cache replicates the edge
samples into the apron; the engine does not treat edges specially. Sample i of a pixel sits in
beat i / 4 of that pixel, bits [64 (i mod 4) + 63 : 64 (i mod 4)]. A tile therefore takes
66 (H + 2) S / 4 beats.

Commands
--------

Commands are 64-bit words that execute in order.

==========  ==============  ========================================================
opcode      name            fields
==========  ==============  ========================================================
4'h1        TILE            [4:0] R = H/2 - 1
4'h2        SELECT          [3:0] pattern P, [4] mode (0 = 4x, 1 = 8x)
other       (none)          consumed with no effect; sets STATUS.badcmd
==========  ==============  ========================================================

The opcode is in bits [63:60]. Bits that no field uses are ignored. A TILE uses the pattern and mode
of the last accepted SELECT. The mode after reset is 4x; the schedules after reset are undefined, so
software must issue a SELECT before the first TILE.

Pattern format
--------------

The pattern memory (one 64 x 256 SRAM) holds sixteen patterns. Pattern P occupies words 4P + q,
one for each quad position q = qx + 2 qy (0 top left, 1 top right, 2 bottom left, 3 bottom
right).

=============  ==================================================================================
bits           field
=============  ==================================================================================
[63:0]         sample positions of the pixels at position q: sample i has x in [8i+3:8i] and y in
               [8i+7:8i+4]; its offset from the pixel centre is (2x - 15)/32 pixel, likewise in y
[87:64]        visit order of the output pixels at position q: entry j in [64+3j+2 : 64+3j]
[255:88]       1-D kernel of the output pixels at position q: entry i in [88+7i+6 : 88+7i], a
               signed 7-bit value at a distance of i/16 pixel (i = 0 .. 23)
=============  ==================================================================================

Positions belong to the pixel that holds the samples, while the visit order and kernel belong to
the pixel that is being resolved. A neighbour of a pixel can sit at another quad position, so
each weight reads the positions of its neighbour's word.

Weight generation
-----------------

For a SELECT the weight generator computes one weight for every step k of every quad position q.
With T = 9 S steps, neighbour n = k / S with offset (nx, ny) = (n mod 3 - 1, n / 3 - 1), and
sample slot j = k mod S:

.. code-block:: text

    s        = order_q[j] & (S - 1)
    q'       = ((qx + nx) & 1) + 2 ((qy + ny) & 1)
    (px, py) = position of sample s in word q'
    dx       = 32 nx + 2 px - 15          dy = 32 ny + 2 py - 15    (1/32 pixel)
    raw(q,k) = kernel_q[|dx| >> 1] * kernel_q[|dy| >> 1]
    S_q      = sum over k of raw(q,k)

A raw weight lies between -4032 and 4096, so it needs 14 bits.

The pattern is rejected if, for any q, S_q <= 0, or any step has 2048 raw > 2047 S_q or
raw < -S_q. These bounds are exactly the ones that keep every rounded weight inside the 12-bit
weight format. A rejected SELECT sets STATUS.rejected and changes nothing else: the schedules, the
current pattern and the mode stay as they were, and the following tiles use them. The color cache
sends each tile in the mode of the last accepted SELECT, so software selects only patterns that
pass these rules in the requested mode.

An accepted pattern is normalized with cumulative rounding:

.. code-block:: text

    P(q,k) = raw(q,0) + ... + raw(q,k)
    F(q,k) = floor((2048 P(q,k) + floor(S_q / 2)) / S_q)      F(q,-1) = 0
    w(q,k) = F(q,k) - F(q,k-1)

F(q, T-1) is exactly 2048, so the weights of each output pixel sum to exactly one in the weight
format, and each weight lies within one LSB of the exact 2048 raw / S_q. We use cumulative
rounding in place of largest-remainder rounding because it needs no sort and gives the same two
guarantees. A flat tile of finite values therefore comes out unchanged, except that -0 gives
0x0000, as every total of zero does (see `Lane arithmetic`_).

The generator computes S_q and the rejection test in a first pass, which may run while the
slices finish earlier tiles. It writes the schedules in a second pass, one entry per step, and
only once every slice reports that its last tap read has been made (``sts_drained``). The
distributor holds the next command until the SELECT has finished, so a pattern change drains the
slices. The divider works on the remainder of the cumulative rounding and takes 16 cycles a
weight, so a SELECT of a standard pattern takes 2,514 cycles at 4x and 4,962 at 8x once the
slices are drained (199 and 343 when rejected). In the ``select`` run of the top bench a 4x
SELECT (4x tiles of two rows on either side) costs 2,752 cycles between the last write beat before
it and the first after it.

Schedule entry
--------------

Each slice holds the schedule in a 128 x 64 SRAM, one entry per step.

===============================  ===================================================
bits                             field
===============================  ===================================================
[3:0]                            neighbour n (0 .. 8)
[4+15q+11 : 4+15q]               weight of position q, two's complement, value w/2048
[4+15q+14 : 4+15q+12]            sample index of position q
===============================  ===================================================

Standard patterns
-----------------

The standard patterns visit samples 0, 1, 2, ... at the upper quad row (q = 0, 1) and rotate the
order by two at the lower quad row (2, 3, 0, 1 at 4x; 2, 3, 4, 5, 6, 7, 0, 1 at 8x). With the bank
map below this keeps every standard schedule free of bank conflicts. The model provides standard
patterns with tent, box and Gaussian kernels (``standard_pattern`` in ``model/msr_model.py``).

Slice operation
===============

Band order and lane mapping
---------------------------

A slice resolves the 16 H pixels of its band in band order. Pixel index p runs from 0 to
16 H - 1, with quad row r = p / 32, quad u = (p mod 32) / 4 and position pos = p mod 4; its local
column is x = 2u + (pos & 1) and its row y = 2r + (pos >> 1). A group is ``LANES`` consecutive
pixels of band order, and lane l takes pixel ``LANES`` g + l of group g.

With four lanes a group is exactly one quad and lane l always takes position l. With three lanes
the groups run through the quads in turn, for example (TL, TR, BL), (BR, TL, TR) and so on; each
lane then selects the schedule fields of its pixel's position, and a group can span two quad rows.
The last group of a tile is partial when 16 H is not a multiple of three, and its missing lanes
stay idle. The slice rate is then 36 cycles per three pixels at 4x, except for that one group, which
costs a full group time: a tile takes ceil(16 H / 3) groups. For H a multiple of three
(H = 6, 12, ...) the rate with the standard orders is exactly 12 cycles per pixel at 4x and 24 at
8x; for H = 4 it is 12.375 and 24.75, and for H = 8 it is 12.094 and 24.188. The customer's rate
targets are measured on tiles of six rows; at other heights that are not a multiple of three the
engine misses them by the partial group, at most 3.1% (H = 4). The workload runs of both benches
measure H = 6, and also print the figures at H = 4 and H = 8 (``FIGURE cycles_per_px_4x_h4`` and so
on, checked against ceil(16 H / 3) groups a tile).

Line buffer
-----------

A slice stores local columns cl = 0 .. 17 (tile columns 16j - 1 .. 16j + 16 for slice j) of
every stream row. Sample s of local column c is kept in bank 4 c[0] + s[1:0], so banks 0 to 3
hold even columns and banks 4 to 7 odd columns. Rows go to row slots in arrival order, eight slots
at 4x and seven at 8x:

========  =========  =================================
mode      slots      address within a bank
========  =========  =================================
4x        8          slot x 16 + (c >> 1)
8x        7          slot x 18 + (c >> 1) x 2 + s[2]
========  =========  =================================

A row counts as present only once all its writes are in the banks. A slot becomes free again once
every read of its row has been made. A quad row needs four rows (y - 1 to y + 2); the spare slots
hold the rows that arrive meanwhile, including the first rows of the next tile during the last
quad row of a tile.

Row slots are allocated ahead of the beats, in stream order across tiles. A tile whose mode
differs from the previous tile's waits until the line buffer is empty and starts again at slot 0.
Within a group, the lowest row it reads is released after step 3S - 1 and the next after step
6S - 1, and the other two after the last step, unless a later group of the tile still needs
them. With this early release the seven slots at 8x are enough: the next tile's fourth row is
written before the first group of that tile needs it.

Lane reads have priority over refill writes. The line-buffer writer keeps a small staging queue
for each bank and writes a bank in a cycle in which no lane reads it. In the standard orders every
bank is idle on every other step, so refill never slows the lanes. In an order that reads one
bank in most steps, the refill waits and the slice runs slower (8x, H = 6, orders 73222226,
66666626, 44444444 and 00000000: 2,916 cycles a tile against 2,304). ``lb_ready`` falls when a
staging queue is close to full or no slot is free for the arriving row. The queues are three
entries deep; four measured the same, and two lose cycles at 8x tile boundaries.

Bank conflicts
--------------

A bank conflict is two lanes that read one bank at different addresses in the same step. With
four lanes, lanes 0 and 1 (and 2 and 3) read different column parities and never meet. Lanes 0
and 2 (and 1 and 3) read the same column on different rows, and they meet when their sample
indices agree in bits [1:0]. The rotation of the lower row's visit order prevents that.

In revision ``a`` a step with a conflict takes as many cycles as it needs: in each cycle every
bank serves the lowest-numbered lane that still waits for it, a lane accumulates its tap in the
cycle in which it reads, and the next step starts once every lane has read. Pixel values do not
depend on conflicts, only the cycle count does. Revision ``b1`` replays the losing lane instead
(see `Conflict replay (revision b1)`_).

Conflict replay (revision b1)
-----------------------------

In revision ``b1`` a bank conflict no longer stalls every lane. Each bank goes to the lowest lane
that asks for it. A lane that loses keeps the entry at the head of its schedule queue and reads it
at the next load, one step behind the other lanes, which go on. The lane then lags, and a flop for
each lane (``pending``) records it. Every lane still takes its own taps in step order, so pixel
values equal revision ``a``'s and the model's. Only the cycle count changes.

Lanes l and l + 1 read pixels of different column parity, so in one step they never share a bank.
Lane 0 wins every bank it asks for, so lane 1 never loses either, and with three lanes only lane 2
can lag. The conflict detector compares every pair that can meet. A lagging lane reads the step
before the others', which may meet lane 0 or lane 1 on any bank, and may even ask for the same
address. Such a pair counts as a conflict as well.

===========================================  =======================================================
case                                         what the lanes do at the load
===========================================  =======================================================
no lane lags, a lane loses                   the winners read the step, the loser lags from now on
a lane lags and wins its bank                all lanes read, the lagging lane one step behind
a lane lags, a lane that keeps pace loses    the lagging lane reads, the loser lags as well, and
(four lanes only)                            the other lanes read
a lagging lane loses again                   the lanes that keep pace wait one cycle while the
                                             lagging lanes read, and all lanes are level again
a lagging lane is at the group's last step   the other lanes wait one cycle while it reads, and
                                             the next group starts level
===========================================  =======================================================

A lane therefore lags one step at most, a group ends when its last lane has read its last step,
and every group starts with its lanes level. Two lagging lanes read different column parities, so
every lane that reads at a load has a bank of its own and a step takes one cycle. The serving of
revision ``a`` over several cycles is not needed and is removed. A lane's queue pops only when the
lane reads. The release points of the rows follow the lanes that lag, so a row slot is released
after the last lane's read of it. A group's last step waits for ``msr_pack`` to be empty if any lane
reads its last step at that load.

All lanes share one schedule read, whose entry can be used two cycles after the read. A lagging
lane holds one entry more than a lane that keeps pace, so the read follows the room of the lanes
that keep pace. Otherwise the lanes that keep pace would find no entry two cycles after a loss and
lose the cycle that revision ``a`` loses. At a second loss the lanes that keep pace do not pop, the lagging
lanes pop, and the read that is in flight fits into every queue. The next read then waits a cycle,
as after a stall in revision ``a``. A lagging lane may still be unable to pop when a read arrives,
while the issue of a group's last step waits for ``msr_pack`` under back-pressure. That read is
then held. No new read is made, so the SRAM keeps its output, and the entry is pushed in the cycle
in which the lane pops.

A conflict costs revision ``a`` one cycle. In revision ``b1`` it costs nothing while the lagging
lane wins its banks, one cycle when the lagging lane loses again and one cycle when a lane lags at
the end of a group. These costs hold while the refill keeps up. Refill waits add to them, so on a
short tile replay can take longer than revision ``a`` (4x, H = 2, orders 3130, 1230, 3033 and 3323:
491 cycles a tile against 486). In the slice bench the rate under conflicts is measured over three
4x tiles of six rows that run back to back.

=========================  ==========  ===========  ====================
bench run, 4x, six rows    revision a  revision b1  model, a and b1
=========================  ==========  ===========  ====================
``conflicts``              18.000      15.167       18.000 and 15.167
``replay``                 (15.333)    14.000       15.333 and 14.000
=========================  ==========  ===========  ====================

The figures are cycles per pixel. The model columns come from the case generators, which count a
conflict's cycles step by step for each revision, and the revision ``b1`` bench requires the
measured rate to equal the replay model's and to beat revision ``a``'s. The ``replay`` run belongs
to the revision ``b1`` bench only, so its revision ``a`` figure is from that bench run on the
revision ``a`` RTL.

The ECO on the routed slice adds one flop, ``u_seq.pending[2]``, on the issue stage's clock gate
(``u_seq.u_issue_icg``). It takes the site, clock leaf and scan position of ``u_seq.issue_same[1]``,
one of the pair flags of the serving over several cycles, so no chain changes its length or
polarity. The other four flops that revision ``b1`` no longer reads (``issue_same[2]``,
``issue_same[5]``, ``step_final``, ``started``) stay in place with their chain positions, and so
does the logic of revision ``a`` that the edit leaves without loads. Removing it would count
against the 1% and free no site that the new cells need. The stage (``flow/eco/eco_b1.py``)
copies from the resynthesized ``b1`` netlist only the cones whose values revision ``a`` lacks,
about 225 cells, and renames 11 kept registers to the names that the ``b1`` netlist gives them.
The new control terms make the schedule read depend on the bank comparison of the lagging lane,
so the read address registers lose about 110 ps on placement estimates. The stage recovers it
by swapping the cells of the failing paths to SLVT, new cells first, which changes neither a
footprint nor a wire. The figures of the run are in ``runs/eco_b1.rst``.

Sequencer pipeline
------------------

The sequencer starts a group once the rows it needs are present. It reads the schedule ahead of
use into a two-entry queue for each lane. An entry holds that lane's weight and sample index, the
step's neighbour and the first and last flags. Each queue has its own enables. In revision ``a``
the queue absorbs the schedule read that is in flight during a stall; revision ``b1`` uses it
when a lane lags one step behind the others.

The schedule read, the queue, the address stage (bank, address and the pairwise conflict matrix)
and the serve stage (the eight banks' address and enable multiplexers) are separate pipeline
stages, so a group's set-up (five cycles) overlaps the previous group's reads. The slice's two
tile-command entries are shared by the line-buffer writer and the sequencer; an entry is freed
once both have taken it.

Lane arithmetic
---------------

Each lane multiplies the four FP16 channels of its sample by the step's weight and accumulates
them. All arithmetic is exact.

For a channel with sign sg, exponent e and mantissa m: if e = 31 the sample is an infinity
(m = 0) or a NaN. Otherwise the significand is M = m for e = 0 and 1024 + m for e > 0, and the
scale is E' = max(e, 1). The product in units of 2^-35 is

.. code-block:: text

    P = (-1)^sg * M * w * 2^(E' - 1)

which is an exact 53-bit two's-complement value. The accumulator of a channel is a 53-bit total with
an LSB of 2^-35 and a range of -2^17 to 2^17 - 2^-35 (53-bit two's complement). It is kept as a
44-bit part (bits [52:9]) and a 9-bit residue (bits [8:0]). The residue's carry enters the 44-bit
part one cycle later, so the 44-bit add remains a single adder in a one-cycle loop, and no product
bit is ever dropped. An add that leaves the range sets a sticky overflow flag. The first overflow
also fixes the flag's sign, and the flag stays set even if later taps bring the total back into
range. Special samples add nothing to the total; their flags decide the result.

The 9-bit residue matters for dark surfaces. A 44-bit accumulator alone holds 26 fraction bits
here, so the product of a denormal and a weight of about 1/36 loses its low bits: a flat tile of
0x0010 would come out as 0x000E or 0x0012, and a flat tile of 0x0001 as zero. With the residue,
the sum of a flat tile is exactly value x 2048, and it rounds back to the input.

Special values are tracked per channel: a NaN sample, or an infinity with a weight of zero, sets
the NaN flag; an infinity with a positive weight sets the flag of its own sign, and with a
negative weight the flag of the opposite sign.

Packing to FP16
---------------

``msr_pack`` turns each channel into FP16:

==================================================  ==========================================
condition                                            result
==================================================  ==========================================
NaN flag, or both infinity flags                     0x7E00
+infinity flag only                                  0x7C00
-infinity flag only                                  0xFC00
overflow flag                                        0x7BFF or 0xFBFF by the overflow's sign
total of zero                                        0x0000
otherwise                                            total x 2^-35, rounded to nearest even;
                                                     a magnitude that rounds above 65504 (65520
                                                     or more) gives 0x7BFF or 0xFBFF
                                                     (saturation)
==================================================  ==========================================

Negative results are kept as negative FP16 values, so a small negative total that rounds to
zero gives 0x8000. Denormal results are exact where
representable: a total below 2^21 gives a denormal whose mantissa is the total / 2^11, rounded to
nearest even.

The slice's sticky saturation flag (*Bilberry-MSR: interface*, section *Saturation flag*) is set
by these rows as follows. In revisions ``b`` and ``c`` it marks a saturation alone; revision ``c1``
sets it for every code other than the rounded total, so that the non-finite codes set it too.

==================================================  =====================  ==================
code given to the channel                           flag, revisions ``b``  flag, revision
                                                    and ``c``              ``c1``
==================================================  =====================  ==================
0x7E00 (NaN flag, or both infinity flags)           not set                set
0x7C00 or 0xFC00 (one infinity flag)                not set                set
0x7BFF or 0xFBFF from the overflow flag             set                    set
0x7BFF or 0xFBFF for a total of 65520 or more       set                    set
the rounded total, 65504 or less in magnitude       not set                not set
==================================================  =====================  ==================

The timing of set and clear, set-wins, the reset and the rule that a pixel counts only in a beat
that carries it are the same in both.

Pixel latency
-------------

Without bank conflicts, a pixel reaches ``px_data`` at most nine core cycles after its last tap
read, counted from the clock edge at which the bank captures the read address (E0). With a
conflict in a group's last step, the bound holds from the group's last read instead: a lane that
read early waits for the others. Replay in revision ``b1`` changes no stage after E0, so the bound
still holds without conflicts. A lane that lags at the end of a group reads its last tap one cycle
after the other lanes, and the group's pixels then reach ``px_data`` at most nine cycles after that
read, ten after the other lanes' last reads.

=======  ====================================================
edge     stage
=======  ====================================================
E0       bank captures the address; read-stage registers load
E1       lane input register (bank data through the crossbar)
E2       multiply
E3       align
E4       accumulate
E5       result register (deferred carry merged)
E6       pack: normalize
E7       pack: round, first beat on ``px_data``
E9       second beat of the group
=======  ====================================================

``px_ready`` is registered in the slice, so ``msr_pack`` learns one cycle late whether a beat was
taken. It therefore shows each beat for one cycle, drops ``px_valid`` for a cycle, and shows the
same beat again if it was not taken. A slice emits at most one beat every two cycles, far above
the two beats a group needs. A slice emits one or two pixels of one row of one quad per beat. With four lanes a group gives
two beats, (TL, TR) and (BL, BR); with three lanes it also gives two, one of them with a single
pixel. The sequencer issues a group's last step only while ``msr_pack`` holds no earlier group,
so results are never overwritten while back-pressure holds them.

Top operation
=============

Distributor
-----------

``msr_dist`` takes commands and samples from the color cache. For a TILE it sends the tile
command to all four slices and to the reorder buffer in the same cycle, then forwards exactly
66 (H + 2) S / 4 beats on one registered 256-bit bus. Each beat carries a write enable for each
slice: slice j takes tile columns 16j - 1 to 16j + 16, so columns 15/16, 31/32 and 47/48 go to two
slices, column -1 only to slice 0 and column 64 only to slice 3. A beat moves only when every
slice that it enables is ready, which is what drives ``smp_ready`` low. A SELECT goes to the weight
generator once the previous tile's beats are all forwarded, and the distributor then holds the
next command until the SELECT has finished.

Reorder buffer
--------------

``msr_rob`` stores pixels in two 256 x 64 SRAMs, one for even and one for odd tile columns, so one
128-bit output beat reads both at one address. The SRAMs hold four quad-row buffers of two rows of
32 words. Each slice writes its pixels in band order; the buffer computes their places from a
per-slice pixel count. Rows leave in raster order, 32 beats a row, with ``wr_last`` on the last
beat of a tile. A buffer is reused only after it has been read out. At the engine rate the SRAMs
see 16 pixel writes and 8 beat reads per 36 cycles, 44% of one access a cycle.

Register block
--------------

``msr_apb`` holds the APB slave in the ``pclk`` domain and passes every access to the core domain
through a four-phase request and acknowledge crossing. All registers live in the core domain. The
register map and the outcome of every access are in *Bilberry-MSR: interface*.

The ID register reads 0x4D535201 in revisions ``a`` to ``c`` and 0x4D535202 in revision ``c1``, so
that software can tell the widened saturation flag (`Packing to FP16`_). The ID is a constant of
the core side's read multiplexer, which the response register takes, and that register loads 0 for
a write. Revision ``c1`` moves the ID's select from bit 0 to bit 1 of that multiplexer, so the new
bit passes the same write gating and a write to ID still reads 0 on ``apb_prdata``. No register is
added, removed or re-encoded, since revision ``c1`` is to be made with spare gates on revision
``c``'s routed layout.

Clocks and resets
=================

Clocks
------

============  ============  ============================================================
clock         period        use
============  ============  ============================================================
``clk``       893 ps        core: slices, distributor, weight generator, reorder buffer
``pclk``      10 ns         APB slave, asynchronous to ``clk``
============  ============  ============================================================

In the scan shift mode both clocks run at 10 ns with ``scan_en`` high. The slice receives ``clk``
only.

Resets
------

``rst_n`` resets the core domain and ``presetn`` the ``pclk`` domain. Both are active low and
asserted asynchronously. Each passes through a reset synchronizer (``msr_rst_sync``) in its own
domain and then through two ordinary flops, and only the output of those flops resets the
domain's logic, synchronously. The two extra flops make the reset assert on a clock edge, so every
flop of a domain enters reset in the same cycle. Without them the synchronizer's asynchronous
assertion could reach the request, address and data flops of the APB crossing at different times
and turn a write into a write to another register. For the same reason the crossing's address and
data hold registers have no reset at all.

The core's reset state reaches the ``pclk`` side only through ``msr_sync2``, in both directions of
change. While the synchronized value is high, an open APB access, or one that starts, ends with
PSLVERR (cycle counts in *Bilberry-MSR: interface*, section *Meeting requests* of the top level).
Because the core-side response register has no reset, a response that has already
been acknowledged stays stable while the APB side captures it.

===================  ======================================================================
reset                effect
===================  ======================================================================
``rst_n`` alone      the core domain and the slices return to idle; tiles, samples and
                     commands in flight are lost; pattern memory contents are kept, but a
                     pattern write that overlaps the reset may or may not take effect; an
                     open APB access ends with PSLVERR; after the reset the core acts on a
                     request only after it has seen the request low, so no access runs twice
``presetn`` alone    the APB slave returns to idle; an access whose request had reached the
                     core is completed by the core, and its response is dropped
both                 both domains return to idle; the pattern memory keeps its contents
===================  ======================================================================

No port accepts a transfer while the logic behind it is in reset: ``cmd_ready``, ``smp_ready``
and ``wr_valid`` are low, and APB accesses end with PSLVERR during a core reset.
``cmd_ready``, ``smp_ready`` and ``wr_valid`` are low from the second ``clk`` edge after ``rst_n``
falls, the edge at which the core enters reset. Transfers before that edge are lost with the rest
in flight. These three port registers, and ``apb_pready`` and ``apb_pslverr`` in the ``pclk``
domain, also clear from the first of the two reset flops, so that they are low from the edge at
which the second one asserts.

The minimum lengths cover the synchronizer, the two reset flops and every handshake that the
reset must clear: ``rst_n`` must stay low for at least 3 ``pclk`` periods plus 6 ``clk`` cycles
(the ``pclk`` side must see the core reset state through ``msr_sync2``), and ``presetn`` for at
least 6 ``pclk`` cycles. The reset runs of both benches apply exactly these lengths.
A slice on its own needs ``rst`` high for at least two ``clk`` cycles from power-up, because
it registers ``rst`` once before use; inside the top, ``rst`` lasts as long as ``rst_n`` plus the
synchronizer and is always longer.

Scan and clock gating
=====================

The design is fully scanned. Flops are mapped to plain flops by synthesis and swapped to scan
flops (``SDFH*``) by the flow's own database script, then stitched into chains by location.
Chains are per clock domain: four in each slice, three on ``clk`` and one on ``pclk`` at the top.
No chain ends on a synchronizer's first stage. The slice's ``scan_en``, ``scan_in`` and
``scan_out`` are not registered. The reset synchronizers' flops have an asynchronous clear and no
scan twin, so they stay off the chains.

Clock gating is explicit: every register group with a common enable is clocked through
``msr_icg`` (an ICG cell) whose test enable is ``scan_en``. Every gate's enable includes the
domain's synchronous reset, so gated registers are reset too.

Clock trees
===========

Both levels build the core clock tree with the flow's tree builder from BUFx12 buffers, with clock
wires estimated on M5 (19 ohm/um). The SRAMs, and at the top the slices, are taken off the
builder's tree before it runs and clocked afterwards by the project's own script
(``flow/scripts/macro_clock.tcl``), because the builder gives macros a tree of their own and
balances it by an insertion delay that the views do not carry.

In the slice, each SRAM gets a buffer fed from the tree net whose arrival at FF lies nearest
70 ps ahead of the flops' mean, so that the SRAM's 50 ps input hold comes from the clock and its
clock-to-output gets more of the cycle. The slice's insertion-delay target is 270 ps at SS (mean
register arrival from its ``clk`` pin driven by a BUFx12), which the top's chains must lead. The
routed slice measures 267 ps at SS and 168 ps at FF. Its views carry the measured figure
(``msr_slice_CORNER.latency`` beside the Liberty files).

At the top, the tree's nets near the macros arrive too late for them, so every SRAM and slice
clock pin gets a repeater chain of its own from the ``clk`` port (a BUFx12 every 60 um, upright
from the port and then across to the pin). Delay buffers at the head of each chain bring each
pin to its target at FF: the slices early by their own insertion delay, so that flops on both
sides of every slice port are clocked together, and the SRAMs 120 ps early. Where a chain cannot
reach its target, delay buffers at the root of the top's register tree clock the top's flops
later; with the slice's 168 ps at FF this takes eight, and the top's flops are clocked at about
332 ps (FF) and 577 ps (SS). The reached arrivals are in the clock-tree log of each run. Clock
nets are routed on M5 to M7. The chains are balanced on estimated wires, and routed they come out
up to 15 ps later than estimated. The SRAMs' 120 ps (70 ps in the first runs) covers that and the
5% derate on their unshared chains for the SRAMs' 50 ps input hold, since the paths into the
SRAMs have over 400 ps of setup slack.

The tree builder clusters the registers of a gated group by the leaf buffer's load alone, and at
the top it once left eight registers of a 135 um row 83 um from their leaf buffer, at 118 ps of
clock slew against the 60 ps that sign-off allows at TT. After the tree, registers farther than
45 um from their leaf buffer move onto a leaf buffer of their own beside them, fed from the net
that feeds their old one (``flow/scripts/clock_leaves.tcl``).

The port budgets count from the mean clock arrival, and the top's port registers must lie within
30 ps of it. The tree builder balances ungated leaves against gated ones coarsely, and the
reorder buffer's ungated output registers at the east end of the spine came out 35.6 ps late at
SS. After the macro chains, every ungated leaf whose port registers lie more than 10 ps (FF) from
their mean hands them to a leaf buffer of its own beside them, fed from the nearest free-tree net
that arrives early enough, with delay buffers in front until they reach the mean. The routed top
then holds them within 18.4 ps at SS (``runs/top_route.rst``, eighth run). Registers behind a
clock gate stay on it; the gated ``smp_data`` registers lie within 12 ps of the mean.

Floorplan
=========

Both levels are sized by the flow's own scripts from the synthesized netlist, so the figures below
follow the RTL. They come from the placement run of commit 57c717d and agree with the routed runs
of commits d9a0a29 (slice) and e5aa41d (top) in ``runs/``: the slice is 137.43 x 137.43 um and
the top 284.742 x 335.070 um, with 9.018 um between the two slices of a row.

Slice
-----

The slice is square. Its core side is sqrt((cell area + macro area) / 0.48): 5,530 um2 of cells
and 3,250 um2 of SRAMs (nine 16.72 x 21.60 um macros) give a core of 135.27 um and, with a
1.08 um margin for the rails, a die of 137.43 x 137.43 um. The eight line-buffer banks stand in
two columns on the west and east edges, banks 0 to 3 (even columns) west and mirrored, so that
both columns turn their pins towards the centre. The tap schedule sits at the north end of the
centre. Lanes, crossbar, sequencer and pack take the centre and the south part of the slice, and
the 384 read bits of the three lanes fan in from both columns. Every pin is on the south edge, on
M3 and M5, grouped from west to east as ``cmd``, ``lb``, ``ts``, ``clk``, ``rst``, ``sts``,
``cfg``, scan and ``px``. The handshake registers (``lb_ready``, ``cmd_ready`` and their valid
inputs) are placed beside their pins, since their port budget leaves 200 ps inside the slice.
Soft blockages keep logic out of the macro channels, and the density between the bank columns
stays below 55% (35% placed). Placement brings the utilization to 51%.

The grid uses M1/M2 rails and M5 and M6 straps; its supply pins are on M6, and the slice routes
on M2 to M6.

Slice port budgets
------------------

Every slice port has a register on both sides of the pin, so a port path has the 868 ps of a
register path (893 ps less 25 ps uncertainty). Plain ports leave half of it, 434 ps, outside the
slice. The ready/valid handshake of ``lb_*`` and ``cmd_*`` is gated in the spine across all four
slices, so its path runs from one slice's ready register through the spine into another slice's
valid register: each slice keeps 200 ps (clock to output, pin buffer and wire, spread of the
register clock, and a hold delay on the valid input), and 668 ps are outside, of which the spine's
gating gets 468 ps.

Top
---

The four slices stand at the corners of a rectangle, the upper two in R0 with their pins facing
south onto the spine and the lower two in MX facing north. The gap between the two slices of a
row is 9.0 um, set by the 126 south ports that run up the lower channel (8.64 um needed). The
spine is 59.7 um high: the 46.8 um pattern SRAM with its halos and a 4.42 um channel above and
below it, through which the slice pins over the SRAM escape sideways. The die is
284.7 x 335.1 um. The distributor sits at the west end beside the ``cmd_*`` and ``smp_*`` pins,
the weight generator and its SRAM in the middle, and the reorder buffer with its two SRAMs at the
east end beside the ``wr_*`` pins; APB, clocks, resets and scan enter on the south edge through
the lower channel.

The top's grid ends on M7, whose straps join the slices' M6 straps, and the chip grid feeds it at
landing points on the M7 straps.

The static IR-drop budget of 3% per rail is shared: 1.0% inside a slice and 2.0% in the top's
grid. The top's analysis is fed at the chip grid's landing points, one every 21.6 um along each
M7 strap (the M8 pitch of the chip grid above). The list is generated from the top's grid by
``flow/msr_top/power_sources.tcl`` and committed as the sign-off configuration's power sources.
A slice's analysis is fed over its M6 supply pins, which the top's M7 straps cross every 2.7 um.

Each slice draws about 79 mW, and the top's analysis puts that current on the centre line of the
slice's M6 pins, so it runs along the top's M7 straps from the landing points and through the V6
cuts into the slice. M7 may be no wider than 0.64 um, so the straps are many rather than wide:
0.544 um straps of each rail every 2.7 um. At a 10.8 um pitch the drop was 3.4% against the top's
2.0% share; at 2.7 um it is 1.6% (``runs/top_route.rst``). The straps take 40% of M7, on which the
top routes little signal wiring.

Provisions for the ECOs
=======================

The two ECOs arrive after the netlist freeze. Revision ``a`` leaves room for them:

- Each lane holds its schedule fields in its own two-entry queue with its own enables, including
  the neighbour offset. Conflict replay (revision ``b1``) lets a lane lag one step; the queue
  holds the fields of both steps, so no new storage is needed.
- ``sts_sat`` (an output, 0 in revision ``a``) and ``cfg_sat_clr`` (an input, unread in revision
  ``a``) are reserved on every slice, and the SAT register is reserved in the address map.
- The sticky saturation flop joins an ungated clock leaf near ``msr_pack``'s output stage, so
  that it captures both a saturation and a clear. In the final layout 130 of the 131 ``px_*``
  registers sit behind the pack's own clock gate. The nearest ungated leaf is
  ``clknet_leaf_41_clk_regs``, a BUFx12 with six sinks, whose driver lies 34.6 um and whose
  nearest register 24.8 um from the centre of the output stage.
- No flow script reserves sites for the ECOs. The layout leaves no site empty: fillers and decaps
  cover what the logic does not, and an ECO removes them where it places its cells. Within 10 um
  of the sequencer's cells, logic holds 45% of the sites, fillers cover 13,159 and decaps
  173,370. Around each lane's bank and address registers (``issue_bank``, ``issue_onehot``,
  ``issue_addr``) logic holds 50% to 51%, fillers cover 3,850 to 4,867 sites and decaps 43,000 to
  49,500. A scan flop needs 25 sites in one row, a two-input gate four to six.

The figures are measured by ``flow/scripts/eco_sites.tcl`` (``make figures``) and recorded in
``runs/msr_slice/eco_sites.txt``.
