r12-signoff: whole sign-off of the layout with M2 rails
=======================================================

The layout was built in a clean build folder, from synthesis up, with the
flow of commit d010d52 and the RTL of commit f86c0ab, which reads the next
indexed instruction's first index row ahead (design review A10). The flow
keeps the core outline of the RTL freeze (commit e0614ee), routes signals
from M2 and lays M2 rails over the M1 rails; the M6 to M9 straps stand at
the pitches of ``r11-grid``.

::

    synth: 102882 cells
    floorplan: cells 16240 um2, macros 4184 um2, core 168.588 x 252.990 um, die 170.748 x 255.150 um, utilisation 47.9%
    place: 124780 cells, 5.8% SLVT, utilisation 52.6%, die 170.75 x 255.15 um
    cts: register files clocked -5 to 5 ps ahead of the register mean of 289 ps
    route: global route, worst setup slack -26.5 ps, worst hold slack 1.0 ps
    route: after repair, worst setup slack -26.5 ps, worst hold slack 7.5 ps
    route: 0 router markers left
    timing: final func: worst setup slack 27.4 ps, TNS 0.0 ps, worst hold slack 5.7 ps
    timing: final shift: worst setup slack 648.1 ps, TNS 0.0 ps, worst hold slack 5.7 ps

The routed design has 132,765 cells without taps, fill and decoupling cells.
The whole flow took about 35 minutes on 8 threads.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` at commit fdd1b58 (the same flow,
with the pending list of that commit) ran the whole command, four jobs on
15 cores, then the project's own checks. Excerpt of the command's report:

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  design       14 of 14 items passed, 110 s
    PASS  placement    4 of 4 items passed, 116 s
    PASS  structure    7 of 7 items passed, 145 s
    PASS  grid         7 of 7 items passed, 159 s
    PASS  lvs          7 of 7 items passed, 1114 s
    PASS  crossings    7 of 7 items passed, 1143 s
    PASS  equiv        6 of 6 items passed, 1251 s
    PASS  electrical   13 of 13 items passed, 2336 s
    PASS  parasitics   3 of 3 items passed, 2348 s
    PASS  slack        36 of 36 items passed, 2367 s
    PASS  corners      11 of 11 items passed, 2374 s
    PASS  coverage     3 of 3 items passed, 2377 s
    PASS  macros       11 of 11 items passed, 2394 s
    PASS  rtl          7 of 7 items passed, 2619 s
    PASS  power        4 of 4 items passed, 2967 s
    PASS  ir           2 of 2 items passed, 3347 s
    PASS  bench        16 of 16 items passed, 3352 s
    PASS  routing      6 of 6 items passed, 4203 s
    PASS  gatesim      24 of 24 items passed, 4884 s
    PASS  drc          3 of 3 items passed, 6979 s
    PASS  mutants      2 of 2 items passed, 8327 s
    PASS  exceptions   3 of 3 items passed, 9517 s
    PASS  constrained  19 of 19 items passed, 9520 s
    PASS  clocks       16 of 16 items passed, 9520 s
    PASS  sdc          23 of 23 items passed, 9526 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run took 2 h 39 min; the constraint audits of the two modes at the slow
corner ran longest (about 2 h 10 min each, one thread). Its figures are in
``runs/signoff.csv``: among them power 137.25 mW at the typical corner,
setup slack 47.0 ps and hold slack 5.4 ps, 929,422 um of signal wire, and
die area 43,566 um2.

Figures from this run:

==============================  =====================  ==========
figure                          measured               bar
==============================  =====================  ==========
static drop, VDD                1.94% (13.5 mV)        2.5%
static drop, VSS                1.82% (12.7 mV)        2.5%
worst drop                      the two TLB register   -
                                files, south row
indexed elements per 100        185                    180
cycles
strided elements per 100        188                    180
cycles
unit-stride lines per 100       97                     90
cycles
mutants, all modules            26 of 30 (86.7%)       85%
mutants, control logic          15 of 20 (75%)         70%
line and branch coverage        99.7% and 99.0%        90%
==============================  =====================  ==========

The coverage and mutant figures are those of the same RTL and bench under
``signoff run --only lock,design,bench,coverage,mutants``; the whole run's
mutant check passed with its own draw. Two of its survivors sit in the index
read-ahead. Tying the address generator's ``index_busy`` low leaves every
result right but drops the indexed figure to 58, and the workload run only
printed the figure; it now fails under the specification's required figures
(commit dda75be). The other, ``index_want`` rising outside the run state,
would fetch index rows of the last indexed instruction early or again. No run
shows a difference for it, and no test for it was written in this session.

Project's own checks
--------------------

Run on the same layout (``make scan-sim reset-sim clock-report``):

- Scan flush of the final netlist: pass, chains 0 to 6 with 3,083 or 3,082
  flip-flops on ``clk`` and chain 7 with 751 on ``hclk``, 256 of 256 bits
  right on each.
- Four-state reset run: pass, 10 control outputs known on the RTL and on the
  final netlist.
- Clock report (extracted parasitics, slow corner):

  =======================================  ====================  ==========
  item                                     measured              target
  =======================================  ====================  ==========
  clk insertion min / mean / max           265 / 273 / 286 ps    none
  clk skew over the registers              21.0 ps               none
  hclk insertion min / mean / max          163 / 165 / 167 ps    none
  worst clock transition                   52.7 ps               80 ps
  trunk nets off M6 and M7                 0 of 100              0
  SLVT share of cells                      5.3%                  25%
  register files ahead of register mean    -5.5 to +6.8 ps       0 to 80 ps
  =======================================  ====================  ==========

  The report fails on the ten register files clocked after the register
  mean (the nine of the north row, and one clock pin of a TLB register
  file), which stays open in the pending list.
