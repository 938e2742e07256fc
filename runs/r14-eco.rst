r14-eco: post-route repair stage
================================

The routing stage repairs slew, load and hold on the global route's
estimate, and nothing repaired what detailed routing left afterwards, which
is how two pins of ``r11-grid`` reached sign-off at 155 ps. The new stage
``eco`` (``flow/eco.tcl``) runs between routing and the final database. It
extracts the routed layout, times both corners on that extraction and, where
anything misses, repairs slew, load and fanout, then setup, then hold. The
cells that the repair left alone are locked while the new, resized and moved
cells are legalised, and only nets whose pins changed or moved lose their
wires and are routed again. A layout with nothing to repair is saved as it
was, and the router is not run.

On the routed layout
--------------------

The stage ran on a copy of the routed build of ``r12-signoff`` (flow of
d010d52, RTL of f86c0ab) with ``make CPUS=4-7 THREADS=4 route`` at commits
8cb826e, 6a24f41 and 3cef0e5. The input sums showed that only the
``eco`` and ``final`` stages were due. The graded kit was written again
because the work tree's scripts are newer than the copy, and its sums did
not change. Excerpt:

::

    eco: before: slow corner, worst setup slack 27.4 ps, worst hold slack 26.2 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: fast corner, worst setup slack 354.2 ps, worst hold slack 5.7 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: 1 router markers
    eco: nothing to repair, the routed layout is kept as it is
    timing: final func: worst setup slack 27.4 ps, TNS 0.0 ps, worst hold slack 5.7 ps
    timing: final shift: worst setup slack 648.1 ps, TNS 0.0 ps, worst hold slack 5.7 ps

The final DEF written from the repair stage's database is byte for byte the
DEF of the routed database. The stage took 54 to 66 s with four threads, at
a peak of 2.1 GB, and the whole ``make route`` (stage, final database,
GDS and timing reports) took 4 min.

The one marker is on the supply grid: an end-of-line keep-out on M2 between
VDD and a blockage at the north edge (154.65, 254.07 um). The router does not
count it, and the sign-off DRC of ``r12-signoff`` passed on this layout.

Repair path
-----------

Because the layout needed nothing, ``make CPUS=4-7 THREADS=4 test-eco`` ran
the stage on a scratch copy, with ``tests/cases/eco_broken.tcl`` applied in
memory after extraction. The case gives the six longest buffered nets (82
to 104 um between pins) their weakest driver, and raises the core clock's
uncertainty by 40 ps for setup and 10 ps for hold, so that all three repairs
run. The slacks below are against those raised margins.

::

    eco: before: slow corner, worst setup slack -12.6 ps, worst hold slack 16.2 ps, 16 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: fast corner, worst setup slack 314.2 ps, worst hold slack -4.3 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: 10 router markers
    eco: 2114 cells inserted, 0 removed, 345 resized, 2 moved
    eco: 4868 nets rerouted
    eco: after: slow corner, worst setup slack 1.1 ps, worst hold slack 25.4 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: after: fast corner, worst setup slack 311.0 ps, worst hold slack 1.7 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: after: 1 router markers

The slew repair resized four drivers, setup repair resized
four cells at nine endpoints, and hold repair inserted 2,114 buffers for 336
endpoints. The ten markers before the repair come from the weakened drivers,
whose pins no longer match their wires. Detailed routing of the touched nets
took 10 s, and the whole stage 115 s at a peak of 3.5 GB.

The final stage and the timing reports were then run by hand on the repaired
copy, with the committed constraints and their own margins. The final stage
passed its placement, grid and wiring checks, and the reports read:

::

    timing: final func: worst setup slack 41.1 ps, TNS 0.0 ps, worst hold slack 8.0 ps
    timing: final func: 0 pins over the slew limit, 0 over the load limit
    timing: final shift: worst setup slack 647.8 ps, TNS 0.0 ps, worst hold slack 8.0 ps

====================================  ===============  ===============  ===============  ===============
figure                                routed, before   routed, after    test, before     test, after
====================================  ===============  ===============  ===============  ===============
setup WNS, slow corner                +27.4 ps         unchanged        -12.6 ps         +1.1 ps
hold WNS, slow corner                 +26.2 ps         unchanged        +16.2 ps         +25.4 ps
setup WNS, fast corner                +354.2 ps        unchanged        +314.2 ps        +311.0 ps
hold WNS, fast corner                 +5.7 ps          unchanged        -4.3 ps          +1.7 ps
pins over slew limit (slow, fast)     0, 0             unchanged        16, 0            0, 0
pins over load limit (slow, fast)     0, 0             unchanged        0, 0             0, 0
router markers                        1                unchanged        10               1
cells inserted, resized, moved        -                none             -                2,114, 345, 2
nets rerouted                         -                none             -                4,868
stage run time, peak memory           54 s, 2.1 GB     -                115 s, 3.5 GB    -
====================================  ===============  ===============  ===============  ===============

Hold repair on a layout that meets hold
---------------------------------------

The first test used the weak drivers alone, and the stage then ran every
repair whatever the figures. Hold repair, with no endpoint below zero, still
padded the 322 endpoints that met hold narrowly: it inserted 191 buffers and
resized 102 cells, and the slow corner's setup slack fell from +27.4 to
+6.6 ps. Each repair now runs only where its own check misses (commit
6a24f41). The same case then resized six cells, moved one and rerouted 12
nets, and setup stayed at +27.4 ps.

Not checked
-----------

- When detailed routing stops on a pin that is left without access, the
  stage routes every signal net again on its guides. No run needed it, so
  that path has not run.
- The routing stage mends the router's leftover markers with a step of the
  layout tool's own. The repair stage keeps to OpenROAD's commands and has
  no such step. In the test, detailed routing left no marker of its own.
- Hold repair can leave a few endpoints behind. None were left here, and
  the stage has no step for them beyond reporting the slack.
- The stage times the functional mode only. The shift mode's routed timing
  is unchanged because the layout is.
- The repaired test copy was not streamed, signed off or checked for
  equivalence. No sign-off run has judged a layout that the stage changed.
