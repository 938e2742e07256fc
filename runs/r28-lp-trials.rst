r28-lp-trials: choosing release 1.2's fixes
===========================================

Release 1.2 lays the 1.1 RTL out again. Eight trial layouts, each built
from synthesis to the final database in five to seven minutes, decided
which fixes it takes. Every trial restitched the scan chains after the
clock tree and let hold repair use the kit's hold cells on missing ends
alone. They differ in the register-file clocks, the flip-flops' threshold
and clock gating. Power is the sign-off command's power check alone
(``--only power``) on the trial's final netlist. The trials ran on the
working tree between commits 21ee0d4 and f47c6df, whose flow holds the
kept settings.

=====  ==================================  ============  =====  =====  ======  ========  =========
trial  register-file clock and more        lead (ps)     skew   clock  hold    area      power
                                                         (ps)   cells  cells   (um2)     (mW)
=====  ==================================  ============  =====  =====  ======  ========  =========
1.1    branches tapped over bare wires     28 to 57      33.3   746    8,767   18,780.7  137.41
T1     as 1.1                              25 to 61      49.7   891    3,994   18,218.0  -
T2     on the tree, 40 ps asked as skew    33 to 41      19.5   1,632  3,075   18,289.7  failed
T3     on the tree, 20 ps asked as skew    8 to 14       -      1,132  2,871   18,222.1  -
T4     buffer at each tap                  -20 to 37     -      -      -       -         -
T5     segment driver at its tap           11 to 40      18.3   912    2,337   18,163.6  136.24
T6     segment driver halfway              27 to 44      -      -      -       -         -
T7     T6, RVT flip-flops by slack         21 to 41      -      899    2,354   18,153.6  135.35
T8     T7, clock gates from enables        17 to 56      -      781    2,789   16,490.8  123.30
=====  ==================================  ============  =====  =====  ======  ========  =========

The lead is the register files' clock ahead of the register mean at SS, on
placement parasitics at the clock tree stage except for 1.1. Skew is
register skew at SS. Clock cells count the tree's buffers, the register
files' branches included. A dash means that the figure was not taken
before the trial was stopped or superseded.

Register-file clocks
--------------------

T1 kept 1.1's branches. On the new placement the taps fell on first-level
nets, whose bare tap wires raised register skew to 49.7 ps and left five
clock pins over 80 ps at SS.

T2 kept the register files on the tree and asked the tree builder for the
40 ps lead as latency on their clock pins. The builder made the registers
later instead (register mean 347 ps against 295), and the tree doubled.
A read of its timing put the clock tree's power 1.5 mW higher at SS. T3,
asking 20 ps, gave an 8 to 14 ps lead for the same insertion.

T4 put a buffer at each tap, so that the tree saw one input pin. The extra
stage moved every segment to first-level nets and still left one 20 ps
late, as in ``r13-regfile-clock``. It was stopped at the clock tree.

T5 moved each segment driver to its tap. Register skew fell to 18.3 ps, but
the driver then drove the whole tap wire: the far leaf buffers of one
segment saw 102 to 112 ps of clock transition at SS. T6 puts the driver
halfway, so that the tree and the driver each take half the wire. Its
layout had no pin over a limit and a 27 to 44 ps lead, and it was kept.

Flip-flops and clock gates
--------------------------

The power check on T5 showed what the hold and scan fixes give:

================  =======  =======  =======  =======
class (mW)        1.1      T5       T7       T8
================  =======  =======  =======  =======
register files    84.40    84.39    84.40    84.38
flip-flops        18.23    18.22    17.39    5.99
clock tree        7.71     7.72     7.60     5.62
clock gates       0.02     0.02     0.02     1.51
logic             1.58     1.55     1.58     1.52
repair buffers    1.37     1.49     1.51     1.35
port buffers      1.00     0.95     0.91     0.95
hold buffers      1.51     0.31     0.35     0.38
================  =======  =======  =======  =======

The register files' 21.6 mW of the limits come on top of every column.
Removing four fifths of the hold buffers gave 1.2 mW, and the flip-flops'
clock pins, 18.2 mW, were untouched. T7 starts every flip-flop at RVT,
whose clock pin takes about 5% less energy at TT, and setup repair took
488 of 22,328 back to LVT: 0.84 mW. T8 lets synthesis turn register
enables into clock gates (``ICGx1_ASAP7_75t_R``, at least eight registers a
gate). 1,971 gates took the place of enable multiplexers (16,660 of the
22,328 registers have an enable), which cut the flip-flops' power to a
third and the cells of the synthesised netlist from 101,848 to 78,477. The scan stage connects each inferred gate's test
enable to ``scan_en``, so that shift passes every clock.

What failed on the way
----------------------

- The first restitch cut each old chain tail at the repeater next to the
  flip-flop. Where that repeater also fed functional logic, the logic moved
  to the new tail. T2's power check failed its workload on the final
  netlist (a load returned 0x09 for 0x10). The tail is now cut at the first
  net, walking back from the scan output, that feeds other loads; T5 to T8
  passed the workload.
- T1 and T2 placed the pins anew, and 2,722 of 2,777 differed from 1.1's.
  From T3 on the floorplan takes 1.1's pins from its final DEF.
- The chains of T1 and T2 were one walk over all flip-flops cut into seven,
  so heads and tails lay up to 339 um from their ports; one tail missed
  setup by 101 ps at the clock tree. The chains are now split west to east
  and walked up and down from their scan inputs.
