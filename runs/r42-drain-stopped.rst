r42-drain-stopped: a hold miss at a scan input, and the port budgets after the clock trim
=========================================================================================

``make signoff SIGNOFF_FLAGS=--record CPUS=0-11`` from a clean clone of
commit 6adea26 with an empty ``build/``: 1.0, 1.1 and release 1.4 with the
slot fix of c903e02, then the sign-off command. The run was stopped after 19
of its checks had reported, because ``slack`` had failed.

Layout
------

============================  ============================================
step                          result
============================  ============================================
synthesis                     84,242 cells with clock gates
placement                     107,770 cells, 13.0% SLVT before the later
                              repairs, utilisation 50.9%
clock tree                    register files 19 to 59 ps ahead of the
                              register mean of 357 ps
routing, after repair         setup -22.0 ps, hold +4.2 ps, 0 markers
clock trim                    register skew 39.3 to 27.2 ps in 7 rounds
post-route repair, before     setup +1.7 ps, hold +17.4 (SS) and -3.0 ps
                              (FF)
post-route repair             25 cells added, 9 resized, 1 moved; shift:
                              nothing to repair
final timing, func            setup +18.0 ps, hold +4.1 ps
final timing, shift           setup +569.5 ps, hold +4.1 ps
============================  ============================================

Sign-off
--------

Every check that reported passed but one::

  FAIL  slack        34 of 36 items passed, 1176 s
        fail hold/func/FF: -0.000305 ns (at least 0), scan_in[5] to u_utlb.response_ppn_q[2]$_DFFE_PP_/SI; 1 of 50996 endpoints miss, by 0.000305 ns in all
        fail hold/shift/FF: -0.000305 ns (at least 0), scan_in[5] to u_utlb.response_ppn_q[2]$_DFFE_PP_/SI; 1 of 50998 endpoints miss, by 0.000305 ns in all

lock, placement, size, structure, grid, design, frozen, equiv, lvs,
crossings, parasitics, electrical, corners, coverage, bench, macros, rtl and
power passed. The others did not run.

Cause and fix
-------------

The input's budget is taken against a reference register near the
registers' mean clock arrival, which the SDC picks when it is read. In the
path above it is a register clocked at 187.4 ps at FF, and the capture
flip-flop is clocked at 226.7 ps, so the port path has to cover 39 ps of the
tree with 10 ps of uncertainty and 5.7 ps of hold time. Sign-off times each
corner in a session of its own and so picks the reference at FF alone. The
post-route repair times both corners in one session, where the reference is
the register nearest the mean at both, and it read the path with more slack
than sign-off: its worst hold at FF was +4.1 ps.

Two changes were tried. The repair now reads the constraints again after
the clock trim, which moves the mean arrival (commits d4619fe and a38a63d;
the first form set the mode again, which the router refuses once the mode
has several scenes). On this layout that alone changed nothing: the repair
added the same 25 cells. It then repaired the hold of the seven ``clk`` scan
inputs against a minimum input delay of -6 ps after the trim (5d35aa0), and
of -20 ps in every mode (8d380d7). Neither reached the path: the final DEF
and netlist of a rebuild with the 20 ps form equal those of the 6 ps form,
and a partial sign-off of it (``--only parasitics,slack``) read the same
-0.305 ps. The scan-input budget was taken out again (ec1d044); the re-reading
after the trim stays. The run with the 6 ps form is ``r43-drain-signoff``,
and the miss stands in ``signoff/pending``. Why the repair does not see the
path at the fast corner as sign-off does is open.
