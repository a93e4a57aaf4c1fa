========================================
Trial synthesis: lanes per slice
========================================

The plan leaves ``LANES`` at 3 or 4, to be chosen at the first synthesis as the value whose slice
cell count lies nearer the planned 26,000. Both values were synthesized with the production
settings of ``flow/msr_slice/config.mk`` (SS corner, no adder map, ``-noabc``, hierarchical,
LVT and SLVT), from the RTL of commit 38930a3. Cells are standard-cell instances of
``1_synth.odb``, macros excluded, tie cells and synthesis buffers included.

=======  ===========  ======  ====  ==============  ==========================
LANES    logic cells  flops   ICGs  Yosys area um2  make target
=======  ===========  ======  ====  ==============  ==========================
4        49,721       7,770   61    9,746           ``LANES=4 synth`` (lanes4)
3        40,996       6,646   54    8,626           ``synth`` (base)
=======  ===========  ======  ====  ==============  ==========================

Three lanes lie nearer 26,000, so ``msr_pkg`` sets ``LANES = 3``. Both counts are far above the
estimate: a lane is about 7,200 placed cells (a thousand flops, four exact 53-bit channel
accumulators, a Booth multiplier and a 53-bit alignment shifter per channel), and the pack that
turns two pixels a beat into FP16 is about 6,000. The estimate of 26,000 cells a slice is off by
58% at three lanes; the locked ceiling of 52,000 still holds. At four lanes the slice would sit at
96% of the ceiling before scan, clock tree and hold buffers.

Three lanes need groups that run across quads, so the last group of a tile is partial when 16 H is
not a multiple of three. The plan states that cost; the workload runs use tiles of six rows, at
which the slice resolves exactly one pixel every 12 cycles at 4x and 24 at 8x.

The top's own logic came to 12,284 cells at synthesis (slices and SRAMs as macros), against the
estimate of 12,000 and the ceiling of 24,000.
