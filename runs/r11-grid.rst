r11-grid: signals from M2 and a denser power grid
=================================================

The layout was built from synthesis with the flow of commit e70282e, on the
frozen RTL (ab70fee). It holds the two changes that the first whole sign-off
run (``r09-signoff``) called for:

- signals are routed from M2, as the kit's stock flow does, so that the
  router puts no wire on M1;
- the M6, M7, M8 and M9 straps stand at half their former pitch (5.4, 10.8,
  10.8 and 10.8 um).

Grid study at placement
-----------------------

Before routing, both grids were compared on placed databases of the same
netlist with the layout tool's own static drop analysis (M8 and M9 at the
extraction rules' resistance, activity 0.2 on every net, the register files
at their Liberty power, which is far above the specification's 1.2 mW). The
figures are relative, not the sign-off's.

==========================================  ==============  ==============
drop on VDD, at the slow corner's supply    old grid        halved pitches
==========================================  ==============  ==============
worst register-file pin                     45.7 mV         15.6 mV
99th percentile of cell pins                27.5 mV         5.6 mV
==========================================  ==============  ==============

The drop along a strap grows with its pitch and with the square of the
distance to the next layer's strap. Over a register file the current enters
the grid at one point, so the M5 straps carried it to M6 straps up to 5.4 um
away, and the M6 straps to M7 straps up to 10.8 um away; halving the M6 and
M7 pitches cut both legs.

Layout
------

::

    place: 124489 cells, 11.6% SLVT, utilisation 52.1%, die 170.75 x 255.15 um
    cts: register files clocked -7 to 2 ps ahead of the register mean of 298 ps
    route: global route, worst setup slack -49.0 ps, worst hold slack 0.2 ps
    route: after repair, worst setup slack -44.3 ps, worst hold slack 7.6 ps
    route: 0 router markers left
    timing: final func: worst setup slack 17.4 ps, TNS 0.0 ps, worst hold slack 6.7 ps
    timing: final shift: worst setup slack 618.5 ps, TNS 0.0 ps, worst hold slack 5.1 ps

The whole flow from synthesis to the timing reports took about 25 minutes on
8 threads.

Sign-off on this layout
-----------------------

A whole sign-off run (``signoff run signoff/vmu.toml -j 4``, pinned to 12
cores) judged this layout. It ran beside the next layout's run until its drc
check reported, after 1 h 41 min, and was then stopped to free memory for
that run; mutants, clocks, sdc, constrained, exceptions, goals and record had
not reported. Excerpt:

::

    PASS  crossings    7 of 7 items passed, 494 s
    PASS  lvs          7 of 7 items passed, 790 s
    PASS  equiv        6 of 6 items passed, 1215 s
    PASS  power        4 of 4 items passed, 2402 s
    FAIL  electrical   11 of 13 items passed, 2480 s
            fail slew/func/SS: 2 pins over; worst _112252_/B 0.1553 ns (at most 0.15), _112249_/SN 0.1553 ns (at most 0.15)
    PASS  slack        36 of 36 items passed, 2497 s
    FAIL  ir           2 of 3 items passed, 2769 s
            fail pending/*: nothing fails under the pending row vmu:ir: remove the row
    PASS  routing      6 of 6 items passed, 3187 s
    PASS  gatesim      24 of 24 items passed, 4623 s
    OPEN  drc          3 of 4 items passed, 6056 s
            fail rule/V1.S.3: 69 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (47.75, 200.59) in vmu, (47.75, 203.29) in vmu, (47.75, 169.31) in vmu and 66 more; stock blocks have none

Every other check that reported passed: lock, design, size, structure, grid,
placement, crossings, LVS, equivalence, macros, coverage, power, parasitics,
slack (36 of 36), corners, bench, routing, rtl and gatesim (24 of 24).

- **IR drop** passes its bar: 1.99% on VDD (13.9 mV, worst in a standard-cell
  row of a north-row pin channel at x 72 um) and 1.82% on VSS (12.7 mV, at
  the TLB register files), against 2.5%. The check failed only because the
  pending list still held the row.
- **Electrical**: one full adder's weak sum output (FAx1, the kit's only
  full adder) drove 10 um of wire to one XOR input, 155 ps against 150 ps.
  The routing stage repairs slew on the global route's estimate, before
  detailed routing, and nothing repairs it afterwards. The flow's own final
  timing report listed both pins (162 ps at the graded slow corner), and the
  stage timing reports now count such pins in their summary (commit
  91faa8d). The next layout had none.
- **DRC**: V1.S.3 is the only rule that fails, with 69 markers in the
  windows sampled (79 on the first routed GDS). Routing from M2 did not
  remove them, because each was a cell's pin via beside a V1 of the grid's
  M1-to-M5 stack, whose M2 pad ends 5 nm past the cut and so has no end-cap;
  the router does not know the rule. The stock grid lays M2 rails over the
  M1 rails and joins them along their length, so that its V1 cuts lie under
  M2 that runs on. That became commit d010d52 (``r12-signoff``).
