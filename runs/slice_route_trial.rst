=================================
Slice routed, first sign-off look
=================================

The slice was taken from the clock-tree run of ``slice_clock_tree.rst`` through detailed route
and finish in a development work area (``WORK_HOME=build/route_slice``, flow settings of commit
54e4963), and the sign-off command was run on its ``6_final.odb`` through a copy of
``signoff/msr_slice.toml`` whose ``[files]`` point at that area, with
``--only timing,layout,logic``. DRC, LVS and the function group were not run.

Detailed route took 33 minutes on 8 threads (17.3 GB). Router violations fell from 11,656 after
the first pass to 0 at the sixth; the wire length is 292,443 um with 438,673 vias.

================  ======================================================================
check             result
================  ======================================================================
routing           pass, no marker
equiv, rtl        pass
structure         pass
crossings         pass
clocks, sdc       pass
electrical        pass
constrained       pass
placement, grid   pass
slack             fail: hold at ``u_lbw/cmd_valid_q`` from ``cmd_valid``: -9.9 ps at FF
                  (3 endpoints), -4.4 ps at TT, -0.1 ps at SS, in both modes; setup passes
                  (SS +10.8 ps at the ``lb_ready`` output, TT +51, FF +74)
power, ir         error: the workload run failed on the final netlist, because the slice
                  bench expected ``scan_out`` to stay 0, which holds in the RTL only
================  ======================================================================

The bench's ``scan_out`` check is now an information line (commit after 54e4963), since the
scan outputs carry the chains' last flops once scan is inserted. The hold miss is the handshake
input registers' narrow window (``slice_clock_tree.rst``): at global route they had about 1 ps
between fast hold and slow setup. A trial that moved their clock to an earlier tree level and
their flops to SLVT reached hold 0.0 ps and setup +11.2 ps on the tree database, but its search
is too slow for the flow and was not committed.
