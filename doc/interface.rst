===========================
Bilberry-MSR: interface
===========================

This document gives every port and register of ``msr_top`` and ``msr_slice``, and the outcome
wherever two requests can meet on one address or resource. Formats of commands, samples, patterns
and schedule entries are in *Bilberry-MSR: the plan*, section *Data formats*.

All valid/ready ports transfer in a cycle in which both valid and ready are high. A source may lower
valid, or change its data, in any cycle without a transfer. Every input port goes straight into a
flop and every output port comes straight from a flop, with the exceptions named below (clocks,
resets and scan).

Top level (msr_top)
===================

Ports
-----

=====================  =====  =======  ==========================================================
port                   dir    width    meaning
=====================  =====  =======  ==========================================================
``clk``                in     1        core clock, 893 ps
``rst_n``              in     1        core reset, active low, asynchronous assertion
``pclk``               in     1        APB clock, 10 ns, asynchronous to ``clk``
``presetn``            in     1        APB reset, active low, asynchronous assertion
``scan_en``            in     1        scan shift enable (0 in functional mode)
``scan_in``            in     20       scan chain inputs: [4j+i] slice j chain i, [18:16] top
                                       ``clk`` chains, [19] top ``pclk`` chain
``scan_out``           out    20       scan chain outputs, same order
``cmd_valid``          in     1        command word valid
``cmd_ready``          out    1        command accepted
``cmd_data``           in     64       command word
``smp_valid``          in     1        sample beat valid
``smp_ready``          out    1        sample beat accepted
``smp_data``           in     256      four 64-bit samples
``wr_valid``           out    1        output beat valid
``wr_ready``           in     1        output beat accepted
``wr_data``            out    128      [63:0] pixel in column 2i, [127:64] pixel in column 2i+1
``wr_last``            out    1        last beat of a tile
``apb_paddr``          in     12       byte address
``apb_psel``           in     1
``apb_penable``        in     1
``apb_pwrite``         in     1
``apb_pwdata``         in     32
``apb_prdata``         out    32
``apb_pready``         out    1
``apb_pslverr``        out    1
=====================  =====  =======  ==========================================================

Ports are grouped on the die edges by interface: ``cmd_*`` and ``smp_*`` on the west, ``wr_*`` on
the east, and ``apb_*``, clocks, resets and scan on the south.

Output stream
-------------

For each tile the write path receives H rows in raster order. A row is 32 beats; beat i of row y
holds pixels (2i, y) and (2i + 1, y) of the tile. ``wr_last`` is high on beat 31 of row H - 1 and
low otherwise. Tiles leave in command order. ``wr_valid`` stays high until the beat is taken, and
the beat does not change while ``wr_valid`` is high and ``wr_ready`` low.

Register map
------------

Registers are 32 bits wide and live in the core domain. Unused bits read 0 and ignore writes.

=========  ===========  ======  ============================================================
address    name         access  fields
=========  ===========  ======  ============================================================
0x000      ID           RO      0x4D535201 in revisions ``a`` to ``c``, 0x4D535202 in
                                revision ``c1`` (`Saturation flag`_)
0x004      STATUS       RO/W1C  [0] busy (RO): the weight generator is processing a SELECT,
                                from when the distributor passes it on (after every
                                earlier tile's beats are forwarded) until its schedules
                                are written or it is rejected; 0 while the SELECT waits
                                in the distributor
                                [1] rejected: a SELECT was rejected (sticky, write 1 to clear)
                                [2] badcmd: an unknown opcode was consumed (sticky, W1C)
                                [3] mode of the current pattern, 0 = 4x, 1 = 8x (RO)
                                [7:4] current pattern (RO), 0 after a core reset until a
                                SELECT is accepted
0x008      SAT          W1C     [3:0] saturation flag of slice j in bit j (sticky, write 1 to
                                clear); reads 0 and ignores writes in revision ``a``
0x010      PATD0        RW      pattern staging word, bits [31:0]
...        ...          ...     ...
0x02C      PATD7        RW      pattern staging word, bits [255:224]
0x030      PATW         WO      [5:0] pattern-memory word address: writes PATD0..7 into that
                                word; reads 0
=========  ===========  ======  ============================================================

An access to any other address, including a misaligned one, ends with PSLVERR, has no effect and
reads 0. The decode uses all twelve address bits. Writes to ID and the read-only STATUS bits are
ignored without an error, and so are writes to SAT in revision ``a``. PATD0..7 are cleared by a core
reset.

Every access goes through the crossing to the core domain: a single access, one that follows at
least one idle ``pclk`` cycle, takes five ``pclk`` cycles from its setup phase to its completion
(three wait states), and back-to-back accesses take six. A PATW also waits until the weight
generator is idle. ``apb_prdata`` is 0 for writes and on every PSLVERR, and ``apb_pslverr`` is only
high together with ``apb_pready``. The slave starts an access when ``apb_psel`` is high and it is
idle, so ``apb_penable`` is not used.

Meeting requests
----------------

=========================================  ====================================================
case                                       outcome
=========================================  ====================================================
PATW while a SELECT is processed           the write waits until the weight generator is idle;
                                           ``apb_pready`` rises after the write is made, so
                                           a SELECT never sees a half-written pattern
PATW to the pattern in use                 takes effect at the next SELECT of that pattern;
                                           the schedules in the slices are not changed
SELECT or 4x/8x switch with tiles in       the SELECT waits until every earlier tile's beats
flight                                     are forwarded, then until every slice has made its
                                           last tap read; only then are the schedules written,
                                           so no tile sees a mix of patterns; the next command
                                           waits for the SELECT to finish
TILE right after a SELECT, with no gap     held by the distributor until the SELECT finishes;
                                           it uses the new pattern
rejected SELECT                            STATUS.rejected; the old pattern and mode stay in
                                           use for the following tiles
W1C of STATUS in the cycle a bit sets      the bit stays set (set wins)
W1C of SAT in the cycle a slice            the slice's bit stays set (set wins, see
saturates                                  `Saturation flag`_)
APB access during a core reset             ends with PSLVERR and has no effect; an access
                                           that starts once the APB side sees the core reset
                                           (by the third ``pclk`` edge after ``rst_n``
                                           falls) ends with PSLVERR after two ``pclk`` cycles
