r49-flush-release: the sign-off of release 1.5 with the release bars
====================================================================

``r48-flush-record``: two partial runs with ``--record`` at commit 5b31a89.
``signoff run signoff/vmu_flush.toml --only
bench,size,placement,slack,power,routing --record -j 4`` on the layout of
``r47-flush`` (18 min) wrote 17 figures. ``--only constrained,exceptions
--record -j 2 -D build=build/vmu_flush_pre`` ran beside the layout, on the
final database of the second layout of ``r47-flush`` (the one before the
longer clock trim), and wrote the other 4 (98 min, the exception audits of
both modes at the slow corner taking most of it on one thread each). Those
four count the timed and excepted endpoints and the exceptions, which
follow from the synthesized netlist and the constraints, and the
synthesized netlist is the same in both layouts; the release run below
measured them again on the signed-off layout and found them equal. Commit
dfeaba8 holds the file.

``r49-flush-release``: a clean clone of 5b31a89 with an empty ``build/``
(a link to an empty folder) ran ``make flush CPUS=8-10``, which built 1.0,
1.1 and 1.5 in 41 min; the final DEFs and netlists of all three and the
synthesized netlist of 1.5 equal those of ``r47-flush`` byte for byte. The
clone ran ``signoff run signoff/vmu_flush.toml --release -j 6`` on cores 0
to 9, in 60 min, and was moved to dfeaba8 (the record only) while it ran.
``make flush-checks CPUS=10-14`` ran beside it once sign-off had written its
parasitics, and the baseline table again after the run.

Sign-off
--------

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 64 s
  PASS  size         2 of 2 items passed, 68 s
  PASS  structure    7 of 7 items passed, 85 s
  PASS  grid         7 of 7 items passed, 95 s
  PASS  design       14 of 14 items passed, 230 s
  PASS  frozen       3 of 3 items passed, 261 s
  PASS  equiv        6 of 6 items passed, 321 s
  PASS  crossings    7 of 7 items passed, 413 s
  PASS  lvs          7 of 7 items passed, 487 s
  PASS  parasitics   3 of 3 items passed, 682 s
  PASS  electrical   13 of 13 items passed, 682 s
  PASS  slack        36 of 36 items passed, 685 s
  PASS  corners      11 of 11 items passed, 685 s
  PASS  macros       11 of 11 items passed, 922 s
  PASS  rtl          7 of 7 items passed, 1313 s
  PASS  coverage     3 of 3 items passed, 1327 s
  PASS  power        4 of 4 items passed, 1470 s
  PASS  routing      6 of 6 items passed, 1590 s
  PASS  bench        16 of 16 items passed, 1821 s
  PASS  ir           2 of 2 items passed, 2028 s
  PASS  gatesim      24 of 24 items passed, 2645 s
  PASS  drc          3 of 3 items passed, 2914 s
  PASS  exceptions   3 of 3 items passed, 3590 s
  PASS  constrained  19 of 19 items passed, 3591 s
  PASS  clocks       16 of 16 items passed, 3591 s
  PASS  sdc          23 of 23 items passed, 3595 s
  PASS  mutants      2 of 2 items passed, 3613 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s

============================  ===================  ===================
figure                        1.4 (``r46``)        1.5
============================  ===================  ===================
setup, SS                     +45.1 ps             +19.6 ps
hold, FF                      +2.1 ps              +2.5 ps
power on the workload, TT     124.32 mW            124.16 mW
cell area                     17,713 um2           17,565 um2
synthesized cells             84,223               83,476
placed cells                  110,186              108,719
wire                          914,616 um           908,354 um
static IR drop, worst rail    1.93%                1.93%
register skew, sign-off       -                    25.8 ps
============================  ===================  ===================

Setup at sign-off is 25.5 ps below 1.4's. Of the flow's own slack at SS,
the longer clock trim alone took 8.1 ps (+10.8 to +2.7 ps between the
second and the last layout of ``r47-flush``). The flow's worst path runs
from the store aligner's head pointer to a store-buffer macro's write data,
one of the byte rotator paths that the specification lists as a known
risk.

Own checks
----------

``make flush-checks`` in the clone, on sign-off's parasitics:

===============================================  =========================================================
check                                            result
===============================================  =========================================================
views                                            pass
timing models against the block                  FAIL: the fast model reads setup at the inputs 271.8 ps at
                                                 ``seq_kill_valid`` against the block's 274.0 ps, 0.2 ps
                                                 beyond the 2 ps margin; the other seven comparisons pass
scan flush                                       pass, 23,483 flip-flops on 8 chains
four-state reset                                 pass, 10 of 10 outputs known, RTL and final netlist
clock report                                     pass: register skew 25.8 ps (282.8 to 308.6 ps),
                                                 ``hclk`` 8.0 ps, SLVT 6.0%
aging, transition, clock layers                  pass: setup +2.7 ps aged at SS, hold +18.3 ps SS and
                                                 +4.1 ps FF; clock transition 64.3 ps; 169 of 169 trunks
register-file clocks                             24.6 to 32.5 ps ahead at SS, 3.4 to 19.5 ps at FF, 0 of
                                                 38 pins after the mean, 6 hold cells on their inputs
known risks                                      pass, store rotator +2.7 ps over 261.4 um
baseline table and hold buffers                  failed first, before sign-off had written its report;
                                                 run again after the run: pass, 2,644 hold buffers
abstract against 1.1                             pass, 2,779 pins, size and obstructions of 1.1
===============================================  =========================================================

The model check's miss stands in ``signoff/pending`` (``flush_check_models``).
Its cause was not analysed: the model is pessimistic there, on an input
whose setup has 272 ps to spare at FF, and the same comparison passed on
1.4. Until it passes, release 1.5 is not signed off by the project's own
definition, although the sign-off command gives SIGNOFF PASS.
