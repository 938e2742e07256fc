Runs
====

Each row is a run that decided something. Timing is at the slow aged corner
(SS, 0.63 V, 100 C, 5% OCV, 1.1025 late cell derate, setup uncertainty 38 ps)
with ideal clocks until the clock tree exists. Area is standard-cell area
without macros, taps included after placement. A dash means the figure was
not produced or not kept.

===================  ==========  ===============  ==========  ========  ==========  ========  =====  ===========  ===========
run                  commit      stage reached    WNS func    TNS       hold WNS    overflow  DRC    cells        area (um2)
===================  ==========  ===============  ==========  ========  ==========  ========  =====  ===========  ===========
r01-synth            957e503+    synthesis        -119 ps     -         -           -         -      123,991      17,222
r02-place            957e503+    placement        +42.8 ps    0         +5.1 ps     0         -      147,363      21,430 (6)
r03-synth            03686f2     synthesis        -227 ps     -         -           -         -      121,738      16,870
r04-place            03686f2     placement        +50.7 ps    0         +6.1 ps     0         -      144,849      20,692
r06-cts              6a649da     clock tree       +46.0 ps    0         +5.2 ps     -         -      151,674      21,360 (6)
r07-route            28cae1c     routing trials   -           -         -           -         0-2    -            - (8)
r08-route            bf73c30     routed, GDS      +43.9 ps    0         +7.1 ps     68 (1)    0      133,827      - (8)
r09-signoff          bf73c30     sign-off (2)     pass        pass      pass        -         79     133,827      - (8)
r10-fix              0f7c417     routed, GDS      +44.2 ps    0         +6.5 ps     -         4      124,436 (3)  18,250 (6)
r11-grid             e70282e     sign-off (4)     +17.4 ps    0         +6.7 ps     -         69     124,489 (3)  18,040 (6)
r12-signoff          d010d52     sign-off (5)     +27.4 ps    0         +5.7 ps     -         0      132,765      18,954 (7)
r13-regfile-clock    a865744     routed, GDS (9)  +32.6 ps    0         +6.0 ps     -         0      133,298      19,014 (7)
r14-eco              3cef0e5     repair (10)      +27.4 ps    0         +5.7 ps     -         -      132,765      18,954 (7)
r15-signoff          0e25e4d     sign-off (11)    +32.6 ps    0         +6.0 ps     -         0      133,298      19,014 (7)
r16-release          3c70de0     release (12)     pass        pass      pass        -         0      133,298      19,014 (7)
r17-eco              2054d2c     ECO, GDS (13)    +32.6 ps    0         +6.0 ps     -         0      133,324      19,015 (7)
r18-eco-signoff      2054d2c     sign-off (14)    pass        pass      pass        -         0      133,324      19,015 (7)
r19-eco-function     2c40904     function (15)    -           -         -           -         -      -            -
r20-eco-record       6fa724d     record (16)      pass        pass      pass        -         -      133,324      19,015 (7)
r21-signoff          9a0fe4d     sign-off (17)    pass        pass      pass        -         0      133,298      19,014 (7)
r22-eco-signoff      12cb809     sign-off (18)    pass        pass      pass        -         0      133,324      19,015 (7)
r23-eco-record       12cb809     record (19)      -           -         -           -         -      -            -
r24-eco-signoff      de91ebb     sign-off (20)    pass        pass      pass        -         0      133,324      19,015 (7)
r25-eco-release      e3cf7cb     release (21)     pass        pass      pass        -         0      133,324      19,015 (7)
r26-eco-router       e3cf7cb+    repair (22)      -           -         -           -         -      -            -
r27-baseline         21ee0d4+    table (23)       -           -         -           -         -      133,305      19,015 (7)
r28-lp-trials        21ee0d4+    trials (24)      +29.1 ps    0         +4.1 ps     -         0      101,408      16,726 (7)
r29-lp               f47c6df     routed (25)      +29.1 ps    0         +4.1 ps     -         0      101,408      16,726 (7)
r30-lp-signoff       f47c6df     sign-off (26)    pass        pass      pass        -         0      101,408      16,726 (7)
r31-lp-release       6255005     release (27)     pass        pass      pass        -         0      101,408      16,726 (7)
r32-lp-trim          9cbe99a     routed (28)      +29.1 ps    0         +4.1 ps     -         0      101,408      16,726 (7)
r33-lp-signoff       9cbe99a     sign-off (29)    pass        pass      pass        -         0      101,408      16,726 (7)
r34-lp-release       0dc9984     release (30)     pass        pass      pass        -         0      101,408      16,726 (7)
r38-fix              8c68668     routed (31)      +23.0 ps    0         +4.2 ps     -         0      -            -
r39-fix-signoff      49c69ca     sign-off (32)    pass        pass      pass        -         0      -            -
r40-fix-release      8ca36b7     release (33)     pass        pass      pass        -         0      -            -
r41-drain            709b404+    routed (34)      +22.6 ps    0         +4.1 ps     -         0      105,758 (3)  17,682
r42-drain-stopped    6adea26     sign-off (35)    pass        pass      -0.3 ps     -         -      107,770 (3)  -
r43-drain-signoff    5d35aa0     sign-off (36)    pass        pass      -0.3 ps     -         0      110,714 (3)  18,647
r44-drain-gates      dad4f0e+    sign-off (37)    +45.1 ps    0         +2.1 ps     -         0      110,186 (3)  17,713
r45-drain-record     31d373e     record (38)      pass        pass      pass        -         -      110,186 (3)  17,713
r46-drain-release    07ab83d     release (39)     pass        pass      pass        -         0      110,186 (3)  17,713
r47-flush            5b31a89     routed (40)      +2.7 ps     0         +4.1 ps     -         0      108,719 (3)  17,565
r48-flush-record     5b31a89     record (41)      pass        pass      pass        -         -      108,719 (3)  17,565
r49-flush-release    dfeaba8     release (42)     pass        pass      pass        -         0      108,719 (3)  17,565
r50-flush-models     4e9b73e     checks (43)      pass        pass      pass        -         -      108,719 (3)  17,565
r51-flush-release    4e9b73e     release (44)     pass        pass      pass        -         0      108,719 (3)  17,565
===================  ==========  ===============  ==========  ========  ==========  ========  =====  ===========  ===========