SAT bits and resets                        a core reset clears all four bits, since it resets
                                           the slices; an APB reset alone leaves them
core reset during an APB access            the access ends with PSLVERR, or completes if the
                                           core had already performed it; it is never
                                           performed twice and never at another address; an
                                           access open when ``rst_n`` falls ends by the fifth
                                           ``pclk`` edge after the fall
PATW overlapping a core reset              the pattern word may or may not be written;
                                           software rewrites patterns after a core reset
APB reset during an access                 the access is dropped on the APB side; if its
                                           request had reached the core, the core completes
                                           it and the response is discarded
``wr_ready`` low                           the reorder buffer holds its beat; when its buffers
                                           fill, the slices hold their pixels (``px_ready``),
                                           their line buffers fill, and ``smp_ready`` falls;
                                           no data is lost or repeated
=========================================  ====================================================

Slice partition (msr_slice)
===========================

Every slice input is registered in the slice before use, except the clock and the scan ports,
and every output comes from a flop. Because ``rst`` is registered too, the outputs are defined
from the second clock edge with ``rst`` high; before that, after power-up, they hold whatever
the flops started with.

Ports
-----

=================  =====  =======  ==============================================================
port               dir    width    meaning
=================  =====  =======  ==============================================================
``clk``            in     1        core clock (unregistered)
``rst``            in     1        synchronous reset, active high, from the top's reset flops
``scan_en``        in     1        scan shift enable (unregistered; ICG test enables)
``scan_in``        in     4        scan chain inputs (unregistered)
``scan_out``       out    4        scan chain outputs (unregistered)
``cmd_valid``      in     1        tile command valid
``cmd_ready``      out    1        tile command accepted (queue of two)
``cmd_rows``       in     5        R = H/2 - 1
``cmd_mode``       in     1        0 = 4x, 1 = 8x
``lb_valid``       in     1        sample beat for this slice
``lb_ready``       out    1        beat accepted
``lb_data``        in     256      beat of the slice's columns 16j-1 .. 16j+16, in stream order
``ts_we``          in     1        schedule write
``ts_addr``        in     7        schedule entry (step)
``ts_data``        in     64       schedule entry
``px_valid``       out    1        pixel beat valid
``px_ready``       in     1        pixel beat accepted
``px_keep``        out    2        [0] ``px_data[63:0]`` valid (even column), [1]
                                   ``px_data[127:64]`` valid (odd column)
``px_data``        out    128      one or two pixels of one row of one quad
``sts_drained``    out    1        no tile queued or in progress; every tap read made
``sts_sat``        out    1        saturation flag, sticky (see `Saturation flag`_); 0 in
                                   revision ``a``
``cfg_sat_clr``    in     1        clears the saturation flag; unread in revision ``a``
=================  =====  =======  ==============================================================

Pixel beats
-----------

A slice emits the pixels of its band in band order (see *Bilberry-MSR: the plan*, section
*Band order and lane mapping*). Each beat holds the pixels of one row of one quad that are
resolved by one group: both (keep 11) or one (keep 01 for a left pixel, 10 for a right one).
With four lanes every beat has keep 11, and a quad gives the beats (TL, TR) and (BL, BR). With
three lanes each group gives two beats, one of them with a single pixel. The unused half of such
a beat carries no pixel of the beat and its value is not defined; the receiver ignores it by
``px_keep``.

