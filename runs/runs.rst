====
Runs
====

One row for each run that decided something. Stage is the last step the run reached; timing is
at SS in the functional mode with 5% OCV (10% on the SRAMs), uncertainty and ideal clocks before
the clock tree. Area is the die. A dash means the run did not reach the step that gives the
figure.

======================  =========  ============  ============  ============  ============  ==========  =====  ===================
run                     commit     stage         WNS (ps)      TNS (ps)      hold (ps)     overflow    DRC    area (um x um)
======================  =========  ============  ============  ============  ============  ==========  =====  ===================
slice trial synthesis   38930a3    synthesis     -             -             -             -           -      -
slice placement         57c717d    placement     -0.6          -0.6          -1.3          0 [1]_      -      137.43 x 137.43
slice clock tree        -          grt [2]_      +7.1          0             -6.2 (FF)     0           -      137.43 x 137.43
top placement           57c717d    placement     0 (+147.1)    0             -             0 [1]_      -      284.74 x 335.07
slice to GDS            d9a0a29    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
top to GDS, first       d9a0a29    sign-off      +18.9         0             -56.9 (SS)    0           0      284.74 x 335.07
top to GDS, second      dafc710    stopped [3]_  -             -             -25.4 (FF)    0           -      284.74 x 335.07
top to GDS, third       e5aa41d    sign-off      +26.0         0             -11.1 (FF)    0           0      284.74 x 335.07
top sign-off, fourth    8aca95b    sign-off      +26.0         0             -11.1 (FF)    0           0      284.74 x 335.07
flat, top and slices    e5aa41d    sta           -69.8         -             -13.6 (FF)    -           -      -
top to GDS, fifth       741c47c    sign-off      +33.3         0             +3.1 (FF)     0           0      284.74 x 335.07
top, sixth              - [4]_     sign-off      +11.3         0             +9.0 (FF)     0           0      284.74 x 335.07
top, seventh            aada580    sign-off      +35.0         0             +10.3 (FF)    0           0      284.74 x 335.07
flat, top and slices    aada580    sta           +31.8         -             +5.6 (FF)     -           -      -
top, eighth (dev)       1b37dcb    timing [5]_   +39.4         0             +9.4 (FF)     0           -      284.74 x 335.07
clean, slice            126c7e6    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
clean, top [6]_         126c7e6    sign-off      +39.4         0             +9.4 (FF)     0           0      284.74 x 335.07
clean, flat             126c7e6    sta           +35.7         -             +5.6 (FF)     -           -      -
b1 slice no swap [7]_   982d94c    sign-off      -93.9         -338.8        +1.8 (FF)     -           0      137.43 x 137.43
b1 slice ECO            b80bef2    sign-off      +6.8          0             +2.1 (FF)     -           0      137.43 x 137.43
b slice ECO             b80bef2    sign-off      +7.0          0             +1.7 (FF)     -           0      137.43 x 137.43
b1 top                  481743b    sign-off      +39.4         0             +9.4 (FF)     -           0      284.74 x 335.07
b top ECO               933126a    stopped [8]_  -             -             -             -           -      284.74 x 335.07
release [9]_, slice a   cfb9856    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
release, top a          cfb9856    sign-off      +39.4         0             +9.4 (FF)     0           0      284.74 x 335.07
release, flat a         cfb9856    sta           +35.7         -             +5.6 (FF)     -           -      -
release b1 slice [10]_  cfb9856    sign-off      -10.9         -10.9         +1.3 (FF)     -           0      137.43 x 137.43
b1 slice ECO, sized     43d3f2c    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
b1 top                  43d3f2c    sign-off      +39.4         0             +9.4 (FF)     -           0      284.74 x 335.07
flat, b1                43d3f2c    sta           +25.1         -             +3.8 (FF)     -           -      -
b slice ECO, first      - [11]_    sign-off      +6.9          0             +1.6 (FF)     -           0      137.43 x 137.43
b slice ECO             43d3f2c    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
b top ECO               43d3f2c    sign-off      +39.0         0             +9.3 (FF)     -           0      284.74 x 335.07
release slice a [12]_   edd3a06    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
release top a           edd3a06    sign-off      +39.4         0             +9.4 (FF)     0           0      284.74 x 335.07
release slice b1        edd3a06    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
release top b1          edd3a06    sign-off      +39.4         0             +9.4 (FF)     -           0      284.74 x 335.07
release slice b         edd3a06    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
release top b           edd3a06    sign-off      +39.0         0             +9.3 (FF)     -           0      284.74 x 335.07
release flat a          edd3a06    sta           +35.7         -             +5.6 (FF)     -           -      -
release flat b1         edd3a06    sta           +25.1         -             +3.8 (FF)     -           -      -
release flat b          edd3a06    sta           +25.1         -             +3.8 (FF)     -           -      -
flat, b                 43d3f2c    sta           +25.1         -             +3.8 (FF)     -           -      -
slice c_base [13]_      18011c4    sign-off      +16.1         0             +7.1 (FF)     0           0      137.43 x 137.43
top c_base              ccca978    sign-off      +21.2         0             +7.0 (FF)     0           -      284.74 x 335.07
slice c                 6a28f81    sign-off      +11.2         0             +5.8 (FF)     0           0      137.43 x 137.43
top c pins moved [14]_  bbb7ee3    sign-off      +17.5         0             +6.4 (FF)     0           0      284.74 x 335.07
flat, c, pins moved     bbb7ee3    sta           +10.6         -             +5.8 (FF)     -           -      -
top c, b's pins [15]_   790744d    sign-off      +5.2          0             +4.5 (FF)     0           0      284.74 x 335.07
top c                   a2639de    sign-off      +34.1         0             +6.4 (FF)     0           0      284.74 x 335.07
flat, c                 a2639de    sta           +11.3         -             +5.8 (FF)     -           -      -
rel. 1.1 slice a [16]_  548b38f    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
rel. 1.1 slice b1       548b38f    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
rel. 1.1 slice b        548b38f    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
rel. 1.1 slice c        548b38f    sign-off      +11.2         0             +5.8 (FF)     0           0      137.43 x 137.43
rel. 1.1 top a          548b38f    sign-off      +39.4         0             +9.4 (FF)     0           0      284.74 x 335.07
rel. 1.1 top b1         548b38f    sign-off      +39.4         0             +9.4 (FF)     -           0      284.74 x 335.07
rel. 1.1 top b          548b38f    sign-off      +39.0         0             +9.3 (FF)     -           0      284.74 x 335.07
rel. 1.1 top c          548b38f    sign-off      +34.1         0             +6.4 (FF)     0           0      284.74 x 335.07
rel. 1.1 flat c         548b38f    sta           +11.3         -             +5.8 (FF)     -           -      -
top a, 1.1 pins [17]_   b0702f5    sign-off      +31.0         0             +18.0 (FF)    0           0      284.74 x 335.07
top b1, 1.1 pins        b0702f5    sign-off      +31.0         0             +18.0 (FF)    -           0      284.74 x 335.07
top b, 1.1 pins         b0702f5    sign-off      +31.0         0             +18.0 (FF)    -           0      284.74 x 335.07
top c, 1.1 pins         b0702f5    sign-off      +31.7         0             -0.1 (FF)     0           0      284.74 x 335.07
top a, mends [18]_      6874dcf    sign-off      +19.9         0             +7.3 (FF)     0           0      284.74 x 335.07
top b1, mends           6874dcf    sign-off      +19.9         0             +7.3 (FF)     -           0      284.74 x 335.07
top b, mends            6874dcf    sign-off      +19.8         0             +7.3 (FF)     -           0      284.74 x 335.07
top c, mends            6874dcf    sign-off      +24.0         0             +7.9 (FF)     0           0      284.74 x 335.07
flat a, mends           6874dcf    sta           +35.7         -             +5.6 (FF)     -           -      -
flat b1, mends          6874dcf    sta           +25.1         -             +3.8 (FF)     -           -      -
flat b, mends           6874dcf    sta           +25.1         -             +3.8 (FF)     -           -      -
flat c, mends           6874dcf    sta           +11.3         -             +0.1 (FF)     -           -      -
clean slice a [19]_     84afafc    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
clean slice b1          84afafc    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice b           84afafc    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice c           84afafc    sign-off      +11.2         0             +5.8 (FF)     0           0      137.43 x 137.43
clean top a             84afafc    sign-off      +19.9         0             +7.3 (FF)     0           0      284.74 x 335.07
clean top b1            84afafc    sign-off      +19.9         0             +7.3 (FF)     -           0      284.74 x 335.07
clean flat a            84afafc    sta           +35.7         -             +5.6 (FF)     -           -      -
clean slice a [20]_     6a35109    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
clean slice b1          6a35109    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice b           6a35109    stopped       -             -             -             -           -      137.43 x 137.43
clean top a             6a35109    sign-off      +19.9         0             +7.3 (FF)     0           0      284.74 x 335.07
clean top b1            6a35109    sign-off      +19.9         0             +7.3 (FF)     -           0      284.74 x 335.07
clean flat a            6a35109    sta           +35.7         -             +5.6 (FF)     -           -      -
clean flat b1           6a35109    sta           +25.1         -             +3.8 (FF)     -           -      -
clean slice a [21]_     24e12b0    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
clean slice b1          24e12b0    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice b           24e12b0    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice c           24e12b0    sign-off      +11.2         0             +5.8 (FF)     0           0      137.43 x 137.43
clean top a             24e12b0    sign-off      +19.9         0             +7.3 (FF)     0           0      284.74 x 335.07
clean top b1            24e12b0    sign-off      +19.9         0             +7.3 (FF)     -           0      284.74 x 335.07
clean top b             24e12b0    failed        -             -             -             -           -      284.74 x 335.07
clean flat a            24e12b0    sta           +35.7         -             +5.6 (FF)     -           -      -
clean flat b1           24e12b0    sta           +25.1         -             +3.8 (FF)     -           -      -
clean slice a [22]_     fd508f5    sign-off      +6.7          0             +1.5 (FF)     0           0      137.43 x 137.43
clean slice b1          fd508f5    sign-off      +6.7          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice b           fd508f5    sign-off      +4.3          0             +1.6 (FF)     -           0      137.43 x 137.43
clean slice c           fd508f5    sign-off      +11.2         0             +5.8 (FF)     0           0      137.43 x 137.43
clean top a             fd508f5    sign-off      +19.9         0             +7.3 (FF)     0           0      284.74 x 335.07
clean top b1            fd508f5    sign-off      +19.9         0             +7.3 (FF)     -           0      284.74 x 335.07
clean top c             fd508f5    sign-off      +24.0         0             +7.9 (FF)     0           0      284.74 x 335.07
clean top b             fd508f5    failed        -             -             -             -           -      284.74 x 335.07
clean flat a            fd508f5    sta           +35.7         -             +5.6 (FF)     -           -      -
clean flat b1           fd508f5    sta           +25.1         -             +3.8 (FF)     -           -      -
clean flat c            fd508f5    sta           +11.3         -             +0.1 (FF)     -           -      -
======================  =========  ============  ============  ============  ============  ==========  =====  ===================

