==============================
Flat timing in shift mode
==============================

``flow/scripts/flat_timing.tcl`` now times every register of the top and its four slices in shift
mode. Until this change, 2,596 of the top's 3,373 ``clk`` registers, 77 of its 89 ``pclk`` registers
and 23,916 of the slices' 26,620 registers of revision ``a`` had no rising clock edge in the shift
sessions of ``make flat``, so most shift paths across the slice boundary were not timed flat
(footnote 1 of the record "Flat timing of the top and slices").

Cause
=====

The shift SDC holds ``scan_en`` at 1. The asap7 clock gate (``ICGx2``) has an unconditional arc
from CLK to GCLK for both edges and a conditional arc for the falling edge alone, whose condition
is ``ENA + !ENA * SE``. The OpenSTA of the flow (3.1.0) disables an unconditional arc whenever a
conditional arc between the same pins has a condition that evaluates to 1. With SE at 1 this is
the case at every gate, so only the falling edge reaches the gated registers. Before this change
the worst hold path in shift mode was ``u_sliceN/u_sched/ts_data_q[12]`` into ``ts_data_q[17]``
(+31.4 ps at SS) and ``u_slice0/u_lbw/lb_data_q[95]`` into ``lb_data_q[88]`` (+8.7 ps at FF) for
revision ``a``, both between ungated registers.

Method
======

In shift mode the script sets ``scan_en`` to 1 for a moment before it reads the SDC, collects
the inputs of every clock gate that this holds at 1, clears the value again and declares those
inputs unknown (``set_logic_dc``). It then reads the shift SDC unchanged. An unknown input disables
no arc of the gate, so both edges pass, while ``scan_en`` keeps its value of 1 on every other pin,
the scan flops' SE pins among them. Nothing is held constant that was not held before, so no path
is hidden. Apart from the registers behind the gates, an unknown test enable can only add checks
of the gate itself, such as the checks of its enable input that apply while SE is 0.

Leaving ``scan_en`` free, as the flow's hold repair does with the functional SDC, would also pass
both edges, but it would time every path that ``scan_en`` steers in both of its states. The gates
are found before the SDC is read because the SDC's port budgets count from the mean clock arrival
at the registers. The ``pclk`` budgets now count from ``u_apb/hold_wdata[20]``, the register that
the top's own sign-off run in shift mode uses, where they counted from ``u_apb/u_ack_sync.stage1``
before.

The script now also fails when a register of either level has no rising arrival from a clock,
when no setup or no hold path is found, and when a netlist, a parasitics file or the SDC can't be
read. In shift mode it prints the count of clock gates and of the inputs left unknown, the count of
clocked registers of each level, and the worst setup and hold slack of the paths into the scan
data inputs (SI) alone. Functional mode is unchanged. For revision ``a`` the reports and logs of
mode ``func`` at SS and FF are byte for byte those of the script before this change
(setup +35.7 ps at SS, hold +5.6 ps at FF).

Runs
====

Each session was started with the command of ``make flat`` (``sta -threads 2``), two at a time,
on the sign-off runs ``msr_top-REV`` and ``msr_slice-REV`` of the build folder. The figures
before the change come from the script before this change on the same sign-off runs (revision
``a`` run again for this record, ``b1`` and ``b`` from their last ``make flat``). They equal the
figures of the release run in the record "Flat timing of the top and slices". Excerpts are
``flat/a_shift_all.txt``, ``flat/b1_shift_all.txt`` and ``flat/b_shift_all.txt``. Each session took
about two minutes.

Registers with a rising clock arrival in shift mode (the top's count is ``clk`` and ``pclk``
together, the same at SS and FF):

==========  ====================  ====================  ======================  ======================
revision    top, before           top, now              slices, before          slices, now
==========  ====================  ====================  ======================  ======================
a           789 of 3,462          3,462 of 3,462        2,704 of 26,620         26,620 of 26,620
b1          789 of 3,462          3,462 of 3,462        2,704 of 26,620         26,620 of 26,620
b           793 of 3,466          3,466 of 3,466        2,712 of 26,596         26,596 of 26,596
==========  ====================  ====================  ======================  ======================

