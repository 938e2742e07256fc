v02-mutants: first mutant and coverage verdicts
===============================================

The mutant check first stopped before drawing any mutant, because the bench
did not pass on the design as the check's netlist reader sees it::

    AHB transfer at 0x140 took 0 wait states, one expected

The bench drove the AHB inputs by continuous assignment from variables that
its tasks write, and the simulator did not re-evaluate netlist logic on
them. The bench now drives those inputs from module code a quarter period
after each falling edge of ``hclk`` (commit f75e894).

With that, the check reached its verdict at commit 03686f2:

===================  ==========  =====  =======
draw                 caught      bar    verdict
===================  ==========  =====  =======
all modules          19 of 30    85%    fail
control logic        15 of 20    70%    pass
===================  ==========  =====  =======

The survivors lie in TLB replacement once more than 26 pages are in use, a
second flush that arrives while a flush runs, PMP entries above entry 2,
kills that name particular table slots, and descriptor bits that the
interface makes redundant (a store is never fault-only-first). None is an
RTL fault. They stand in ``signoff/pending`` until the bench reaches them.

Coverage at the same commit passes with 99.17% of lines (2,018 of 2,035) and
98.14% of branches (738 of 752). The points not reached are a second flush
during a flush in the instruction table, a store with only its second lane
in the ordering unit, and the saturation of the store error count.

A second round of bench stimulus (commit fcca4c6) reached the late-fault,
kill-slot, deep-flush and NAPOT survivors:

===================  ==========  ==========  =====
draw                 first       second      bar
===================  ==========  ==========  =====
all modules          19 of 30    22 of 30    85%
control logic        15 of 20    16 of 20    70%
===================  ==========  ==========  =====

Seven survivors of the main draw change nothing that the interface page
defines: a store bit that only qualifies a fault-only-first trim, a byte
position that every element width reads alike, a PMP entry or reset state
that crosses a cycle earlier, and a lane-1-only store that occurs only above
a faulting lane 0. They cap the bench at 23 of 30, so the item stays open
until the redundant logic is reviewed.