.. [1] From a probe global route of the same placement before the clock tree
   (``flow/scripts/grt_probe.tcl``): 0 overflow, 23% total track usage in the slice (M2 and M3
   at 37%) and 4.4% in the top. The landing flow stops at placement.

.. [2] Development work area from the landing placement, with the clock-tree hooks committed
   after it; see ``slice_clock_tree.rst``.

.. [3] Stopped before DRC once its failures were read; see ``top_route.rst``.

.. [4] A development form of the clock-leaf split, not committed; see ``top_route.rst``.
.. [5] Timing, clocks and goals only, on a development copy of the work area.
.. [6] Failed only on a stale pending row; run again at 326937e on the same layout: SIGNOFF PASS
   (``clean_signoff.rst``).
.. [7] Setup failed on the new read-address paths; the stage since swaps cells on them after
   routing (``eco_b1.rst``).
.. [8] Stopped once routing, lvs and parasitics had failed on 47 open clock nets; slack passed
   (``eco_b.rst``).
.. [9] ``make signoff`` from an empty build folder at cfb9856, its sign-off stages run with
   ``--release`` (``release.rst``); its layouts equal those of the clean rebuild at 126c7e6.
.. [10] The ``b1`` netlist had changed since the recorded ECO; rebuilt, ``rebuilt`` and ``record``
   failed too (``release.rst``).
