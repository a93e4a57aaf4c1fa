PSLVERR in an APB reset
=======================

*Bilberry-MSR: interface*, section *Register map*, says that ``apb_pslverr`` is only high
together with ``apb_pready``. The port-register reset terms (``reset_ports.rst``) made
``apb_pready`` load ``done & !prst_stage``, so that it is low from the edge at which ``prst``
asserts, but ``apb_pslverr`` still loaded the completion alone
(``done_err | done_ok & resp_err``). When the completion edge of an access that ends with
PSLVERR was the second ``pclk`` edge after ``presetn`` fell, ``apb_pready`` loaded 0 there and
``apb_pslverr`` loaded 1, and ``prst`` cleared it one edge later: for one ``pclk`` cycle
``apb_pslverr`` was high without ``apb_pready``. Such accesses are any access to an unmapped
address (five ``pclk`` cycles) and any access during a core reset (two cycles). Before the reset
term of ``apb_pready`` both flops loaded the completion and cleared together.

Fix
---

``apb_pslverr`` loads ``(done_err | done_ok & resp_err) & !prst_stage`` (``rtl/msr_apb.sv``),
so it clears from the first APB reset flop with ``apb_pready``. No other port register of either
domain is tied by a stated port rule to one that clears from the first reset flop:
``apb_prdata`` is 0 on every PSLVERR and otherwise only read with ``apb_pready``, and the rule on
``wr_data`` and ``wr_last`` holds only while ``wr_valid`` is high. The change is in ``rtl/`` and so
in every revision. The top bench of every revision has a new check and a new case
(``eco/reset_ports/02-pslverr-bench.patch``):

- In every run, at every falling ``pclk`` edge once ``presetn`` has first risen,
  ``apb_pslverr`` must be 0 whenever ``apb_pready`` is not 1.
- Run ``reset_apb`` now closes with eight accesses that end with PSLVERR: two reads and two writes of
  address 0x00C, then two reads and two writes of ID during a core reset. Each is made first
  without a reset, which gives its completion edge. It is then made again with ``presetn`` falling
  at a random point of the cycle before the edge ahead of the completion edge, so that the second
  reset flop asserts at the completion edge; the access must not complete. A control follows with
  ``presetn`` falling one cycle later, so that the completion edge is the one at which the first
  reset flop asserts; there ``apb_pready`` and ``apb_pslverr`` must both be seen high, which shows
  that the completion edge is the one measured. ``presetn`` stays low for 80 ns each time (the
  plan's minimum is six ``pclk`` cycles). The run fails unless all eight accesses meet their reset
  in this way and ID reads back once the core reset has ended.

Runs
----

The bench was built with Verilator as sign-off builds it (``tests/eco/reset_ports_mutants.py``,
seed 1, on revision ``a``'s patched copy), on the RTL with the fix and on a copy with the new term
taken out:

=====================  ==================================================  ==========
RTL                    ``reset_apb``                                       verdict
=====================  ==================================================  ==========
without the new term   ``apb_pslverr 1 with apb_pready 0`` at 8 of 8        BENCH FAIL
                       resets, one for each access
with the fix           unmapped accesses complete at edge 5 and accesses    BENCH PASS
                       in a core reset at edge 2; 8 of 8 accesses met the
                       reset at their completion edge
=====================  ==================================================  ==========

In the same script the copy with the fix also passed ``reset_ports``. The script now has the
term as a fifth mutant, and its copy with all five terms taken out must fail both ``reset_ports``
and ``reset_apb``; ``make bench-reset-mutants`` runs it in ``make test``. The case is part of an
existing run rather than a run of its own, since sign-off's design check allows at most 12 bench
runs and revision ``b``'s top bench already has 12.

The top layouts of every revision are built again from the RTL with this term and the terms of
``reset_ports.rst`` (``release.rst``, section *Top layouts with release 1.1's pins*). The slices'
RTL did not change.
