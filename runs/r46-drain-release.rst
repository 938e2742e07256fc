r46-drain-release: the sign-off of release 1.4 with the release bars
====================================================================

``r45-drain-record``: on the build of ``r44-drain-gates`` at commit 31d373e,
``signoff run signoff/vmu_drain.toml --only
size,slack,power,routing,constrained,exceptions --record -j 3`` (94 min, the
exceptions audit of the slow corner taking most of it on one thread) and
``--only placement --record`` (41 s), which renewed the ten figures of 1.4
that the layout moved; commit 07ab83d holds the file.

``r46-drain-release``: a clean clone of 31d373e with an empty ``build/``
(a link to an empty folder) ran ``make drain CPUS=0-7``, which built 1.0,
1.1 and 1.4 in 20 min; the final DEFs and netlists of all three equal
those of ``r44-drain-gates`` byte for byte. The clone was moved to 07ab83d
(record and run records only) and ran ``signoff run
signoff/vmu_drain.toml --release -j 6`` on cores 0 to 13, in 66 min, with
``make drain-checks CPUS=12-14`` beside it once sign-off's power check had
passed, and the baseline table again after the run.

Sign-off
--------

::

  PASS  lock         1 of 1 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 76 s
  PASS  size         2 of 2 items passed, 82 s
  PASS  structure    7 of 7 items passed, 106 s
  PASS  grid         7 of 7 items passed, 113 s
  PASS  design       14 of 14 items passed, 279 s
  PASS  frozen       3 of 3 items passed, 325 s
  PASS  equiv        6 of 6 items passed, 421 s
  PASS  lvs          7 of 7 items passed, 490 s
  PASS  parasitics   3 of 3 items passed, 721 s
  PASS  electrical   13 of 13 items passed, 722 s
  PASS  slack        36 of 36 items passed, 727 s
  PASS  corners      11 of 11 items passed, 727 s
  PASS  crossings    7 of 7 items passed, 970 s
  PASS  bench        16 of 16 items passed, 1255 s
  PASS  macros       11 of 11 items passed, 1348 s
  PASS  routing      6 of 6 items passed, 1829 s
  PASS  coverage     3 of 3 items passed, 1836 s
  PASS  power        4 of 4 items passed, 2276 s
  PASS  rtl          7 of 7 items passed, 2555 s
  PASS  ir           2 of 2 items passed, 3067 s
  PASS  gatesim      24 of 24 items passed, 3240 s
  PASS  drc          3 of 3 items passed, 3314 s
  PASS  exceptions   3 of 3 items passed, 3712 s
  PASS  clocks       16 of 16 items passed, 3712 s
  PASS  constrained  19 of 19 items passed, 3712 s
  PASS  sdc          23 of 23 items passed, 3714 s
  PASS  mutants      2 of 2 items passed, 3978 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  SIGNOFF PASS vmu_drain: 30 passed; not applicable: antenna, rebuilt, levels, faults

Figures: setup +45.1 ps at SS, hold +2.1 ps at FF in both modes; cell area
17,713 um2 (goal 18,200; ``r43-drain-signoff``: 18,647); power 124.32 mW
(goal 133.3; 106.03 mW of it in the register files, clock 6.90 mW);
worst static drop 1.93% (13.5 mV); coverage 99.5% of lines and 98.4% of
branches; mutants 26 of 30 (86.7%) and 18 of 20 (90%) in control logic;
wire 914,616 um, 0 router violations, 0 DRC violations beyond the stock
markers; rates 97, 188, 186 and 200 per 100 cycles, page check 7.

Own checks
----------

==================  ==========================================================
check               result
==================  ==========================================================
views               PASS, 0 failures
check-models        PASS: 4 of 4 comparisons of each model within the margin;
                    fast model hold at the inputs 2.9 ps (``csr_hwdata[25]``,
                    block 4.8 ps) after a driver shift of -2.2 ps
scan-sim            PASS, 23,481 flip-flops on 8 chains: 0 to 5 hold 3,247
                    each (inverting), 6 holds 3,247 (not inverting), 7 holds
                    752 on hclk
reset-sim           PASS, 10 control outputs known, RTL and final netlist
clock-report        PASS: clk insertion 289.1 / 299.9 / 317.2 ps (skew
                    28.1 ps of 30), hclk 8.0 ps; macros 17.0 to 66.3 ps
                    ahead; SLVT 4.0%
reports             **FAIL**: aging and transition pass (func setup +27.2 ps
                    aged, +87.5 ps without; hold +18.4 ps SS and +4.1 ps FF;
                    clock worst 64.6 ps, no pin over 80 ps); clock layers
                    fail on 1 of 185 trunk nets, see below
macro-clock         ran: 4 hold cells on register-file inputs, 2,902 hold
                    buffers in the design; hold into the register files
                    +5.0 ps at FF
known-risks         ran: store rotator +27.2 ps over 263.3 um, fault
                    decision +53.4 ps, drain gate +556.9 ps, read enables
                    +476.7 ps and more
abstract            PASS: 2,779 pins, size and obstructions those of 1.1
baseline            FAIL in the first pass, which ran before sign-off had
                    written its report; PASS when run again after the run:
                    2,902 hold buffers, 3,000 at most
==================  ==========================================================

The miss: clock layers
----------------------

::

  clock_layers: trunk _024667_: M2 0.1, M3 0.1, M4 0.5, M5 0.7, M6 8.6, M7 18.1 um; 23 segments below M6, longest 0.28 um, up to 4.01 um from a pin FAIL
  clock_layers: 185 trunk nets, 1 off M6 and M7 beyond pin access

The net joins the gate of load-buffer slot 5 (``ICGx3``) to the two leaf
buffers behind it, 27 um in all. The clock tree stage marked it a trunk
and routed it on M6 and M7, and the router left short pieces on M4 and
M5 up to 4 um from any pin. The same check on the routed database
(before the post-route repair) fails three such nets, each a gate driving
two or three leaf buffers, two of which the clock trim later took off the
trunk list. ``r43-drain-signoff``, with the larger gates, passed 273 of
273. In the final DEF the net's M7 route moves between two vertical tracks
64 nm apart at about (24.6, 128.1) um, 4 um west of the gate's pin, and does
so through a stack down to M4 and up again, with M6 pieces of 20 to 52 nm
between; why the router chose that hop over an M6 jog was not analysed. The check is
the specification's clock-trunk rule; sign-off does not judge it. It
stays open: a scripted ECO that routes the failing trunks again on M6
and M7 would change the signed-off layout, and was not run.

Test command
------------

``.ci/run`` in a clean clone of 2573572 with an empty home folder, beside
the record run's single-threaded audit: 15 of 15 steps passed in 17 min 36 s.