.. [11] Equivalence, rtl and gate-level simulation failed on the flag's next state; the stage's
   random patterns had let it reuse a start net that differs only on rare words (``eco_b.rst``).
.. [13] Revision ``c``'s baseline, revision ``b``'s RTL on ``b``'s outline with revision ``a``'s
   flow settings; sign-off without the bench, coverage, mutants and rebuilt checks, failing only
   its area goal (``stepping_c.rst``). The top's run checked layout, power, IR, timing and goals.
.. [14] Every check passes but ``frozen``: the flow's pin placer moved 515 of the top's pins
   against revision ``b`` (``stepping_c.rst``). Not kept.
.. [15] Revision ``b``'s pins kept; every check passes but ``goals``: port skew 35.1 ps against
   30 ps, from two chains that began on flops far from the mean arrival (``stepping_c.rst``). Not
   kept.
.. [12] Release 1.0: ``make signoff SIGNOFF_ARGS=--release`` from an empty build folder at
   edd3a06, all six configurations SIGNOFF PASS in one run of 2 hours 59 minutes
   (``release.rst``); its databases equal the development build's.
.. [16] Release 1.1: the same command at 548b38f, all eight configurations SIGNOFF PASS in one run
   of 4 hours 10 minutes, ``c`` with its goals (``release.rst``); the databases of ``a``, ``b1``
   and ``b`` equal release 1.0's, those of ``c`` the development build's. Flat timing of ``a``,
   ``b1`` and ``b`` as in release 1.0's rows in mode ``func``.
