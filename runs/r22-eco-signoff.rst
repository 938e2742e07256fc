r22-eco-signoff: release 1.1 with the page check timed at the ports
===================================================================

In ``r18-eco-signoff`` the page-check goal of ``signoff/vmu_eco.toml`` had no
figure, because only a probe bound into the pipeline measured the page check
and the sign-off bench may not reach inside the design. The sign-off command
of this session still fails ``bench/inside`` on a bench that holds the probe,
so the probe stays out of it. Instead, the release 1.1 testbench patch gained
a second directed phase in the ``tlb`` run that times the check at the ports.

Cause and fix
-------------

The specification now states when the check starts and ends as seen from
the ports. With the address generator idle, the P1 address register of an
instruction's first element loads two edges after the issue port takes the
instruction, and a load's cache request is registered at the edge at which
its record leaves P7. A lone one-line load that hits therefore registers its
request nine edges after issue. The phase runs 90 rounds. Each kills a load
whose walk of a cold page is outstanding, issues one load on a resident page
into an idle pipe (a line on lane 0, or a strided pair on both lanes), and
answers the walk 0 to 14 edges after the issue. A load must take exactly 7
cycles when no walk is answered during it, and at most 7 otherwise. The
larger of this phase's longest and the probe's, where the probe is bound,
is printed as ``FIGURE page_check_hit_cycles``.

==========================================  ======================  ======================
bench                                       1.1 RTL                 1.0 RTL
==========================================  ======================  ======================
loads timed at the ports                    90, all 7 cycles        90, 6 of 8 cycles
of them at P4 after a refill (probe)        6                       6
hits counted by the probe, twelve runs      39,502, at most 7       fails in ``tlb``
hits after another page's refill            249                     248 of 8 cycles
sign-off bench figure                       7                       8
==========================================  ======================  ======================

``make test-eco-bench`` sees the 1.0 RTL fail in both phases, and the
sign-off bench alone fail both port checks on the 1.1 RTL with one more stage
between P6 and P7. The ``tlb`` run grew from 23,656 to 27,560 cycles, and
all twelve runs still take about 6 s.

The run
-------

``make signoff-eco CPUS=0-6`` ran on a clean clone of 12cb809, on a copy of
the 1.0 build of ``r21-signoff``, whose stages it kept, since their inputs
had not changed. The ECO took 15 min and gave a final DEF byte for byte that
of ``r17-eco``: 26 cells carried, 35 nets reused by proof, 62 nets rerouted,
2 cells resized by the post-route repair, 0 router markers. The sign-off
command took 2 h 24 min beside ``r21-signoff``, and the own checks 6 min.

::

    PASS  frozen       4 of 4 items passed, 641 s
    PASS  bench        16 of 16 items passed, 2093 s
    PASS  drc          3 of 3 items passed, 6926 s
    PASS  mutants      2 of 2 items passed, 7870 s
    PASS  goals        8 of 8 items passed, 0 s
            pass bench_max_page_check_hit_cycles: 7 (at most 7)
            pass cells_added: 26 (at most 30)
            pass cells_removed: 0 (at most 0)
            pass nets_rerouted: 67 (at most 80)
    FAIL  record       7 of 8 items passed, 0 s
            fail listed: 14 figures are not in runs/signoff.csv (--record writes them): bench_cycles, ...
    SIGNOFF FAIL vmu_eco (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Every check that judges the design passed. The record failed because the
``vmu_eco`` row of ``runs/signoff.csv`` was renewed in ``r20-eco-record`` by a
partial run, which wrote the six figures of its checks only, and the record
check wants every main figure of a whole run. The six that it holds agreed.

==========================================  ======================  ======================
figure                                      ``r18-eco-signoff``     this run
==========================================  ======================  ======================
setup slack, worst mode and corner          +44.4 ps                +44.4 ps
hold slack, worst mode and corner           +3.9 ps                 +3.9 ps
worst data slew at SS                       121.1 ps                121.1 ps
static IR drop, VDD and VSS                 1.93% and 1.82%         1.93% and 1.82%
power                                       137.41 mW               137.41 mW
mutants caught, all and control             26 of 30, 17 of 20      27 of 30, 19 of 20
line and branch coverage                    99.7% and 99.0%         99.7% and 99.0%
page-check goal                             no figure               7
==========================================  ======================  ======================

Own checks
----------

Every own check passed on the ECO'd design, with the figures of
``r18-eco-signoff``: the scan flush of all eight chains, the four-state reset
run on the 1.1 RTL and the ECO'd netlist, the clock report, the aging,
transition and clock-layer reports in both modes, the register-file clock
figures and the known risks. The timing-model check now takes out the clock
drivers' shift and passes on both models. The slow model's ``csr_hresp`` miss
of ``r18-eco-signoff`` was that shift: a driver reaches the model's ``hclk``
pin, one lumped 11 fF, 2.2 ps later than it reaches the block's pin, whose
wire to the first clock buffer shields part of that load.

::

    views: slow model, hclk pin: a driver reaches it 2.2 ps (early) and 2.5 ps (late) later than in the block
    views: slow model, hold at the outputs: model 106.5 ps at dc_req_data[132] (block 106.3), block 104.9 ps at csr_hresp (model 106.9), driver shift +0.0/+2.2 ps, margin +2/-2 ps PASS
    views: models PASS

Record
------

The record was to be renewed by the whole sign-off command again with
``--record``, on the same build and clone (``r23-eco-record``). That run was
cut off when the machine shut down, after every check up to the mutants had
passed and before the constraint audits ended, and it wrote no record. The
shutdown also emptied the scratch folder of this build. ``r24-eco-signoff``
rebuilt everything from a clean clone and renewed the record, and
``r25-eco-release`` judged it.
