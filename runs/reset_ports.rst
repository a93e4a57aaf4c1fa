Port registers in a reset
=========================

The plan asks that no port accepts a transfer while the logic behind it is in reset. The core
reset reaches the core's flops through the synchronizer and two flops, ``core_rst_stage`` and
then ``rst``, so the core is in reset from the second ``clk`` edge after ``rst_n`` falls. The
three port registers ``cmd_ready``, ``smp_ready`` (``msr_dist``) and ``wr_valid`` (``msr_rob``)
were cleared by ``rst`` alone. At that second edge they still loaded their normal next value, so a
port with room or a beat offered a transfer at the third edge, and the same edge cleared the entry
that had just taken it. ``apb_pready`` in the ``pclk`` domain did the same after ``presetn``.

The top bench had a check of these registers during a reset, but from the third edge on, so the
value seen before the third edge was never judged. Its reset runs also rarely had a port busy at
that moment.

Fix
---

The three core port registers also load 0 while ``core_rst_stage`` is high, and ``apb_pready``
while ``apb_rst_stage`` is high. They remain flops, and nothing changes when the reset ends, since
the first reset flop falls one edge before ``rst``. The change is in ``rtl/`` and so in every
revision. The top bench of every revision has a new check and a new run (``eco/reset_ports/``,
applied by ``make rev-a`` and the later revisions' copies):

- In every run, ``cmd_ready``, ``smp_ready`` and ``wr_valid`` must be low from the second ``clk``
  edge after ``rst_n`` falls for as long as ``rst_n`` is low, and ``apb_pready`` from the second
  ``pclk`` edge after ``presetn`` falls. The older check covers the edges after the reset ends.
- Run ``reset_ports`` applies twelve core resets at random phases of the cycle. Four are applied
  while the distributor is idle and takes an unknown opcode in every cycle. Four come while a
  tile's samples stream in and four while its rows are written, with a beat held on the write port
  by ``wr_ready`` low and then raised for the third edge. Each reset must find its port offering a
  transfer at the first edge after the fall, or the run fails.

Runs
----

The bench was built with Verilator as sign-off builds it, on the RTL before and after the fix
(seeds 1, 2 and 3):

=====================  ==================================================  ==========
RTL                    ``reset_ports``                                     verdict
=====================  ==================================================  ==========
before the fix         a port register high before the third edge at       BENCH FAIL
                       12 of 12 resets, for example ``cmd_ready 1
                       smp_ready 1 wr_valid 1 ahead of clk edge 3``
with the fix           every port busy at 4 of 4 resets, no register high   BENCH PASS
=====================  ==================================================  ==========

``make bench-reset-mutants`` (``tests/eco/reset_ports_mutants.py``) builds the bench on copies of
the fixed RTL with one term taken out, and with all four taken out. Each copy fails. The
``cmd_ready``, ``smp_ready`` and ``wr_valid`` copies fail ``reset_ports``, and the ``apb_pready``
copy fails ``reset_apb``, at the APB reset that meets a finished access. The fixed RTL passes both
runs. With the fix, sign-off's bench, coverage and mutant checks of ``msr_top-a`` pass (15 of 15
bench items, commit 3fe77d6). The mutant draw of the new RTL has one new survivor, in
``msr_dist``, and it cannot change an output (*Review coverage*, section *Mutant survivors*).

The layouts of release 1.1 were built from the RTL without the fix. The top layouts of every
revision are built again from the fixed RTL. The slices' RTL did not change.
