============================================
Clean rebuild of revision a (commit 126c7e6)
============================================

``make signoff SIGNOFF_ARGS=--record THREADS=4`` was run once in a fresh clone of commit 126c7e6
with an empty build folder. It started at 23:42 and ended at 02:12, 2 hours 30 minutes:

========================================  ===========  ====================================
step                                      minutes      result
========================================  ===========  ====================================
slice, synthesis to GDS (8 threads)       40           routed, 0 violations
slice views, one corner a session         1
slice sign-off (beside the top's flow)    14           SIGNOFF PASS, 28 checks passed
top, synthesis to GDS (8 threads)         64           routed, 0 violations
top sign-off                              45           SIGNOFF FAIL on one item (below)
scan flush, flat timing, figures          4            all pass; port arrivals failed
========================================  ===========  ====================================

The slice came out the same as the level-by-level run of commit d9a0a29: the same worst slack in
the flow's final report (+4.53 ps), the same 44,859 placed cells and Vt mix, the same ECO-room and
cell figures, and the same sign-off figures (setup +6.7 ps at SS, hold +1.5 ps at FF, 78.9 mW).
The top is the first layout built with the port-register step of the clock tree (``top_route.rst``,
eighth run).

Two items of that run failed, neither of them in the layout:

- The top's sign-off failed its goals check with ``nothing fails under the pending row
  msr_top:goals:port_skew_ns: remove the row``. The goal itself passed (18.4 ps at SS against
  30). The row was removed at commit 326937e, which changes no input of either flow, and the
  top's sign-off was run again on the same layout (``--record``, 8 threads). It gives SIGNOFF
  PASS, 29 checks passed.
- ``make port-arrivals`` stopped at TT on a wrong file name for the slice's typical view
  (``msr_slice_typ.lib``), a fault of ``flow/scripts/port_arrivals.tcl`` as committed at
  126c7e6, fixed in the next commit. The table in ``msr_top/port_arrivals.txt`` comes from the
  fixed script on the second sign-off run.

So the design was not signed off by one ``make signoff`` at one commit: the slice's PASS and the
layouts are from 126c7e6, the top's PASS from 326937e on the same layout. The release run of the
ECO revisions repeats the whole sequence at one commit.

Figures of the rebuild (``signoff.csv``; excerpts in ``msr_slice/`` and ``msr_top/``):

================================  ==========================  ==========================
figure                            slice                       top
================================  ==========================  ==========================
setup slack, SS (func)            +6.7 ps                     +39.4 ps
hold slack, worst (FF)            +1.5 ps                     +9.4 ps
port registers from the mean      (no goal)                   18.4 ps (SS)
clock latency at SS, skew         313 ps, 79 ps               577 ps, 62 ps
IR drop, worse rail               0.77%                       1.57%
DRC, LVS                          0, clean                    0, clean
placed cells (hold buffers)       44,859 (3,239)              18,899 (4,581)
SLVT share                        8.5%                        10.6%
power at TT, workload             78.9 mW                     345.3 mW
================================  ==========================  ==========================

Flat timing of the rebuild (``flat/timing.txt``) passes in both modes at SS and FF:

=========  =============  ============  ============  ==================
mode       corner         setup (ps)    hold (ps)     clock, top / slice
                                                      registers (ps)
=========  =============  ============  ============  ==================
func       SS             +35.7         +18.1         618.0 / 620.3
func       FF             +216.4        +5.6          374.6 / 381.9
shift      SS             +6287.5       +31.4         629.2 / 612.4
shift      FF             +6462.3       +8.7          378.4 / 375.0
=========  =============  ============  ============  ==================

The scan flush passes on both final netlists (13,296 bits through a slice's four chains, 8,984
through the top's four). The benches' power figures now come from longer workload runs, which
add tiles of four and eight rows, so the recorded power differs from the earlier runs' by up to
1%.
