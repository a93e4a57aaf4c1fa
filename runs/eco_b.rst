===================================
Revision b: the saturation flag ECO
===================================

Revision ``b`` adds the slice's sticky saturation flag and the top's SAT register (the interface's
section on the SAT register gives their behaviour). Both ECOs start from revision ``b1``'s routed
databases: ``make eco-b`` on the slice of ``runs/eco_b1.rst``, and ``make eco-top-b`` on the top
of revision ``b1``, which is revision ``a``'s top read with the ``b1`` slice's abstract. Both
stages ran with the scripts of the commit that adds this text, on 4 threads, after the ``b1``
slice had been built again (``runs/eco_b1.rst``); each level's sign-off run is recorded in
``runs/msr_slice_b/`` and ``runs/msr_top_b/``. The results are given in each section.

The release run at commit edd3a06 (``runs/release.rst``) built both levels of this revision again
from an empty build folder. Its databases equal the ones recorded here byte for byte, its
sign-off runs give the same figures (``msr_slice-b`` and ``msr_top-b`` SIGNOFF PASS), and the
excerpts in ``runs/msr_slice_b/`` and ``runs/msr_top_b/`` are now written from it.

Slice
=====

``flow/eco/eco_b.py`` compares the slice of revision ``b1`` with the resynthesized ``b`` netlist
in ``u_pack`` and the slice's port registers. Synthesis of ``b`` encodes each converter
channel's forced-code select (``stage_select``) in two binary bits where revision ``a`` had three
one-hot bits. Since sign-off pairs registers by name, the stage puts ``b``'s 16 registers in the
sites, clock leaves and scan positions of 16 of the 24 old ones, decodes them for the old
registers' loads, and takes the other eight out of their chains. Every chain changes by an even
count, so no chain changes its polarity (``runs/msr_slice_b/scan_flush.txt``).

==============================================  =====  =======  =======  =====
change                                          added  removed  resized  moved
==============================================  =====  =======  =======  =====
``stage_select`` re-encoded (16 registers),        18       24        0      0
``u_pack.sat_flag`` and ``sat_clear``
logic cells                                       118        0        0      0
tie cell that held ``sts_sat`` low                  0        1        0      0
total (sign-off's frozen figures)                 136       25        0      0
==============================================  =====  =======  =======  =====

Of the logic cells, the stage's report (``eco_b_logic.txt``) lists 40 in the decoders for the old
registers' loads and 70 in the flag's next-state cone; the rest feed the new registers' inputs
and buffer the two new ports. Both new flops sit on ``clknet_leaf_41_clk_regs``, the ungated leaf
beside the pack's output stage, and join chain 0 as a pair. The stage's sizing step
(``eco_size_new``, as in revision ``b1``) found no new cell to size.

The count of 161 is 0.36% of 44,859. Sign-off counts 421 nets routed again. The router passes went
597, 35, 44 and 0 violations, with the clock nets' rule taken off as in revision ``b1``. Sign-off:
SIGNOFF PASS, setup +4.3 ps at SS, hold +1.6 ps at FF, power 78.9 mW (``runs/msr_slice_b/``).

``eco_b.py`` builds the new cones from the ``b`` netlist and reuses a start net wherever random
simulation from consistent register states finds it equal to the new netlist's net. The first run
on the rebuilt ``b1`` slice failed sign-off's ``equiv``, ``rtl`` and ``gatesim`` checks: the flag's
next state differed, and the gate-level bench saw the flag stay clear when a saturating beat met a
clear (5 of 79 such beats, ``ERROR sts_sat 0, expected 1``), while the stage's own simulation had
found no difference. Each net's random bits had a density of their own, so that words with many
bits set together, such as a saturated code, hardly occurred. The patterns now follow one density
plan for all nets of a simulation, and verification adds three such simulations to the three of the
old kind. The edits of the two runs differ in one input of one OR gate (``u_pack/eco_b_c224``, B):
the first run reused the start net ``u_pack/_03920_`` there, which the new patterns no longer find
equal, and the second connects the new netlist's net. An earlier run of the stage, on the ``b1``
slice of commit b80bef2 and the ``b`` netlist synthesized then, had passed sign-off with 168 cells.

Top
===

``flow/eco/eco_top_b.py`` pairs the ``b`` netlist's registers of ``msr_apb`` by name. The four
``sat_clear`` registers join ``clknet_leaf_42_clk_regs``, the ungated leaf of the select registers
they read, and go into one scan chain together, so its polarity stays. The read term ORs each
slice's ``sts_sat`` into the existing response bit, and four inverters drive the slices'
``cfg_sat_clr`` pins in place of the tie cells of revision ``a``.

===========================================  =====  =======  =======  =====
change                                       added  removed  resized  moved
===========================================  =====  =======  =======  =====
``u_apb.sat_clear[0..3]``                        4        0        0      0
their clear logic                                9        0        0      0
SAT read term                                    5        0        0      0
inverters to ``cfg_sat_clr``                     4        0        0      0
tie cells of ``cfg_sat_clr``                     0        4        0      0
total                                           22        4        0      0
===========================================  =====  =======  =======  =====

The count of 26 is 0.14% of 18,899. The stage places each new cell in the free sites nearest the
mean of the cells on its nets, with one free site beside it in its row, no cell over it or one site
either side in the rows above and below, and no M1 or M2 wiring of an untouched net over it; a
check after placement stops the stage if any such wiring lies over a new cell. The new cells sit
up to 11.1 um from their targets. The stage removes the fill, takes the wires off the 53 edited
nets inside an incremental global route, so that they get guides, and routes them with the
slice's routing step (``flow/eco/eco_route.tcl``: clock nets without their non-default rule while
it runs, and rounds that route again the nets that the router names). The router went 340, 7, 1
and 0 violations in its first round; no other net was routed again. The fill is then placed again,
and the GDS is merged with the ``b`` slice's GDS.

