r38-fix: release 1.3 laid out, and its own checks
=================================================

``make fix CPUS=0-7`` and then ``make fix-checks CPUS=0-7`` in the working
tree, with ``build/`` empty at the start, on the flow of commit 8c68668 (the
1.3 RTL is that of commit 1b19c4a). 1.0 and 1.1 were built first; their
final DEFs and netlists were the same, byte for byte, before and after the
post-route repair's change of modes (the stage ran again for both and gave
the same database).

Layout
------

============================  ============================================
step                          result
============================  ============================================
synthesis                     77,875 cells with clock gates
placement                     98,672 cells, 5.6% SLVT, utilisation 48.1%
clock tree                    register files clocked 0 to 51 ps ahead of
                              the register mean of 313 ps
routing, after repair         setup -19.5 ps, hold +4.1 ps, 0 markers
post-route repair, before     func: setup +16.1 ps, hold +14.3 (SS) and
                              +2.6 ps (FF)
clock trim                    register skew 42.1 to 27.2 ps in 17 rounds;
                              the load-buffer segment driver BUFx12 to
                              BUFx12f, least macro lead 6.0 ps
post-route repair             22 cells added, 16 resized, 2 moved, in two
                              rounds; shift: nothing to repair
final timing, func            setup +23.0 ps, hold +4.2 ps
final timing, shift           setup +637.5 ps, hold +4.1 ps
============================  ============================================

The repair, the final timing and the aging report read the same slack,
because each takes the port budgets on the extracted wires. Before that
change, a build of the same RTL (with the earlier trim) read shift hold of
-4.7 ps at ``rst_n`` to ``u_csr.u_core_reset.first_stage`` in the final
timing and the aging report, +4.0 ps in the repair, and +1.9 ps at sign-off
(``--only parasitics,slack``), and its load-buffer macros were clocked
2.2 ps behind the register mean. That build's trial figures are not kept
beyond these.

Own checks
----------

==================  ==========================================================
check               result
==================  ==========================================================
views               0 failures
check-models        FAIL: not run, no sign-off parasitics yet
scan-sim            PASS, 22,473 flip-flops on 8 chains
reset-sim           PASS, 10 control outputs known, RTL and final netlist
clock-report        PASS: clk skew 29.8 ps (30 at most), hclk 12.9 ps;
                    macros 6.2 to 50.6 ps ahead; SLVT 4.1%
reports             PASS: aging (func hold +14.1 SS, +4.2 FF; shift +4.1 FF),
                    transition, clock layers (123 trunk nets on M6 and M7)
macro-clock         ran (worst FF hold into a macro +5.7 ps)
known-risks         ran: store rotator +23.0 ps over 233.4 um, fault
                    decision +69.9 ps, read enables +483.5 ps and more
baseline            FAIL: not run, no sign-off power report yet
abstract            PASS: 2,779 pins and size those of 1.1
==================  ==========================================================

The two checks that read sign-off's outputs run in ``make signoff`` after
the sign-off command.