.. [17] Top layouts with release 1.1's pins held, from the RTL with the port-register reset terms;
   slice databases equal release 1.1's. Top ``c`` failed ``slack`` on one input-port hold path.
   Not kept: the ``apb_pslverr`` term followed (``release.rst``, section *Top layouts with
   release 1.1's pins*).
.. [18] The same with the ``apb_pslverr`` term and top ``c``'s hold class for input-port
   endpoints; sign-off with the benches of 9a666c9. The top views in ``handoff/`` are these.
.. [19] ``make signoff RELEASE_JOBS=4`` from an empty build folder at 84afafc, stopped to land
   before its last stages had ended (``release.rst``, section *Clean build of commit 84afafc*).
   The slice databases equal release 1.1's; all four tops' views equal the committed ones.
.. [20] ``make signoff RELEASE_JOBS=4`` from an empty build folder at 6a35109, exit status 2: the
   kernel stopped slice ``b``'s ECO router for lack of memory, so the stages that need it did not
   run (``release.rst``, section *Clean build of commit 6a35109*).
.. [21] ``make signoff`` with its defaults from an empty build folder at 24e12b0, exit status 2:
   ``msr_top-b`` failed only ``rebuilt``, since its top ECO had put the SAT clear registers on
   the other of two tied clock leaves; ``msr_top-c`` passed with its goals (figures not read), and
   flat timing of ``b`` did not run (``release.rst``, section *Clean build of commit 24e12b0*).
.. [22] The same command at fd508f5, exit status 2: ``msr_top-b`` failed only ``rebuilt``, since
   its tie rule chose leaf 42 where the committed layout has leaf 43; flat timing of ``b`` did not
   run (``release.rst``, section *Clean build of commit fd508f5*).

Records
=======

- ``trial_synthesis.rst``: cell counts at three and four lanes, and the choice of three.
- ``slice_placement.rst``: the slice's placement at 893 ps, the port-register fix.
- ``slice_clock_tree.rst``: the slice's first clock tree and global route.
- ``slice_route_trial.rst``: the slice routed and a first look by the sign-off command.
- ``top_placement.rst``: the top's placement with the placed slice's views.
- ``slice_route.rst``: the slice to GDS and its full sign-off (SIGNOFF PASS).
- ``top_route.rst``: eight runs of the top to GDS and their sign-off; the eighth meets the
  port-register goal.
- ``clean_signoff.rst``: the clean ``make signoff`` of revision ``a`` (commit 126c7e6).
- ``flat_timing.rst``: flat timing of the top with its four slices.
- ``eco_b1.rst``: the conflict replay ECO of the slice (revision ``b1``) and the top of ``b1``.
- ``eco_b.rst``: the saturation flag ECOs of the slice and the top (revision ``b``).
- ``release.rst``: the release runs of ``make signoff``.
- ``flat_shift.rst``: flat timing in shift mode with every register clocked.
- ``stepping_c.rst``: revision ``c``, its baseline and each recovery step.
- ``reset_ports.rst``: the port registers in a reset, the fix and its bench runs.
- ``reset_pslverr.rst``: ``apb_pslverr`` in an APB reset, the fix and its bench case.

Excerpts of the routed levels: ``msr_slice/signoff.txt`` and ``msr_top/signoff.txt`` (every
check and figure), ``*/timing.txt`` (worst paths by mode and corner), ``*/figures.txt`` (outline,
utilization, channels, Vt mix), ``*/scan_flush.txt``, ``flat/timing.txt``, and the pictures
``msr_slice/route.png`` and ``msr_top/route.png`` (``make pictures``). Sign-off's recorded figures
are in ``signoff.csv``.

Placement excerpts: ``msr_slice/place_timing.txt``, ``msr_slice/congestion.txt``, ``msr_top/congestion.txt``, ``msr_slice/place_checks.txt`` (Vt mix, floorplan and
scan checks), ``msr_top/place_timing.txt``, ``msr_top/place_vt.txt``, ``msr_top/scan_chains.txt``,
and the pictures ``msr_slice/place.png`` and ``msr_top/place.png`` (cells coloured by unit,
macros grey; made by ``flow/scripts/instance_boxes.tcl`` and ``flow/scripts/layout_image.py``).
