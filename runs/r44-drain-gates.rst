r44-drain-gates: release 1.4 with its clock gates kept small and hold repaired at the fast corner alone
=======================================================================================================

Three parts, in the working tree of commit dad4f0e (the layout ran on the
flow that dad4f0e commits; the only later change in that commit makes the
clock report find the new stage):

- probes of the clock tree stage on the placed database of
  ``r43-drain-signoff``, the stage's script with the cell counts printed
  after each step, on four threads;
- ``make drain CPUS=0-7``, which rebuilt 1.0 and 1.1 (byte for byte: their
  final DEFs and netlists equal those of ``r43-drain-signoff``'s clone) and
  laid 1.4 out again from the floorplan on;
- ``signoff run signoff/vmu_drain.toml --only
  parasitics,slack,electrical,size -j 3`` on cores 8 to 14, and ``make
  drain-clock-report CLOCK_SKEW_LIMIT=30``.

Cause of the cell area of ``r43-drain-signoff``
-----------------------------------------------

By cell class in the final DEFs, the layouts of ``r41-drain`` (17,682 um2)
and ``r43-drain-signoff`` (18,647 um2) hold the same 23,481 flip-flops and
2,155 clock gates, and about the same logic (5,932 and 5,913 um2). The gates
make the difference: 680 um2 in ``r41-drain`` and 1,492 um2 in
``r43-drain-signoff``, where 1,500 of them are the four- to eight-fold
drives (528 ``ICGx8DC``, 584 ``ICGx4DC``, 342 ``ICGx5p33DC``, 642
``ICGx2p67DC``), each driving 7.4 to 7.6 registers as in ``r41-drain``.
After placement every gate is still ``ICGx1``; the probe shows them sized by
the tree builder itself, before any repair, and no later step changes them.

Probes on the placed database of ``r43-drain-signoff``, at the end of the
clock tree stage (the tree, its branches, hold and setup repair, power
recovery, legalisation):

=================================  ===========  ===========  ==========  ==============================
tree builder's clock gate sizes    gates (um2)  cells (um2)  setup, SS   clk tree: skew, latency
=================================  ===========  ===========  ==========  ==============================
all (as in ``r43-drain-signoff``)  1,492.6      18,574.9     +22.6 ps    17.1 ps, 346 to 363 ps
no double drives (``ICGx*DC``)     608.0        17,597.8     +23.7 ps    28.5 ps, 272 to 300 ps
single to triple drives alone      602.5        17,642.1     +32.1 ps    28.4 ps, 300 to 328 ps
=================================  ===========  ===========  ==========  ==============================

The last setting leaves the tree's own skew within its limit of 30 ps and
``hclk``'s at 6.2 ps (23.6 ps without the double drives alone), so
``flow/drain.tcl`` takes it, barred for the tree builder only
(``tree_gate_dont_use``).

Cause of the hold miss of ``r43-drain-signoff``
-----------------------------------------------

The post-route repair run once more on the repaired database of
``r43-drain-signoff`` with the fast corner alone loaded, as the new stage
does, reads hold +2.3 ps at ``u_utlb.response_ppn_q[2]`` (the scan input
that ``scan_in[5]`` reaches), where the session with both corners read
+4.1 ps or more. It resized three cells and ended at +4.1 ps. The port
budgets stand on the register nearest the mean clock arrival at every
corner loaded, so only a fast-only session takes sign-off's fast-corner
budgets; sign-off's own extraction then read another 2.6 ps less on that
path. The new stage ``eco_fast`` runs this pass in every 1.4 build.

Layout
------

============================  ============================================
step                          result
============================  ============================================
synthesis                     84,242 cells with clock gates, as before
placement                     107,770 cells, 13.0% SLVT, utilisation 50.9%
clock tree                    clock gates 602.5 um2; 189 trunk nets;
                              register files 13 to 68 ps ahead of the
                              register mean of 313 ps
routing, after repair         setup -9.8 ps, hold +4.2 ps on global-route
                              estimates (``r43-drain-signoff``: -22.0 ps),
                              0 markers
post-route repair             before: setup +26.1 ps, hold +9.6 ps SS and
                              +1.7 ps FF; clock trim 45.7 to 26.6 ps in 9
                              rounds; 21 cells added, 8 resized; after:
                              setup +27.2 ps, hold +4.1 ps FF; shift
                              nothing to repair
fast corner alone             hold +4.1 ps in both modes, nothing to
                              repair
final timing, func            setup +27.2 ps, hold +4.1 ps
final timing, shift           setup +555.9 ps, hold +4.1 ps
cell area (final DEF)         17,712.8 um2 without taps, fill and macros;
                              gates 603 um2, 2,834 hold cells (HB)
============================  ============================================

Partial sign-off and clock report
---------------------------------

::

  PASS  size         2 of 2 items passed, 21 s
  PASS  electrical   13 of 13 items passed, 474 s
  PASS  parasitics   3 of 3 items passed, 478 s
  FAIL  slack        36 of 38 items passed, 479 s
        fail pending/hold/func/FF: nothing fails under the pending row vmu_drain:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row vmu_drain:slack:hold/shift/FF: remove the row
  figures: synth_cells=84223 period_ns=1.25 setup_slack_ns=0.045094 hold_slack_ns=0.002053

Every timing item passes: setup +45.1 ps at SS, hold +2.1 ps at FF in both
modes. The two failures are the pending rows of ``r43-drain-signoff``'s
miss, which commit 31d373e then removed with the cell area row. The clock
report passes: clk insertion 289.1 / 299.9 / 317.2 ps min/mean/max (skew
28.1 ps of 30), ``hclk`` 8.0 ps, register files 17.0 to 66.3 ps ahead of
the mean, SLVT 4.0% of cells.
