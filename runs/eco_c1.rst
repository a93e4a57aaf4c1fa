====================================================
Revision c1: a metal-only change on stepping c (open)
====================================================

Revision ``c1`` widens the slice's saturation flag to infinity and NaN codes and sets the ID to
0x4D535202 (*Bilberry-MSR: interface*, sections *Saturation flag* and *Registers*). It is to be made
on revision ``c``'s routed layouts with ``c``'s spare gates and tie cells alone. This file records
what has been run so far; the change has not been routed, and neither ``msr_slice-c1`` nor
``msr_top-c1`` has been signed off.

What has been run
=================

RTL and netlist
---------------

The patches in ``eco/c1/`` (``make rev-c1``) keep revision ``b``'s flag term and add a separate
non-finite term, ``stage_force & !(&stage_select)``, inside ``b``'s per-converter terms, which
``out_load``, the second converter's ``stage_keep`` and the flag's reset already cover. ``make
synth-c1`` synthesizes the slice of ``c1`` with revision ``c``'s flow settings and compares its
registers with ``c``'s: 6,636 registers on both sides, ``stage_select`` still 16 binary registers
(``flow/eco/c1_registers.py``). A variant written as ``stage_force | round_past`` recodes
``stage_select`` into 24 one-hot registers, and the comparison fails on it (6,644 against 6,636).
Five registers of ``u_lbw`` keep other names in ``c1``'s synthesis (equal registers that Yosys
merges under either name, and two without an RTL name); the comparison pairs them by the net they
drive and by count, and lists each such pair.

Mapping onto spares (slice)
---------------------------

