r21-signoff: release 1.0 signed off again on the current bench
==============================================================

Release 1.0 had last been signed off in ``r15-signoff``, before the bench
gained the survivor phases and probes (``v03-survivors``, ``v04-units``). This
run repeats the whole sign-off of 1.0 on a clean clone of 9a0fe4d, whose
bench holds those phases and whose timing-model check takes out the clock
drivers' shift. ``make route views CPUS=7-14`` built the layout from an empty
``build/`` in 13 min, and its final DEF is byte for byte that of
``r15-signoff``. ``signoff run signoff/vmu.toml -j 4`` then took 2 h 38 min
on cores 7 to 14, beside the ECO's sign-off (``r22-eco-signoff``) on cores
0 to 6, and the own checks followed in 7 min.

Verdict
-------

::

    PASS  bench        16 of 16 items passed, 2233 s
    PASS  coverage     3 of 3 items passed, 2521 s
    PASS  drc          3 of 3 items passed, 7022 s
    PASS  mutants      2 of 2 items passed, 7825 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure of the record lies within its bound of ``r15-signoff``'s. The
mutant check caught 27 of 30 over all modules and 19 of 20 in control logic,
against 26 and 17 in ``r15-signoff``. The four survivors that it still
counts are those that only probes and unit benches catch.

==========================================  ======================  ======================
figure                                      ``r15-signoff``         this run
==========================================  ======================  ======================
setup slack, worst mode and corner          +44.4 ps                +44.4 ps
hold slack, worst mode and corner           +3.9 ps                 +3.9 ps
static IR drop, VDD                         1.93%                   1.93%
power                                       137.41 mW               137.41 mW
mutants caught, all and control             26 of 30, 17 of 20      27 of 30, 19 of 20
line and branch coverage                    99.7% and 99.0%         99.7% and 99.0%
==========================================  ======================  ======================

Own checks
----------

Every own check passed: the scan flush of all eight chains (22,328
flip-flops), the four-state reset run, the clock report, the aging,
transition and clock-layer reports in both modes, the register-file clock
figures and the known risks, each with the figures of ``r15-signoff``. The
views were written again on this run's parasitics, and the model check
passed on both models:

::

    views: slow model, hclk pin: a driver reaches it 2.2 ps (early) and 2.5 ps (late) later than in the block
    views: slow model, hold at the outputs: model 104.9 ps at dc_req_data[132] (block 104.7), block 104.7 ps at dc_req_data[132] (model 104.9), driver shift +0.0/+0.0 ps, margin +2/-2 ps PASS
    views: fast model, hold at the inputs: model 3.8 ps at scan_in[1] (block 4.0), block 4.0 ps at scan_in[1] (model 3.8), driver shift -0.1/-0.1 ps, margin +2/-2 ps PASS
    views: models PASS

This run was not a release run, so no release bars were judged.