``px_ready`` goes into a register in the slice, so the slice learns a cycle late whether a beat
was taken. A beat is shown for one cycle (``px_valid`` high), then ``px_valid`` is low for one
cycle, and the same beat is shown again if it was not taken. ``px_valid`` can therefore fall
without a transfer, and the receiver must take a beat in the cycle it is shown. The reorder
buffer does.

Meeting requests
----------------

=========================================  ====================================================
case                                       outcome
=========================================  ====================================================
refill write and lane read on one bank     the read goes first; the write waits in the
                                           bank's staging queue for a cycle with no read;
                                           ``lb_ready`` falls when a queue is nearly full
refill of a row slot still being read      the row waits until every read of the slot's old
                                           row has been made
lane reads on one bank, different          bank conflict: the step takes extra cycles, the
addresses                                  lowest lane first (revision ``a``); values are
                                           unchanged
schedule write and schedule read           the write is made and the read waits one cycle;
                                           the top writes schedules only while
                                           ``sts_drained`` is high, so this does not occur in
                                           normal operation
``px_ready`` low                           the slice holds its pixels; the lanes finish the
                                           group in progress and the next group's last step
                                           waits until the held group has left
saturation and clear of the flag in the    the flag stays set (set wins); a clear still high
same cycle                                 in the next cycle clears it then
=========================================  ====================================================

Saturation flag
---------------

From revision ``b`` on, each slice keeps a sticky saturation flag and drives it on ``sts_sat``.
In revisions ``b`` and ``c`` the flag is set when ``msr_pack`` gives a channel of an output pixel
the largest finite FP16 magnitude (0x7BFF or 0xFBFF) in place of a larger result. Revision ``c1``
widens it: the flag is set when a channel is given any code other than its rounded filter value,
which is a saturation as in ``b`` or a non-finite code (0x7C00, 0xFC00 or 0x7E00) from the infinity
and NaN flags. The rows of the packing table in *Bilberry-MSR: the plan*, section *Packing to
FP16*, set it as follows.

==================================================  ========================  ===================
channel                                             flag, revisions ``b``     flag, revision
                                                    and ``c``                 ``c1``
==================================================  ========================  ===================
NaN flag, or both infinity flags (0x7E00)           not set                   set
one infinity flag (0x7C00 or 0xFC00)                not set, also with an     set
                                                    overflow flag
overflow flag without a NaN or infinity flag        set                       set
total of 65520 or more in magnitude                 set                       set
total above 65504 and below 65520 in magnitude      not set, since it rounds  not set
                                                    to 65504
total of 65504 or less in magnitude                 not set                   not set
==================================================  ========================  ===================

A total of exactly 65520 lies halfway between 65504 and 65536 and rounds to the even 65536, so it
sets the flag in either sign. In revisions ``b`` and ``c`` the flag therefore marks exactly the
channels that a conversion with IEEE overflow would turn into an infinity. In revision ``c1`` it
marks every channel whose code is not its rounded filter value: such a channel either saturated or
took a sample that is an infinity or a NaN. The ID register tells the two meanings apart
(0x4D535201 in revisions ``a`` to ``c``, 0x4D535202 in revision ``c1``). A pixel counts only in a
beat that carries it. In a beat of one pixel, the pack's second converter holds the next lane's
pixel, which counts in its own beat. Revision ``c1`` changes only which codes set the flag: the
timing of set and clear below, set-wins, the reset and this rule for a beat of one pixel are those
of revision ``b``, with a non-finite code acting where a saturation does.

The flag is set at the clock edge at which a beat enters the output registers, which is the edge
at which ``px_valid`` first shows that beat. A beat shown again because it was not taken does not
set the flag again. ``cfg_sat_clr`` is registered like every slice input, so a clear that is high
before edge n clears the flag at edge n + 1. When a saturation and a clear act at the same edge,
the flag stays set, as the STATUS flags do at the top. The slice's reset clears the flag from the
second edge with ``rst`` high. The flag's flop is clocked by the ungated core clock, so that it
takes a saturation or a clear in any cycle.

At the top, SAT holds the four slices' flags, slice j in bit j, and a read returns them. A write
clears the flags whose bits [3:0] are 1 and leaves the others, and bits [31:4] are ignored. The
core turns the write into a pulse of one cycle on the named slices' ``cfg_sat_clr``, which clears
their flags three core cycles after the core performs the write, long before the access completes
on the APB side. A read that follows the write therefore sees the cleared bits, unless a slice has
saturated again. A saturation that meets the pulse in the slice keeps its bit set. An APB access
during a core reset ends with PSLVERR and has no effect, as for the other registers, and the core
reset clears all four flags because it resets the slices. If a core reset meets a SAT write, the
write ends with PSLVERR or completes, and the flags are cleared by the reset in either case. An
APB reset alone leaves the flags as they are. In revision ``c1`` the four bits are the slices'
widened flags; the register's address, access and timing are those of revision ``b``.
