r43-drain-signoff: the sign-off of release 1.4
==============================================

``make signoff SIGNOFF_FLAGS=--record CPUS=0-11`` in the clone of
``r42-drain-stopped`` (a clean clone of 6adea26 whose empty ``build/``
gave 1.0, 1.1 and 1.4), moved to commit 5d35aa0. 1.0 and 1.1 were taken
again as they stood; for 1.4 the post-route repair, the final database, the
GDS and the views ran again, and then the whole sign-off command and the own
checks. A rebuild of those stages with the repair of 8d380d7 gave the same
final DEF and netlist, byte for byte, and a partial sign-off of it
(``--only parasitics,slack``) the same slack.

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 72 s
  PASS  size         2 of 2 items passed, 90 s
  PASS  structure    7 of 7 items passed, 108 s
  PASS  grid         7 of 7 items passed, 110 s
  PASS  design       14 of 14 items passed, 262 s
  PASS  crossings    7 of 7 items passed, 264 s
  PASS  equiv        6 of 6 items passed, 284 s
  PASS  frozen       3 of 3 items passed, 293 s
  PASS  lvs          7 of 7 items passed, 477 s
  PASS  macros       11 of 11 items passed, 925 s
  PASS  coverage     3 of 3 items passed, 1213 s
  PASS  bench        16 of 16 items passed, 1378 s
  PASS  routing      6 of 6 items passed, 1585 s
  PASS  electrical   13 of 13 items passed, 1638 s
  PASS  parasitics   3 of 3 items passed, 1638 s
  FAIL  slack        34 of 36 items passed, 1642 s
  PASS  corners      11 of 11 items passed, 1642 s
  PASS  power        4 of 4 items passed, 1744 s
  PASS  rtl          7 of 7 items passed, 1811 s
  PASS  ir           2 of 2 items passed, 3207 s
  PASS  gatesim      24 of 24 items passed, 4475 s
  PASS  drc          3 of 3 items passed, 5249 s
  PASS  exceptions   3 of 3 items passed, 5262 s
  PASS  clocks       16 of 16 items passed, 5263 s
  PASS  constrained  19 of 19 items passed, 5263 s
  PASS  sdc          23 of 23 items passed, 5268 s
  PASS  mutants      2 of 2 items passed, 5885 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  FAIL  goals        6 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       21 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL vmu_drain (not signed off): 27 passed; failed: slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The two failures::

  FAIL  goals        6 of 7 items passed, 0 s
        fail cell_area_um2: 18647 (at most 18200)


  FAIL  slack        34 of 36 items passed, 1642 s
        fail hold/func/FF: -0.000305 ns (at least 0), scan_in[5] to u_utlb.response_ppn_q[2]$_DFFE_PP_/SI; 1 of 50996 endpoints miss, by 0.000305 ns in all
        fail hold/shift/FF: -0.000305 ns (at least 0), scan_in[5] to u_utlb.response_ppn_q[2]$_DFFE_PP_/SI; 1 of 50998 endpoints miss, by 0.000305 ns in all

Both stand in ``signoff/pending`` (``vmu_drain:slack:hold/func/FF``,
``hold/shift/FF`` and ``vmu_drain:goals:cell_area_um2``), added after this
run. Power is 129.76 mW (goal 133.3), the page check 7, the rates 97, 188,
186 and 200, coverage 99.5% of lines and 98.4% of branches, mutants 26 of
30 and 18 of 20. The cell area grew by 965 um2 over ``r41-drain`` on the
same RTL form but for the slot fix: this layout's clock tree has 273 trunk
nets against 150, and the register-file clock report counts 3,093 hold
buffers against 2,545. That growth was not analysed in the session. ``r42-drain-stopped`` gives the
cause as far as it is known and the changes tried.

Own checks
----------

==================  ==========================================================
check               result
==================  ==========================================================
check-models        PASS: 4 of 4 comparisons of each model within the margin;
                    the fast model reads -1.1 ps of hold at ``scan_in[5]``,
                    the block -0.8 ps on sign-off's parasitics
scan-sim            PASS, 23,481 flip-flops on 8 chains: 0 to 6 hold 3,247
                    each (chain 6 not inverting), chain 7 holds 752 on hclk
reset-sim           PASS, 10 control outputs known, RTL and final netlist
clock-report        PASS: clk insertion 325.5 / 336.9 / 353.5 ps (skew
                    28.0 ps), hclk 9.5 ps; macros 18.6 to 56.2 ps ahead;
                    SLVT 4.4%
reports             PASS: aging (func setup +18.0 ps, hold +16.6 SS and
                    +4.1 ps FF in the flow's session), transition (clock
                    worst 65.4 ps), clock layers (273 trunk nets on M6, M7)
macro-clock         ran: 11 hold cells on register-file inputs
known-risks         ran: store rotator +18.0 ps over 238.0 um, fault
                    decision +75.0 ps, drain gate +511.3 ps, read enables
                    +503.8 ps and more
abstract            PASS: 2,779 pins and size those of 1.1
baseline            not run: it needs sign-off's power report, which the run writes at its end
==================  ==========================================================

The own checks' figures come from ``make drain-checks CPUS=12-14`` run in
the same clone while the sign-off command ran, on the same layout and on
sign-off's parasitics. The register-file clock report counts 3,093 hold buffers in the design, against the 3,000 that the baseline table allows; the baseline table itself did not run, so that limit is unjudged on 1.4.
