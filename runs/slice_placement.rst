===============================
Slice placement at 893 ps
===============================

The slice was taken through floorplan and placement with scan flops, clock gates and setup repair,
and timed at SS with the functional SDC, 5% OCV, 10% on the SRAMs and 25 ps uncertainty, with
ideal clocks (``flow/scripts/placed_timing.tcl``).

The first placements of the flow's development failed on the handshake ports. ``lb_ready`` and
``cmd_ready`` leave the slice for the spine's gating and have only 150 ps inside the slice, but
their registers also feed the line-buffer writer, and the placer pulled them up to 137 um away
from their pins::

    Startpoint: u_lbw/lb_ready$_SDFF_PP0_
    Endpoint: lb_ready (output port clocked by clk)
    -79.5   slack (VIOLATED)

``flow/scripts/port_registers.tcl`` now moves the handshake registers and their repeaters beside
their pins after global placement, and ``flow/scripts/place_repair.tcl`` repairs setup after
detailed placement.

==========================================  =========  =========
run                                         WNS (ps)   TNS (ps)
==========================================  =========  =========
first placement                             -79.5      -
handshake registers beside their pins       -56.2      -
and setup repair after placement            -0.6       -0.6
==========================================  =========  =========

The last row is the landing flow at commit 57c717d (``make slice-place``). Its only failing
endpoint is the ``lb_ready`` port, 0.6 ps short; the worst register-to-register path has
+83.6 ps, in a lane's multiply stage (``in_sample`` to ``mul_sum``, 14 cells), of which about
260 ps go to the exponent-zero detection ahead of the Booth rows. Hold at placement is -1.3 ps
with ideal clocks. The placed slice has 40,027 logic cells, 8.7% SLVT, 51.1% utilization, four
chains of 1,661 to 1,662 flops, and passes the floorplan and scan check
(``flow/scripts/check_layout.tcl``) and the early sign-off (lock, sdc, constrained, exceptions,
taps).

Not run in the landing flow: the clock tree, routing, and anything after them. A development
run through the clock tree met setup (+2.8 ps) but its hold repair stopped after 8,667 buffers
(RSZ-0060) at -84.9 ps, with the stock tree giving 186 to 472 ps of latency. The SRAM clock pins
must move to the register tree and the clock wires to M5 before that stage can close.
