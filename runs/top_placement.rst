=============================
Top placement at 893 ps
=============================

The top was placed with the four slices as macros, from views written by
``flow/scripts/slice_views.tcl`` from the placed slice (one corner a session, no port driver,
parasitics estimated from placement, ideal clock). Slice paths are therefore estimates: the
slice's clock insertion and its routed wires are not in them yet.

The first floorplan of the flow's development gave the spine 51 um, just the pattern SRAM and its
halos. Its global route overflowed by 968, mostly on M6 over the SRAM's pin edge, where the
slices' pins above and below the SRAM had no room to escape. The spine now has a channel above
and below the SRAM sized from the slices' pin density and 75% of the M4 and M6 tracks, and a probe
global route then finished with no overflow.

===========================================  =========================  ===========
run                                          worst setup slack (ps)     overflow
===========================================  =========================  ===========
51 um spine, hand-made slice views           -                          968
64 um spine, hand-made slice views           +1.0                       0
59.7 um spine, placed slice views            +147.1                     not run
===========================================  =========================  ===========

The last row is the landing flow at commit 57c717d (``make top-place``): die 284.74 x 335.07 um,
9.0 um between the slices of a row, 13,254 logic cells of the top's own (14.0% SLVT), three
``clk`` chains of 1,122 to 1,123 flops and one ``pclk`` chain of 87. Its early sign-off passes
lock, sdc, constrained, exceptions and taps. The worst path is inside the reorder buffer's
command queue (``u_rob/cmd_ready`` to ``u_rob/cmd_count``, +147.1 ps). With the hand-made views,
whose clock-to-output was 269 ps, the worst path ran from a slice's ``cmd_ready`` through the
distributor's issue logic into the reorder buffer's command queue (+1.0 ps); with the placed
views (120 ps) it is no longer near the top of the list. It will return once the slices' clock
insertion is in their views.

The sign-off command's crossings check, run on this placed database through a copy of
``signoff/msr_top.toml`` that points ``files.odb`` at ``3_place.odb`` (a trial, since the check
is meant for the final netlist), passes with the entries now in the configuration: the request,
acknowledge and core reset state each pass through a two-flop synchronizer, and the held address,
data and response registers are qualified by them. The scan inputs are listed as static and not
verified.