A commit marked + is the working tree shortly after that commit, before the
next RTL commit. (1) Global-route tracks over the adjusted capacity, all on
gcell edges with free tracks; detailed routing left no marker. Routed timing
is the flow's own on the extracted SPEF, setup at the slow corner and hold at
the slow and fast corners. The cell count after routing leaves out taps,
fill and decoupling cells. (2) The whole sign-off command on the GDS of
``r08-route``: slack passes in both modes at every corner; the DRC column
counts the deck's V1 markers in its sampled windows. (3) Placed cells.
(4) A whole sign-off run stopped once its drc check had reported; the DRC
column counts its V1.S.3 markers. (5) The whole sign-off command on the
layout of the RTL with the index read-ahead (f86c0ab) and the flow of
d010d52; the DRC column counts the deck's markers that sign-off judges.

The areas come from three sources. Those of the synthesis runs and of
``r04-place`` were entered when the run was recorded. (6) Derived from the
utilization in the run's record, which counts standard cells with taps plus
4,184 um2 of macros over the core area. The rounding of the percentage leaves
about 25 um2 either way. ``r02-place`` is placed, over its 180.47 x 270.81 um
core, and ``r10-fix`` and ``r11-grid`` are placed, over the frozen
168.588 x 252.990 um core. ``r06-cts``, after the trees and hold repair,
follows from the area of ``r04-place`` and the utilizations before and after
(52.3% and 53.7%), within about 50 um2, because the core of ``r04-place`` was
not recorded. (7) Summed from the run's final DEF over the kit's cell sizes,
taps included and fill and decoupling cells left out: 18,719.6 um2 of logic
and 234.7 um2 of 8,047 taps. The sign-off report's cell area (18,719.6 um2)
leaves the taps out. The placed DEF of the same run gives 18,248 um2, and the
rule of note 6 gives 18,251 um2 from the 52.6% in its record, which bears the
rule out. (8) Not recoverable. The routing trials of ``r07-route`` kept no
area. The record of ``r08-route`` gives neither area nor utilization, and its
layout was not kept with the runs. ``r09-signoff`` judged that same layout.
(9) The placed database of ``r12-signoff`` with the register-file clock
branches, routed (``r13-regfile-clock``), and judged by the sign-off slack
and electrical checks alone, which pass. (10) The post-route repair stage
on the routed layout of ``r12-signoff``, which found nothing to repair and
kept the layout as it was. (11) The whole sign-off command and the own
checks (``make signoff``) on a layout built from a clean clone, with the
register-file clock branches and the post-route repair stage. (12) The
sign-off command with the release bars on the layout of ``r15-signoff``.
(13) The release 1.1 functional ECO on the final database of a 1.0 layout
rebuilt from a clean clone, byte for byte that of ``r15-signoff``: 26 cells
added, none removed, 2 resized. (14) The whole sign-off command on
``signoff/vmu_eco.toml`` and the own checks, on the layout of ``r17-eco``.
The page-check goal is on the pending list, and the record check failed
for want of a ``vmu_eco`` row. (15) The sign-off command's design, bench,
coverage, gatesim and mutant checks on the same layout with the later
bench. (16) The record renewed for ``vmu_eco`` on the same build, then
judged by a partial run with the record check. (17) Release 1.0's whole
sign-off again, on a clean clone with the later bench: SIGNOFF PASS, the
layout byte for byte that of ``r15-signoff``. (18) The whole sign-off of
release 1.1, whose bench now times the page check at the ports, on the
ECO rebuilt byte for byte: every check passed but the record, whose
``vmu_eco`` row held only six figures.
(19) The whole sign-off command with ``--record`` on the build of
``r22-eco-signoff``, cut off when the machine shut down, after the mutant
check and before the constraint audits ended. It wrote no report and no
record. (20) The whole sign-off of release 1.1 with ``--record`` (``make
signoff-eco``) from a clean clone and an empty ``build/``, the 1.0 layout and
the ECO rebuilt with the figures of ``r17-eco``: SIGNOFF PASS, with the
record written rather than judged. (21) The sign-off command with the
release bars on the build of ``r24-eco-signoff``, judging the renewed
record.
(22) The post-route repair stage on a test copy of the routed 1.0 layout
with slew, setup and hold misses and a router that stops, before and after
the stage gained its later rounds; the layout of either release is not
changed.
(23) The power and area table of release 1.1 by class, from its final
netlist and the sign-off power check alone. (24) Eight trial layouts of
release 1.2 on the working tree before f47c6df; the figures are those of
the last, T8, which the flow of f47c6df builds.
(25) Release 1.2 built by ``make lp`` from a clean clone with an empty
``build/``, 1.0 and 1.1 rebuilt byte for byte before it. (26) The whole
sign-off of release 1.2 with ``--record`` and the own checks, SIGNOFF PASS
with the record written rather than judged; the clock report failed on
register skew (31.1 ps against 30). (27) The sign-off command with the
release bars on the build of ``r30-lp-signoff``, judging the renewed record.
(28) Release 1.2 with the clock cells at both ends of the register skew
trimmed ahead of the post-route repair, built in the working tree: two leaf
buffers resized, register skew 26.5 ps, 1.0 and 1.1 rebuilt byte for byte.
(29) The whole sign-off of that layout with ``--record`` and the own checks,
from a clean clone, every check passing, the clock report included.
(30) The sign-off command with the release bars on the build of
``r33-lp-signoff``, judging the renewed record.
(31) Release 1.3 built by ``make fix`` in the working tree from an empty
``build/``, and its own checks; 1.0 and 1.1 rebuilt byte for byte before it.
Run numbers 35 to 37 were trial layouts of 1.3 whose figures were not kept.
(32) The whole sign-off of release 1.3 with ``--record`` and the own checks,
from a clean clone, after the bench gained the phase that lifts the mutant
check to 26 of 30: SIGNOFF PASS and every own check passing; 1.0, 1.1 and
1.3 byte for byte those of a build at 6d213a3. (33) The sign-off command with
the release bars on the build of ``r39-fix-signoff``, judging the renewed
record. (34) Release 1.4 in its first form (eco/drain.patch of 43a308a)
built by ``make drain`` in the working tree, its own checks and a partial
sign-off; its area is sign-off's cell area. (35) Release 1.4 from a clean
clone, its sign-off stopped after ``slack`` failed on one hold path at FF.
(36) The same clone moved to 5d35aa0, the post-route repair and what follows
run again, then the whole sign-off with ``--record`` and the own checks;
slack fails on the same path. (37) Release 1.4 with the tree builder's clock
gate sizes kept to the single to triple drives and the fast-corner hold
pass, built by ``make drain`` in the working tree of dad4f0e, judged by the
sign-off checks parasitics, slack, electrical and size alone (setup and
hold are sign-off's), with probes of the clock tree stage on the placed
database of ``r43-drain-signoff``. (38) The same build at 31d373e, sign-off's
size, slack, power, routing, constrained, exceptions and placement checks
with ``--record``. (39) A clean clone of 31d373e built by ``make drain``,
byte for byte the layout of ``r44-drain-gates``, moved to 07ab83d, then the
whole sign-off command with the release bars and the own checks beside it;
the own clock layer check fails on one trunk net. (40) Release 1.5 with the
longer clock trim and the trunks stage, the flow's own timing of the final
stage; the record also holds the trunks stage on the 1.4 database and the
two layouts before it. (41) Partial runs with ``--record``: 17 figures on
this layout and the 4 constraint figures on the layout before the longer
clock trim, which has the same synthesized netlist. (42) A clean clone of
5b31a89 built by ``make flush``, byte for byte the layout of ``r47-flush``,
moved to dfeaba8, then the whole sign-off command with the release bars and
the own checks beside it; the own timing model check fails by 0.2 ps.
(43) The layout of ``r49-flush-release`` rebuilt from an empty build folder,
sign-off's parasitics and slack, and the own timing model check before and
after it takes out the input drivers' shift. (44) The same build at
4e9b73e, the whole sign-off command with the release bars and the own
checks beside it.

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
wires estimated by fan-out, before any repair. Placement slack is from the
placed database with placement parasitics, in the functional mode. The scan
shift mode met its 10 ns period with more than 600 ps in both placement runs.

Verification runs are recorded beside these:

- ``v01-bench.rst``: the first bench run on the whole RTL, which failed every
  run and found the CSR slave's sampling fault.
- ``v02-mutants.rst``: the first mutant and coverage verdicts.
- ``v03-survivors.rst``: the seven mutant survivors of ``r15-signoff``, the
  bench phases and probes that catch four of them, and why three cannot be
  caught.
- ``v04-units.rst``: the unit benches and the replacement probe that catch
  the last three survivors, which change no output of the block.
- ``v05-repair-cases.rst``: the eleven directed cases of the ten faults
  that release 1.3 mends, each failing alone on the 1.2 RTL and passing
  alone on the 1.3 RTL, and the whole bench on 1.3.
- ``v06-fix-survivors.rst``: the mutant draw of the 1.3 RTL, the phase
  that catches its 26th mutant, and why the four other survivors change
  nothing at the ports.
- ``v07-drain-cases.rst``: the fault that release 1.4 mends, the forms of
  the store hold that were tried, the reissue cases on 1.3 and 1.4, and the
  slot fault found on the way.
- ``v08-flush-cases.rst``: the fault that release 1.5 mends, its cause, and
  the two flush cases on 1.4 and 1.5.
- ``r02-place.rst``: the first placement and its worst paths by unit.
- ``r05-equiv.rst``: how the equivalence proof of the placed netlist was made
  to finish.
- ``r06-cts.rst``: the clock trees, the early register-file clocks and hold
  repair at the fast corner.
- ``r07-route.rst``: the routing trials, what each stopped on, and the three
  ways of clocking the register files early.
- ``r08-route.rst``: the first routed design, with the clock report, the scan
  flush and the four-state reset run.
- ``r09-signoff.rst``: the first whole sign-off run, check by check.
- ``r10-fix.rst``: the layout with the first sign-off fixes, and what of it was
  judged.
- ``r11-grid.rst``: signals from M2 and a denser power grid, with the grid
  study at placement and the sign-off run that judged the layout.
- ``r12-signoff.rst``: the layout with M2 rails and the index read-ahead, and
  its whole sign-off run.
- ``r13-regfile-clock.rst``: the register-file clock branches, with the
  register-file clock figures at both corners against ``r12-signoff``.
- ``r14-eco.rst``: the post-route repair stage on the routed layout, and its
  repair path on a copy with weak drivers and tighter margins.
- ``r15-signoff.rst``: the final layout from a clean clone, its whole sign-off
  run and the own checks.
- ``r16-release.rst``: the release run, and how its record was renewed.
- ``r17-eco.rst``: the release 1.1 functional ECO on the released layout,
  with its before-and-after figures.
- ``r18-eco-signoff.rst``: the sign-off of release 1.1 on its own
  configuration, the function checks again on the later bench
  (``r19-eco-function``) and the renewed record (``r20-eco-record``).
- ``r21-signoff.rst``: release 1.0 signed off again on the later bench.
- ``r22-eco-signoff.rst``: the page check timed at the ports, and the whole
  sign-off of release 1.1 with it.
- ``r24-eco-signoff.rst``: release 1.1 signed off from a clean clone with
  its whole record, the lost run ``r23-eco-record``, and the release run
  ``r25-eco-release``.
- ``r26-eco-router.rst``: the post-route repair's path for a router that
  stops, its first run on a test copy, and the rounds of repair that follow
  it.
- ``r27-baseline.rst``: release 1.1's power and area by class, hold buffers
  by endpoint, leakage by threshold and register clock arrival.
- ``r28-lp-trials.rst``: the eight trial layouts that chose release 1.2's
  register-file clocks, flip-flop threshold and clock gates.
- ``r30-lp-signoff.rst``: release 1.2 built from a clean clone
  (``r29-lp``), its whole sign-off with the record and the own checks, the
  release run ``r31-lp-release``, and the before-and-after table against
  1.1.
- ``r33-lp-signoff.rst``: the clock trim that brought 1.2's register skew
  under 30 ps (``r32-lp-trim``), the whole sign-off of that layout from a
  clean clone with the record and the own checks, and the release run
  ``r34-lp-release``.
- ``r38-fix.rst``: release 1.3 laid out with the 1.2 flow, the port
  budgets taken on the extracted wires, and its own checks.
- ``r39-fix-signoff.rst``: the whole sign-off of release 1.3 from a clean
  clone with the record and the own checks, the release run
  ``r40-fix-release``, and the table against 1.2.
- ``r41-drain.rst``: release 1.4 in its first form laid out with the 1.2
  flow, its own checks and a partial sign-off.
- ``r42-drain-stopped.rst``: the hold miss at ``scan_in[5]`` that stopped
  the first sign-off of release 1.4, its cause and the changes tried.
- ``r43-drain-signoff.rst``: the whole sign-off of release 1.4 with the
  record and the own checks.
- ``r44-drain-gates.rst``: the causes of the cell area and hold misses of
  ``r43-drain-signoff``, the layout that meets both, and its partial
  sign-off.
- ``r46-drain-release.rst``: the renewed record (``r45-drain-record``), the
  sign-off of release 1.4 with the release bars from a clean clone, its
  own checks with the clock layer miss, and the test command's rehearsal.
- ``r47-flush.rst``: the trunks stage on the 1.4 database, the layouts of
  release 1.5, the register skew miss of the second and the longer clock
  trim.
- ``r49-flush-release.rst``: the record of 1.5 (``r48-flush-record``), its
  sign-off with the release bars from a clean clone, and its own checks
  with the timing model miss.
- ``r50-flush-models.rst``: the cause of the timing model miss, the
  attempt that did not mend it, the model check's mend, and the release
  run ``r51-flush-release`` with every own check passing.
