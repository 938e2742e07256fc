r15-signoff: whole sign-off of the final layout
===============================================

The layout was built in a clean clone of commit 0e25e4d with an empty
``build/``, from synthesis to the hand-off views (``make CPUS=0-7 route
views``, 14 minutes on 8 threads), and then judged by ``make signoff
SIGNOFF_FLAGS=--record`` (``-j 4``, 2 h 50 min). It holds the register-file
clock branches of ``r13-regfile-clock`` and the post-route repair stage of
``r14-eco``. The RTL is that of f86c0ab.

Layout
------

The clock tree stage chose the same taps as in ``r13-regfile-clock``, and
the layout came out the same: the same slack, clock figures and cell count.
The post-route repair found nothing to repair.

::

    synth: cells 102882
    floorplan: core 168.588 x 252.990 um, die 170.748 x 255.150 um, utilisation 47.9%
    place: 124780 cells, 5.8% SLVT, utilisation 52.6%, die 170.75 x 255.15 um
    cts: register files clocked 28 to 62 ps ahead of the register mean of 303 ps
    route: 0 router markers left
    eco: before: slow corner, worst setup slack 32.6 ps, worst hold slack 25.4 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: fast corner, worst setup slack 344.1 ps, worst hold slack 6.0 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: before: 1 router markers
    eco: nothing to repair, the routed layout is kept as it is
    timing: final func: worst setup slack 32.6 ps, TNS 0.0 ps, worst hold slack 6.0 ps
    timing: final shift: worst setup slack 647.1 ps, TNS 0.0 ps, worst hold slack 6.0 ps

The one marker that the repair stage counts lies on the power grid, an M2
end-of-line spacing between a VDD rail and the blockage at the north edge,
which the router does not count. The sign-off DRC passes on the GDS.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed, 2247 s
    PASS  ir           2 of 2 items passed, 3404 s
    PASS  drc          3 of 3 items passed, 7223 s
    PASS  mutants      2 of 2 items passed, 8491 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    figures: ... die_area_um2=43566 core_area_um2=42651 cell_area_um2=18779 wire_length_um=9.2345e+05 power_mw=137.41 period_ns=1.25 setup_slack_ns=0.04443 hold_slack_ns=0.00385 ...
    SIGNOFF PASS vmu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================================  ==================  ==================
figure                             r12-signoff         r15-signoff
=================================  ==================  ==================
setup slack, sign-off              +47.0 ps            +44.4 ps
hold slack, sign-off               +5.4 ps             +3.9 ps
IR drop, VDD and VSS               1.94% and 1.82%     1.93% and 1.82%
power at TT, workload              137.25 mW           137.41 mW
wire length                        929,422 um          923,452 um
cell area, taps aside              18,719.6 um2        18,778.9 um2
clock skew (sign-off ``clocks``)   -                   34.4 ps
mutants, all and control           26 of 30, 16 of 20  26 of 30, 17 of 20
line and branch coverage           99.7%, 99.0%        99.7%, 99.0%
die area goal                      -                   43,566 of 43,567 um2
=================================  ==================  ==================

The die area goal of the locked limits passes on the frozen outline. The
mutant check drew the ``index_want`` mutant this time, and the testbench's
index row count caught it. Its seven survivors are listed in the sign-off
report: four over all modules (``vmu_ld_align`` line 214, a reset
synchroniser, ``vmu_csr`` line 295 and ``vmu_order`` line 57) and three in
control logic (two in the micro-TLB's victim choice, one in
``sb_drained``).

Own checks
----------

``make signoff`` then ran the project's own checks on the same layout, and
each passed:

::

    scan_flush: PASS, 22328 flip-flops on 8 chains, 28 s
    reset-sim: PASS on the RTL and on build/vmu/final/vmu_final.v
    clock_report: PASS
    aging: PASS (func and shift)
    transition: PASS (func and shift)
    clock_layers: PASS (func and shift)
    reports: PASS
    macro_clock: slow ahead_range_ps 28.4 56.5 (0 of 38 pins after the mean)
    macro_clock: slow hold_buffers_on_register_file_inputs 33
    known_risks: store rotator, registers      slack    59.1 ps, wire   288.9 um over  31 nets
    known_risks: fault decision               slack   100.0 ps, wire   160.0 um over  36 nets

The register-file clock figures and the known-risk paths are those of
``r13-regfile-clock`` to the tenth of a picosecond. The specification gives
them in full, and ``make signoff`` ended with status 0.

What was not run
----------------

The mutant check draws 30 and 20 mutants, not every possible one. The DRC
deck ran on 94 of the die's 468 windows, as the sign-off command samples
them. Antenna rules are not checked, because the kit has none.