Sign-off: SIGNOFF PASS (``runs/msr_top_b/signoff.txt``), setup +39.0 ps at SS, hold +9.3 ps at FF,
power 345.4 mW; 26 cells changed and 131 nets routed again by sign-off's count. The scan flush
passes with chain 17 at 1,127 flops (``runs/msr_top_b/scan_flush.txt``), and flat timing of
revision ``b`` passes (``runs/flat_timing.rst``).

Five earlier forms of the stage failed, and none is kept:

- Every other routed net held as a special net while the router ran, and given its wires back after
  (commit 933126a): 47 clock leaf nets in and around ``u_apb`` came out open (sign-off's routing,
  lvs and parasitics checks).
- The slice's routing step, with the new cells abutting their neighbours: 271, 27, 18 and 10
  violations, then the same 10 shorts on M2 in every round.
- The same with one free site beside each new cell in its row: 363, 33, 22, 17 and 14 violations,
  and the same 14 in the next round. Each short lies on M2 within a new scan flop (whose D, SE and
  SI pins and obstructions are on M2), between the flop or a new net and a net of a cell in the row
  next to it, at the same place in both rounds. Hence the rule for the rows above and below.
- With that rule, and the wires of the 11 untouched nets with M1 or M2 wiring over a new cell taken
  off as well (among them ``rst`` and the clock leaf ``clknet_leaf_41_clk_regs``), once after and
  once inside the incremental global route: no router violation, but in both runs those 11 nets
  came out open (sign-off's lvs and parasitics), with one hold miss of 13.5 ps at FF on one of them
  (``apb_pwdata[0]`` to ``u_apb/hold_wdata[0]``). The start, read from its DEF, has no routing
  guides, and the incremental global route had given none to those nets, whose connections had not
  changed, so that the detailed router left them unrouted.
- The same with one pin of each of those nets disconnected and connected again inside the
  incremental global route: read back from the final database, ``rst``, ``net3510``,
  ``clknet_leaf_41_clk_regs`` and ``u_rob/_1232_`` still had neither guides nor wires (its sign-off
  was not run). Hence the rule that keeps new cells off untouched wiring; the routing step's later
  rounds now leave a net without guides as it is, and stop if no net that they name can be routed.
