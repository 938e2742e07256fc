r18-eco-signoff: sign-off of release 1.1
========================================

The whole sign-off command ran on the ECO'd layout of ``r17-eco`` with its
own configuration, ``signoff/vmu_eco.toml``. That configuration includes the
same locked limits as release 1.0. Its frozen start is the 1.0 final DEF,
and it keeps the pins, their order, the outline and the clock tree. Its
goals are the page check (7 cycles at most), at most 30 cells added, none
removed and at most 80 nets rerouted. ``make CPUS=8-14 SIGNOFF_JOBS=4
signoff-eco`` ran on the clean clone of 2054d2c, after ``make eco``. The
sign-off command took 2 h 47 min, on cores 0 to 7 for most of it, and the own
checks followed.

Verdict
-------

::

    PASS  frozen       4 of 4 items passed, 816 s
    PASS  equiv        6 of 6 items passed, 1247 s
    PASS  slack        36 of 36 items passed, 2856 s
    PASS  drc          3 of 3 items passed, 7119 s
    PASS  mutants      2 of 2 items passed, 8456 s
    OPEN  goals        7 of 8 items passed, 0 s
            error bench_max_page_check_hit_cycles: this run measured no figure bench_max_page_check_hit_cycles [open: tool: ...]
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for vmu_eco: run once with --record, and commit it
    SIGNOFF FAIL vmu_eco (not signed off): 28 passed; failed: record; open: goals; not applicable: antenna, rebuilt, levels, faults

Every check that judges the design passed. Two items did not:

- **Page-check goal.** The page check is seen only by the probe that
  ``eco/tb.patch`` binds into the pipeline, and the sign-off bench may not
  reach inside the design. With the probe in its files, the design check
  fails ``bench/inside``. An extra bench runs only for coverage and mutants,
  and its FIGURE lines give no figure. The goal therefore has nothing to
  read, and stands in ``signoff/pending`` with a ``tool:`` reason.
  ``make eco-bench`` stands in for it: every hit took at most 7 cycles, 243
  of them in the cycle after another page's refill.
- **Record.** ``runs/signoff.csv`` held rows only for ``vmu``. The record
  was renewed for ``vmu_eco`` on the same build (see below).

Figures
-------

==========================================  ======================  ======================
figure                                      1.0, ``r15-signoff``    1.1, this run
==========================================  ======================  ======================
setup slack, worst mode and corner          +44.4 ps                +44.4 ps
hold slack, worst mode and corner           +3.9 ps                 +3.9 ps
worst data slew at SS                       106.8 ps                121.1 ps (1)
clock skew (sign-off ``clocks``)            34.4 ps                 34.4 ps
static IR drop, VDD and VSS                 1.93% and 1.82%         1.93% and 1.82%
power                                       137.41 mW               137.41 mW
cell area                                   18,778.9 um2            18,780.7 um2
placed cells                                133,279                 133,305
mutants caught, all and control (2)         26 of 30, 17 of 20      26 of 30, 17 of 20
line and branch coverage                    99.7% and 99.0%         99.7% and 99.0%
frozen: cells added, removed, resized       -                       26, 0, 2
frozen: nets rerouted                       -                       67
==========================================  ======================  ======================

(1) At ``eco11_cell_24/A2``, an input of the AO331 cell that the ECO put on
a net of the refill decision, which gained two loads. The limit is 150 ps.
(2) This run's bench was that of 2054d2c, before the survivor phases and
probes. ``r19-eco-function`` below has the later bench.

Own checks
----------

The own checks of this run, at 2054d2c, passed but for the aging report,
which looked for the grade log under the ECO's build folder while the ECO
shares the kit of 1.0. With that path mended, ``make eco-checks`` ran again
at 2c40904 on the same build, and wrote the views again on this run's
parasitics first. Every check passed but the timing-model check:

- the scan flush of all eight chains (22,328 flip-flops), the four-state
  reset run on the 1.1 RTL and on the ECO'd netlist, the clock report, the
  aging, transition and clock-layer reports in both modes, the
  register-file clock figures and the known risks, whose figures equal those
  of ``r15-signoff``;
- the model check failed on one port of the slow model:

::

    views: slow model, hold at the outputs: model 106.5 ps at dc_req_data[132] (block 106.3), block 104.9 ps at csr_hresp (model 106.9), margin +2/-2 ps FAIL

The budgets of the ``clk`` ports are measured from a reference register
nearest the mean clock arrival. On this layout's parasitics that register is
``u_ldb.g_slot[10].iid[3]``, 1.6 ps earlier than the
``u_dc_req.side_mem[14][57]`` of 1.0, so every ``clk`` output's hold rose by
about 1.6 ps. ``csr_hresp``, an ``hclk`` output whose reference did not
change, became the block's worst, and there the slow model reads 2.0 ps more
hold than the block, at the edge of the check's 2 ps margin. The check
compares only each side's worst port, so this port was not compared on 1.0.
The cause of the 2.0 ps on the ``hclk`` outputs was not found.

Record
------

``signoff run signoff/vmu_eco.toml --only size,slack,power,routing --record``
on the same build renewed the record in 41 min, and added six ``vmu_eco``
rows to ``runs/signoff.csv`` (commit 6fa724d). ``r20-eco-record`` then ran
the size, slack and record checks on the same build at that commit, in 21
min. Power and routing were not judged again there.

::

    PASS  size         2 of 2 items passed, 54 s
    PASS  slack        36 of 36 items passed, 1274 s
    PASS  record       5 of 5 items passed, 0 s
    SIGNOFF PARTIAL vmu_eco (not signed off): 3 passed

r19-eco-function: function checks on the later bench
----------------------------------------------------

After this run the bench gained the survivor phases and probes and the unit
benches (``v03-survivors``, ``v04-units``). The function checks ran again
at commit 2c40904 on the same build, with ``signoff run
signoff/vmu_eco.toml --only design,bench,coverage,mutants,gatesim`` on cores
8 to 14, in 25 min:

::

    PASS  design       14 of 14 items passed, 132 s
    PASS  bench        16 of 16 items passed, 234 s
    PASS  coverage     3 of 3 items passed, 242 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  mutants      2 of 2 items passed, 1491 s

Coverage stayed at 99.7% of lines and 99.0% of branches. The mutant check
caught 27 of 30 over all modules (90%) and 19 of 20 in control logic (95%).
Its four survivors (``vmu_ld_align`` line 214, the ``core_seen``
synchroniser's reset, ``vmu_order`` line 57 and entry 25 of the victim
search) are the ones that only the probes and unit benches of ``make bench``
and ``make bench-units`` can see, and ``make test-survivors`` sees each of
them fail.