In ``c``'s routed netlist the flag multiplies, for each of the eight pack channels, a forced-code
term ``S = !(stage_force & stage_select[0] & stage_select[1])`` (an ``OR3x1`` of the three
registers' QN outputs) and a rounding term ``X = stage_force | !round_past``, in the ``AND5x1``
cells ``u_pack/_11777_`` (slot 0) and ``u_pack/_11785_`` (slot 1). Revision ``c1``'s term for a
channel is ``!stage_force & !round_past``, which is ``X & !stage_force``; since ``!stage_force``
implies ``S``, the AND5 input that carries ``S`` takes ``!stage_force`` in its place. The ``S``
nets keep their other loads (two or three each in the code logic), so they are not changed
otherwise. ``!stage_force`` comes from a spare inverting gate beside each channel, fed by the
channel's existing inverter of the register's QN output, so that no register output gains a load.
No register changes, so the chains and their order stay.

The spare report (``runs/msr_slice_c/spare_reach.txt``) finds three spare groups within reach of
the pack's channels: 18 (x 50 um) by channel 0 of both slots, 19 (x 86 um) by channel 1 and 13
(x 121 um) by channels 2 and 3. The edit list, ``flow/eco/eco_c1_slice.edits``, names every
connection:

=================  ===================  ===========================  ============================
spare              function             inputs (existing nets)       output drives
=================  ===================  ===========================  ============================
spare_18_invx1     !f, slot 0 ch 0      ``u_pack/_02153_``           ``u_pack/_11777_`` A
spare_19_invx1     !f, slot 0 ch 1      ``u_pack/_03971_``           ``u_pack/_11777_`` D
spare_13_nor2x1    !f & !f, slot 0      ``u_pack/_03531_``,          ``u_pack/_11777_`` C
                   ch 2 and 3           ``u_pack/_02671_``
spare_18_nor2x1    !f, slot 1 ch 0      ``u_pack/_05170_`` (B tied)  ``u_pack/_11785_`` D
spare_19_nor2x1    !f, slot 1 ch 1      ``u_pack/_04820_`` (B tied)  ``u_pack/_11785_`` C
spare_13_invx1     !f, slot 1 ch 2      ``u_pack/_04429_``           ``u_pack/_11785_`` B
spare_13_aoi21x1   !f, slot 1 ch 3      ``u_pack/_04358_`` (A tied)  ``u_pack/_11785_`` A
=================  ===================  ===========================  ============================

Here ``f`` is the channel's ``stage_force``, taken from the existing inverter of its QN output.
Slot 0's channel 3 keeps its ``S`` on ``u_pack/_11777_`` B, since the NOR2 on C already carries its
``!stage_force``. Seven spare cells are used: three ``INVx1``, three ``NOR2x1`` (one as a NOR, two
as inverters with B left on the tie net) and one ``AOI21x1`` (an inverter with A1 and A2 left on the
tie net). Eight existing nets gain a load (the channels'
inverter outputs), seven ``S`` nets lose the AND5 input, seven nets are new, and the three groups'
tie nets lose the inputs that the edits move. No cell is added, removed, moved or resized.

Timing at estimated wires (MC-4)
--------------------------------

``make eco-c1-timing`` reads ``c``'s final database with and without the edits, estimates every
net's wires from placement in both readings, and times the paths through the driver of every net
that the edits touch, setup at the slow corner and hold at the fast corner, in both modes. The
floor that ``flow/eco/eco_c1_compare.py`` enforces is 5 ps, or ``c``'s own estimated slack where
that was already lower; it was seen to fail with a floor of 300 ps (17 nets). Result of the run at
commit b43e147 (development build of slice ``c``, equal to release 1.1's database):

- Mode ``func``: every edited net passes. The new nets' worst setup paths end at
  ``u_pack/sat_flag`` with +273.5 to +354.5 ps and their worst hold paths with +151.9 to
  +191.5 ps. The channels' inverter outputs, which gain a load, lose up to 50.2 ps of setup slack
  (worst +235.9 ps) and gain hold slack. The ``S`` nets, which lose their long wire to the AND5,
  gain setup slack and lose up to 20.9 ps of hold slack at the pack's output registers (worst
  +22.6 ps on ``u_pack/_02186_`` to ``u_pack/px_data[7]``, 43.1 ps in ``c``).
- Mode ``shift``: no path is timed through any edited net, since the shift constraints hold
  ``scan_en`` at 1 and the scan flops take their scan inputs; the compare script lists them as
  untimed.

These are placement estimates for every net, compared with the same estimate of ``c``; the figures
after routing and extraction do not exist yet.

Not done
========

- Routing of the edits. The project's earlier ECO routing (revision ``b``) destroyed the edited
  nets' wires and routed them again, with every net named in a violation. The scripts in
  ``flow/eco/route/`` (``run_eco.sh``) route each new branch instead as a temporary net from the
  moved pin to a terminal made of the target net's metal, in a copy of the block cropped to windows
  around the edits, with the detailed router's first two passes only; they then trim the old
  net's wire back to its branch point and append the branch to the target net's wire in the real
  database with odb alone, compare every other net's DEF entry and run the router's DRC checker
  over the edited region before and after. Tried on revision ``a``'s slice with two test edits (an
  AND5 input of ``u_pack`` moved to a register's QN net 2.7 um and 19 um away; layers M1 to M3):
  every existing wire of the edited nets kept, no other net changed (0 of 45,128 DEF entries),
  the branches on M1, V1, M2, V2 and M3 only, no new DRC violation in the region (177 before and
  after, all on nets that the edits do not touch; the flow's router had ended at 0, and why the
  checker finds them was not looked into), three runs giving one database, 24 minutes for the
  routing on 4 threads. Each of these checks was seen to fail on a damaged input
  (``selftest.sh``). Other ways were tried and failed: the incremental global route destroys the
  edited nets' wires, and without it the router keeps them but leaves the new pin open without a
  violation. The scripts are not yet a stage for ``c1``'s edits, which also create new nets and
  move spare inputs off their tie nets; their connectivity check is geometric and not ``lvs``.
- The top's edit (ID bit 1 takes ``sel_id`` and bit 0 loses it, in ``u_apb``'s read data ahead of
  the write gating): in ``c``'s synthesized netlist bit 0's ``sel_id`` enters ``u_apb/_1410_``
  (AO21, B), which then takes a tie net, and bit 1 needs ``_0752_ | sel_id`` on ``u_apb/_1407_``
  (AO221, C), a spare NOR2 and INV beside ``u_apb``. The edit list waits for ``c``'s routed top,
  which is being built again (``runs/release.rst``, section on top ``c``).
- Extraction, timing after routing, sign-off of ``msr_slice-c1`` and ``msr_top-c1``, flat timing,
  scan flush, the spare check with used spares counted apart, figures, hand-off views.
