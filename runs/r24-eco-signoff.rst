r24-eco-signoff: release 1.1 signed off with its whole record
==============================================================

In ``r22-eco-signoff`` every check of ``signoff/vmu_eco.toml`` passed but the
record, because the ``vmu_eco`` row of ``runs/signoff.csv`` held only the six
figures of a partial run. ``r23-eco-record``, the whole sign-off command with
``--record`` on the build of ``r22-eco-signoff``, was cut off when the machine
shut down: every check up to the mutants had passed, and the constraint
audits had not ended. It wrote no report and no record, and the shutdown
emptied the scratch folder that held its build.

This run starts again from nothing: ``make signoff-eco CPUS=0-11
SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record`` on a clean clone of de91ebb with an
empty ``build/``. It rebuilt the 1.0 layout, built the ECO on its final
database, ran the whole sign-off command on the ECO'd design with
``--record``, and then the project's own checks. ``r25-eco-release`` then
judged the same build with the renewed record.

Build
-----

The layout and the ECO gave the figures of ``r17-eco`` and
``r22-eco-signoff`` line for line. The files of those runs were no longer on
the machine, so the final DEFs were not compared byte for byte.

::

    cells 102882
    route: 0 router markers left
    eco: nothing to repair, the routed layout is kept as it is
    cells 101848
    eco_diff: differs at u_utlb.fresh_q$_SDFF_PP0_:data
    eco_cones: 26 cells carried, 35 bits reused by proof, 25 candidates disproved
    patch: equal to the synthesised netlist after 1 patch rounds
    reroute: 26 cells added, 0 removed, 62 nets rerouted
    eco: 0 cells inserted, 0 removed, 2 resized, 0 moved
    eco: after: slow corner, worst setup slack 32.6 ps, worst hold slack 25.4 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: after: fast corner, worst setup slack 344.0 ps, worst hold slack 6.0 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit

On this host the 1.0 layout took 5 min from an empty ``build/``, the ECO
with its views 6 min, the sign-off command 1 h 31 min on cores 0 to 11 with
six jobs, and the own checks 7 min: 1 h 49 min in all. The same steps took
13 to 16 min, 11 to 15 min and 2 h 24 min to 2 h 50 min in the earlier runs,
most of which shared the machine with a second sign-off run.

Verdict
-------

::

    PASS  frozen       4 of 4 items passed, 522 s
    PASS  equiv        6 of 6 items passed, 571 s
    PASS  slack        36 of 36 items passed, 995 s
    PASS  bench        16 of 16 items passed, 1312 s
    PASS  ir           2 of 2 items passed, 2057 s
    PASS  gatesim      24 of 24 items passed, 2300 s
    PASS  drc          3 of 3 items passed, 2905 s
    PASS  mutants      2 of 2 items passed, 3448 s
    PASS  sdc          23 of 23 items passed, 5444 s
    PASS  goals        8 of 8 items passed, 0 s
    N/A   record       20 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS vmu_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

A run with ``--record`` writes the record and does not judge it, so the
record check had nothing to judge here. ``r25-eco-release`` judges it.

==========================================  ======================  ======================
figure                                      ``r22-eco-signoff``     this run
==========================================  ======================  ======================
page check on a hit (goal, at most 7)       7                       7
cells added, removed, resized               26, 0, 2                26, 0, 2
nets rerouted (goal, at most 80)            67                      67
frozen pins, pin order, outline, tree       0 changes               0 changes
setup slack, worst mode and corner          +44.4 ps                +44.4 ps
hold slack, worst mode and corner           +3.9 ps                 +3.9 ps
static IR drop, VDD and VSS                 1.93% and 1.82%         1.93% and 1.82%
power                                       137.41 mW               137.41 mW
mutants caught, all and control             27 of 30, 19 of 20      27 of 30, 19 of 20
line and branch coverage                    99.7% and 99.0%         99.7% and 99.0%
unit-stride, strided, indexed per 100       97, 188, 185            97, 188, 185
clk skew (sign-off ``clocks``)              34.4 ps                 34.4 ps
==========================================  ======================  ======================

The four mutants that the sign-off bench lets survive are those of
``v03-survivors`` and ``v04-units`` that only the unit benches and the
probes catch (``vmu_ld_align`` line 214, the ``core_seen`` synchroniser's
reset, ``vmu_order`` line 57 and entry 25 of the victim search).

The renewed ``vmu_eco`` row holds 20 figures. The six that the partial run
of ``r20-eco-record`` had written are unchanged.

Own checks
----------

Every own check passed on the ECO'd design, with the figures of
``r22-eco-signoff``: the views with the timing-model check, the scan flush
of all eight chains (22,328 flip-flops), the four-state reset run on the 1.1
RTL and the ECO'd netlist, the clock report, the aging, transition and
clock-layer reports in both modes, the register-file clock figures and the
known risks.

::

    views: slow model, hold at the outputs: model 106.5 ps at dc_req_data[132] (block 106.3), block 104.9 ps at csr_hresp (model 106.9), driver shift +0.0/+2.2 ps, margin +2/-2 ps PASS
    views: models PASS
    scan_flush: PASS, 22328 flip-flops on 8 chains, 19 s
    reset-sim: PASS on the RTL and on build/vmu_eco/final/vmu_final.v
    aging: hold FF all: 6.0 ps aged, 7.2 ps without aging (0 ps or more) PASS
    transition: clock pins over 80 ps: 0 of 23934 (none allowed) PASS
    reports: PASS
    macro_clock: slow ahead_range_ps 28.4 56.5 (0 of 38 pins after the mean)
    known_risks: store rotator, registers     slack    59.1 ps, wire   288.9 um over  31 nets, u_st_align.head_ptr[0]$_SDFFE_PP0P_/QN -> u_sb.g_data[7].u_data.u_macro/wdata_in[17]

Release run
-----------

``r25-eco-release``: the renewed record was committed as e3cf7cb, the clone
was brought to that commit, and ``taskset -c 0-11 signoff run
signoff/vmu_eco.toml -j 6 --release --out build/signoff/vmu_eco_release``
judged the same build with the release bars. It took 1 h 40 min, while the
post-route repair's test (``r26-eco-router``) ran beside it on cores 12 to
14.

::

    PASS  frozen       4 of 4 items passed, 536 s
    PASS  bench        16 of 16 items passed, 969 s
    PASS  slack        36 of 36 items passed, 1147 s
    PASS  mutants      2 of 2 items passed, 3753 s
    PASS  sdc          23 of 23 items passed, 6023 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS vmu_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure agreed with the record of this run: setup +44.4 ps, hold
+3.9 ps, page check 7 cycles, 26 cells added and 67 nets rerouted, mutants
27 of 30 and 19 of 20, IR drop 1.93%, power 137.41 mW. Nothing stood on
the pending list, so the release bars had nothing open to refuse.
