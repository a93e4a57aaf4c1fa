================================
Slice clock tree, first closure
================================

The slice was taken from its placement (same database as the landing flow) through the clock
tree and global route in a development work area (``make ... cts`` and ``grt`` with
``WORK_HOME=build/cts_slice``), with the clock-tree hooks now in ``flow/msr_slice/``.

The stock tree put the nine SRAM clock pins on the tree builder's macro tree
(``Clock net "clk" for macros has 63 sinks``) and estimated the clock wires at the platform's
51 ohm/um. Its hold repair stopped with RSZ-0060 after 8,667 buffers at -84.9 ps. Four changes
followed, each read from the tree report or the worst hold paths:

- clock wires estimated on M5 (``cts_pre.tcl``): hold TNS before repair -54.8 ns to -26.6 ns;
- SRAM clock pins taken off the macro tree before the tree is built and hung on the register tree
  afterwards, each from its own buffer, about 70 ps ahead of the flops at the fast corner
  (``flow/scripts/macro_clock.tcl``): with the SRAMs clocked with the flops their inputs had
  205 ps of setup slack but -65 ps of hold against the macro's 50 ps hold time;
- BUFx12 in place of BUFx24 for the tree: flop spread at SS from 118 ps to 62 ps;
- the HB delay cells freed for hold repair after the tree.

==============================  ==================  ================  ==================
figure                          stock tree          after the tree    after global route
==============================  ==================  ================  ==================
setup WNS at SS                 +2.8 ps             +3.5 ps           +7.1 ps
hold WNS at SS / FF             -84.9 ps (stopped)  -20.3 / -18.4 ps  -6.2 ps (FF, 2 ends)
hold buffers                    8,667               3,104             +112
flop latency at SS              334 to 473 ps       331 to 392 ps     -
flop spread at SS / FF          138 / 91 ps         61 / 33 ps        -
global-route overflow           -                   -                 0
==============================  ==================  ================  ==================

Still failing: the two handshake input registers (``lb_valid_q``, ``cmd_valid_q``) miss hold by
6 ps at FF. Their port budget leaves 0 ps minimum and 718 ps maximum outside, so setup at FF has
only 32 to 35 ps while hold needs about 55 ps of delay, and the 5% clock derates act on the
roughly 350 ps of clock path that the port reference and the register do not share. Clocking those
registers from an earlier level of the tree, as the SRAMs are, is the next step. ORFS's own
``4_cts_final.rpt`` is taken before the post-tree repair and its -371 ps does not apply. Detailed
routing and sign-off have not been run.