Every clock gate (28 in the top and 54 in each slice, 244 in all) has its test enable held at 1
by ``scan_en``, and the script leaves these 244 inputs unknown. The scan data inputs number 30,039
(30,019 in revision ``b``), one for each scan flop of both levels.

Worst slacks in shift mode (ps):

==========  ======  ================  ================  ================  ================
revision    corner  setup, before     setup, now        hold, before      hold, now
==========  ======  ================  ================  ================  ================
a           SS      +6287.5           +6295.8           +31.4             +18.1
a           FF      +6462.3           +6467.2           +8.7              +5.6
b1          SS      +6287.5           +6295.8           +31.4             +18.1
b1          FF      +6462.3           +6467.2           +8.7              +3.8
b           SS      +6286.8           +6295.0           +31.5             +18.2
b           FF      +6462.0           +6466.8           +8.7              +3.8
==========  ======  ================  ================  ================  ================

Worst slacks of the paths into the scan data inputs (ps):

==========  ======  ==========  ==========
revision    corner  setup       hold
==========  ======  ==========  ==========
a           SS      +6346.8     +18.1
a           FF      +6508.4     +5.6
b1          SS      +6347.8     +18.1
b1          FF      +6507.7     +5.6
b           SS      +6347.4     +18.2
b           FF      +6506.8     +5.6
==========  ======  ==========  ==========

Flat timing in shift mode passes for all three revisions at both corners. The worst paths are
these.

- Setup, every revision and corner. ``apb_psel`` into the enable of the clock gate
  ``u_apb/u_hold_icg``, as before this change. The input budget of 3 ns and the ``pclk``
  uncertainty of 300 ps leave over 6.2 ns. The slack rose by 4.8 to 8.3 ps because the budget now
  counts from a register that the clock reaches earlier. Into the scan data inputs the worst setup
  path is ``scan_in[12]`` into ``u_slice3/u_lbw/cmd_valid_q``.
- Hold at SS. ``u_sliceN/u_lane[2].u_inst/g_channel[0].align_value[5]`` into
  ``u_sliceN/u_lbw/g_fifo[0].g_entry[1].word[1]``, a shift path between two gated registers that
  was not timed before.
- Hold at FF, revision ``a``. ``u_slice0/u_lbw/g_fifo[5].g_entry[0].word[13]`` into
  ``u_slice0/u_lbw/g_fifo[5].g_entry[2].word[19]`` (+5.6 ps), also a shift path between gated
  registers, and the worst path into the scan data inputs of all three revisions at FF.
- Hold at FF, revisions ``b1`` and ``b``. ``u_slice3/u_seq/issue_active[1]`` into the D input of
  ``u_slice3/u_seq/tap_idle[1]`` (+3.8 ps), the functional path that is also the worst hold path of
  mode ``func`` at FF. OpenSTA keeps the unconditional check of a scan flop's D input with SE at
  1, so the figures of all paths in shift mode include the functional paths at the shift clocks.

Seen to fail
============

The script failed (exit 1) on each of these inputs, for revision ``a`` in shift mode at SS:

==============================================  ====================================================
input                                           result
==============================================  ====================================================
slice folder without ``parasitics/SS.spef``     ``FAIL missing .../parasitics/SS.spef``
slice SPEF cut off after 2 MB                   ``FAIL parasitics not read`` (syntax error)
an empty SDC in place of the shift SDC          no register clocked, ``FAIL no setup path timed``
                                                and ``FAIL no hold path timed``
the script without its ``set_logic_dc``         ``FAIL 26589 registers with no rising clock
                                                arrival``, as before this change
==============================================  ====================================================

Open
====

- The script relies on OpenSTA 3.1.0's handling of the clock gate's arcs. A later OpenSTA that no
  longer disables the unconditional arc makes the ``set_logic_dc`` step unnecessary but not wrong.
- The shift figures over all paths include functional paths (see above), and the clock gates'
  checks that apply while SE is 0 are timed in shift mode as well. Both only add checks.
- OpenSTA warns once for each of the 244 inputs left unknown (warning 1521, the propagated value
  1 differs from the declared unknown value).
