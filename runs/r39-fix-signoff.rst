r39-fix-signoff: release 1.3 signed off
=======================================

Release 1.3 is the 1.1 RTL with the ten repairs of ``eco/fix.patch``,
laid out by the flow of 1.2 with the pins and outline of 1.1
(``r38-fix``). Its first sign-off attempt had no verdict, and the test
command on 1.3 failed the mutant check with 25 of 30 over all modules. The
``kill_reused_id`` phase of the ``ordering`` run took that to 26 of 30
(``v06-fix-survivors``), and this run signed 1.3 off with it.

The runs
--------

- A first ``make fix`` in the working tree at 6d213a3 with an empty
  ``build/``, in 32 min on cores 0 to 7, gave every figure of ``r38-fix``
  again. The sign-off command with everything but the mutants and the
  record (``--only``, 65 min) passed 28 checks, the layout's all among them.
- ``r39-fix-signoff``: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
  clone of 49c69ca with an empty ``build/``, on cores 0 to 7 with four
  jobs, 1 h 43 min in all: 1.0, 1.1 and 1.3 built in 21 min, the sign-off
  command in 79 min, the own checks in 3 min. The final DEFs and netlists
  of 1.0, 1.1 and 1.3 were byte for byte those of the first build.
- ``r40-fix-release``: ``signoff run signoff/vmu_fix.toml --release -j 6``
  on cores 0 to 13, on the same build at commit 8ca36b7, which adds the
  renewed record, in 61 min.

Verdicts
--------

``r40-fix-release``: SIGNOFF PASS with the release bars, 30 passed, the
record 23 of 23 and nothing open.

``r39-fix-signoff``: SIGNOFF PASS, 29 passed. Antenna, rebuilt, levels and
faults do not apply, and the record was written with its 21 figures, not
judged.

===========  ==========================================================
check        result
===========  ==========================================================
goals        7 of 7: power 125.5 mW (at most 133.3), cell area 16,873 um2
             (at most 18,200), page check 7 cycles, die 43,566 um2,
             throughput 97, 188 and 186
frozen       3 of 3: pins, pin order and outline of 1.1
equiv, rtl   pass
slack        36 of 36: setup +36.5 ps (SS, func), hold +3.0 ps (FF)
electrical   13 of 13, worst data slew 118.7 ps at a hold cell (SS)
ir           VDD 1.93%, VSS 1.82% (at most 2.5%)
clocks       16 of 16, clock slew 29.1 ps at TT, port skew 15.9 ps at SS
drc, lvs     pass; routing 0 violations
mutants      26 of 30 and 18 of 20
coverage     lines 99.6%, branches 98.4%
bench        16 of 16; gatesim 24 of 24
===========  ==========================================================

::

   PASS  slack        36 of 36 items passed, 611 s
   PASS  mutants      2 of 2 items passed, 4702 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS vmu_fix: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The own checks
--------------

Every own check of ``make fix-checks`` passed.

=========================  ====================================================
check                      result
=========================  ====================================================
timing models              4 of 4 comparisons of each model within the margin;
                           ``hclk`` driver shift 2.0 to 2.4 ps
scan flush                 22,473 flip-flops on 8 chains (7 of 3,103, 1 of 752)
four-state reset           10 of 10 control outputs known, RTL and netlist
clock report               clk insertion 283.7 / 298.0 / 313.5 ps, register
                           skew 29.8 ps (at most 30); hclk 187.1 / 195.2 /
                           200.0 ps; register files 6.2 to 50.6 ps ahead;
                           SLVT 4.1%
aging                      setup +23.0 ps aged at SS; hold +14.1 ps at SS and
                           +4.2 ps at FF
macro clock                ahead 1.6 to 28.9 ps at FF, worst hold into a
                           register file +5.7 ps; 1 hold cell on their inputs
baseline                   2,794 hold buffers (at most 3,000)
abstract                   2,779 pins, size and shapes those of 1.1
known risks                store rotator to the north row +23.0 ps over
                           233.4 um; fault decision +69.9 ps; read enables
                           +483.5 to +749.8 ps
=========================  ====================================================

Against 1.2
-----------

===========================  ==============  ==============
figure                       1.2 (r33)       1.3 (r39)
===========================  ==============  ==============
power on the workload, TT    123.30 mW       125.55 mW
cell area                    16,491 um2      16,873 um2
synthesized cells            78,477          77,856
setup, SS                    +36.5 ps        +36.5 ps
hold, FF                     +2.6 ps         +3.0 ps
register skew, SS            26.5 ps         29.8 ps
hold buffers                 2,789           2,794
indexed elements per 100     185             186
mutants, all modules         27 of 30        26 of 30
===========================  ==============  ==============

The new logic of the repairs costs 2.2 mW and 382 um2, inside the goals of
133.3 mW and 18,200 um2. The register skew is 0.2 ps under its limit,
because the post-route repair after the clock trim takes 2.6 ps of the
trim's 27.2 ps back (``r38-fix``); it stays an open item.

The test command
----------------

``.ci/run`` in a clean clone of 8ca36b7 with an empty home folder, alone on
the machine after ``r40-fix-release``: 14 of 14 steps passed in 995 s, the
sign-off function checks in 665 s of it, the mutant check among them.

::

   ci: signoff_function passed in 665 s
   ci: 0 of the failures are listed in signoff/pending
   14 passed, 0 failed
