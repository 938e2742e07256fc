Runs
====

Each row is a run that decided something. Timing is at the slow aged corner
(SS, 0.63 V, 100 C, 5% OCV, 1.1025 late cell derate, setup uncertainty 38 ps)
with ideal clocks until the clock tree exists. Area is standard-cell area
without macros, taps included after placement. A dash means the figure was
not produced or not kept.

=============  ==========  ===============  ==========  ========  ==========  ========  =====  ==========  ===========
run            commit      stage reached    WNS func    TNS       hold WNS    overflow  DRC    cells       area (um2)
=============  ==========  ===============  ==========  ========  ==========  ========  =====  ==========  ===========
r01-synth      957e503+    synthesis        -119 ps     -         -           -         -      123,991     17,222
r02-place      957e503+    placement        +42.8 ps    0         +5.1 ps     0         -      147,363     -
r03-synth      03686f2     synthesis        -227 ps     -         -           -         -      121,738     16,870
r04-place      03686f2     placement        +50.7 ps    0         +6.1 ps     0         -      144,849     20,692
r06-cts        6a649da     clock tree       +46.0 ps    0         +5.2 ps     -         -      151,674     -
r07-route      28cae1c     routing trials   -           -         -           -         0-2    -           -
r08-route      bf73c30     routed, GDS      +43.9 ps    0         +7.1 ps     68 (1)    0      133,827     -
r09-signoff    bf73c30     sign-off (2)     pass        pass      pass        -         79     133,827     -
r10-fix        0f7c417     routed, GDS      +44.2 ps    0         +6.5 ps     -         4      124,436 (3) -
r11-grid       e70282e     sign-off (4)     +17.4 ps    0         +6.7 ps     -         69     124,489 (3) -
r12-signoff    d010d52     sign-off (5)     +27.4 ps    0         +5.7 ps     -         0      132,765     -
r13-eco        3cef0e5     repair (6)       +27.4 ps    0         +5.7 ps     -         -      132,765     -
=============  ==========  ===============  ==========  ========  ==========  ========  =====  ==========  ===========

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
(6) The post-route repair stage on the routed layout of ``r12-signoff``,
which found nothing to repair and kept the layout as it was.

Synthesis slack is the synthesis tool's own estimate with ideal clocks and
wires estimated by fan-out, before any repair. Placement slack is from the
placed database with placement parasitics, in the functional mode. The scan
shift mode met its 10 ns period with more than 600 ps in both placement runs.

Verification runs are recorded beside these:

- ``v01-bench.rst``: the first bench run on the whole RTL, which failed every
  run and found the CSR slave's sampling fault.
- ``v02-mutants.rst``: the first mutant and coverage verdicts.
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
- ``r13-eco.rst``: the post-route repair stage on the routed layout, and its
  repair path on a copy with weak drivers and tighter margins.
