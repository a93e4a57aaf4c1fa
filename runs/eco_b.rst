===================================
Revision b: the saturation flag ECO
===================================

Revision ``b`` adds the slice's sticky saturation flag and the top's SAT register (the interface's
section on the SAT register gives their behaviour). Both ECOs start from revision ``b1``'s routed
databases: ``make eco-b`` on the slice of ``runs/eco_b1.rst``, and ``make eco-top-b`` on the top
of revision ``b1``, which is revision ``a``'s top read with the ``b1`` slice's abstract. The
slice's stage ran at commit b80bef2 and the top's at 933126a. Each level's sign-off run is
recorded in ``runs/msr_slice_b/`` and ``runs/msr_top_b/``. The slice gives SIGNOFF PASS; the top
does not yet (see Top).

Slice
=====

``flow/eco/eco_b.py`` compares the slice of revision ``b1`` with the resynthesized ``b`` netlist
in ``u_pack`` and the slice's port registers. Synthesis of ``b`` encodes each converter
channel's forced-code select (``stage_select``) in two binary bits where revision ``a`` had three
one-hot bits. Since sign-off pairs registers by name, the stage puts ``b``'s 16 registers in the
sites, clock leaves and scan positions of 16 of the 24 old ones, decodes them for the old
registers' loads, and takes the other eight out of their chains. Every chain changes by an even
count, so no chain changes its polarity (``runs/msr_slice_b/scan_flush.txt``).

===========================================  =====  =======  =======  =====
change                                       added  removed  resized  moved
===========================================  =====  =======  =======  =====
registers: ``stage_select`` re-encoded (16),    18       24        0      0
``u_pack.sat_flag`` and ``sat_clear``
logic cells                                    125        0        0      0
tie cell that held ``sts_sat`` low               0        1        0      0
total (sign-off's frozen figures)              143       25        0      0
===========================================  =====  =======  =======  =====

Of the logic cells, the stage's report (``eco_b_logic.txt``) lists 40 in the decoders for the old
registers' loads and 77 in the flag's next-state cone; the rest feed the new registers' inputs
and buffer the two new ports. Both new flops sit on ``clknet_leaf_41_clk_regs``, the ungated leaf
beside the pack's output stage, and join chain 0 as a pair.

The count of 168 is 0.37% of 44,859. Sign-off counts 434 nets routed again. The router passes
went 588, 30, 36 and 0 violations, with the clock nets' rule taken off as in revision ``b1``.
Sign-off: SIGNOFF PASS, setup +7.0 ps at SS, hold +1.7 ps at FF, power 78.9 mW.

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

The count of 26 is 0.14% of 18,899. The top's router gave 241 spacing violations on the
unmodified start beside clock trunks; the stage routes with every other net held as a special net
and gives each its wires back after, and ends with no violation. After the edit the database is
read again from its DEF with the ``b`` slice's abstract (``flow/eco/top_abstract.tcl``), and the
GDS is merged with the ``b`` slice's GDS.

Sign-off fails (``runs/msr_top_b/signoff.txt``, run stopped once these had failed). 47 clock
leaf nets in and around ``u_apb`` are open (routing and lvs opens, and no parasitics for the same
nets), and 10 corner-spacing violations sit beside the new cells on M2 and M3. Equivalence, rtl,
frozen (26 cells), slack, crossings and the scan flush pass. The 47 nets are among those that the
stage releases for rerouting because their wires cross a new cell; in the development run of the
same stage on revision ``a``'s top they were routed and sign-off's parasitics check passed, so the
fault lies in how the stage gives those nets their wires back.

A second attempt replaced the stage's routing with the slice's (fill out, clock nets routed without
their non-default rule, ``flow/eco/eco_route.tcl``). The router went 271, 27, 18 and 10
violations and then kept 10 shorts on M2 through two more rounds, in which the 12 signal nets
that they name were routed again each time (``u_apb`` nets, two new nets, ``lb_data[228]`` and
``clknet_1_1__leaf_pclk_regs``). The run was stopped and that change is not committed; the shorts'
other side, which the router's report names, was not read before the stop. Both attempts leave
the top of revision ``b`` open.
