r30-lp-signoff: release 1.2 built and signed off
================================================

Release 1.2 is the 1.1 RTL synthesised with clock gates from register
enables and laid out again with the pins and outline of 1.1, RVT
flip-flops by slack, scan chains stitched again after the clock tree, the
kit's hold cells for hold repair and the register-file segment drivers
halfway to their taps (specification, power and area recovery;
``r28-lp-trials``).

The runs
--------

- ``r29-lp``: ``make lp`` inside ``make signoff`` from a clean clone of
  f47c6df with an empty ``build/`` and an empty home folder, on cores 0 to
  11. It rebuilt 1.0 in 4 min and 1.1 in 3 min, both byte for byte in
  their final DEFs and netlists, then 1.2 from synthesis to the GDS in 9
  min. The 1.2 final DEF and netlist were byte for byte those of the
  session's own build (trial T8 of ``r28-lp-trials``).
- ``r30-lp-signoff``: ``make signoff SIGNOFF_FLAGS=--record`` in the same
  clone: the sign-off command on ``signoff/vmu_lp.toml`` (1 h 14 min) and
  the own checks of ``make lp-checks`` (5 min), 1 h 37 min in all.
- ``r31-lp-release``: ``signoff run signoff/vmu_lp.toml --release`` on the
  same build at commit 6255005, which adds the renewed record.

Verdicts
--------

``r30-lp-signoff``: SIGNOFF PASS, 29 passed; antenna, rebuilt, levels and
faults not applicable, and the record written with its 20 figures rather
than judged.

===========  ========================================================
check        result
===========  ========================================================
goals        7 of 7: power 123.3 mW (at most 133.3), cell area
             16,491 um2 (at most 18,200), page check 7 cycles, die
             43,566 um2, throughput 97, 188 and 185
frozen       3 of 3: pins, pin order and outline of 1.1
equiv, rtl   pass, 1,971 inferred clock gates proved as enables
slack        36 of 36: setup +36.5 ps, hold +2.6 ps (FF, both modes)
electrical   13 of 13, worst data slew 130.3 ps at a hold cell
ir           VDD 1.93%, VSS 1.82% (at most 2.5%)
clocks       16 of 16, clock slew 29.2 ps at TT, port skew 14.7 ps
drc, lvs     pass; routing 0 markers
mutants      27 of 30 and 19 of 20; coverage 99.7% and 99.0%
gatesim      24 of 24
===========  ========================================================

``r31-lp-release``: SIGNOFF PASS with the release bars, 30 passed, the
record 22 of 22; antenna, rebuilt, levels and faults not applicable. It took
1 h 15 min.

Own checks (``make lp-checks``): every one passed but the clock report,
whose register skew limit failed at 31.1 ps against 30 ps.

==========================  ============================================================
check                       result
==========================  ============================================================
views, ``check-models``     pass; every model figure within its margin of the block's
scan flush                  pass, 8 chains of 3,083 (three), 3,082 (four) and 751
four-state reset run        pass, 10 of 10 control outputs known
clock report                **fail**: register skew 31.1 ps (30 at most); every
                            register file 15.9 to 54.1 ps ahead; SLVT 3.5%
reports                     pass: aged setup +29.1 ps, hold +18.9 ps at SS and
                            +4.1 ps at FF; clock transition 63.0 ps; 115 of 115
                            trunks on M6 and M7, both modes
register-file clocks        lead 15.9 to 54.1 ps at SS and 8.3 to 32.4 ps at FF;
                            11 hold cells on their inputs; write +30.0 ps at SS
known risks                 store rotator +30.0 ps over 266.0 um; fault decision
                            +64.3 ps; read enables +449.3 to +705.9 ps
baseline, hold buffers      pass, 2,789 (3,000 at most)
abstract against 1.1        pass, size, 2,779 pins and their shapes the same
==========================  ============================================================

Before and after
----------------

1.1 is ``r24-eco-signoff`` and ``r27-baseline``, 1.2 this run and the
baseline table that ``make lp-checks`` wrote for it.

==============================================  =====================  =====================
figure                                          1.1                    1.2
==============================================  =====================  =====================
power on the workload (TT)                      137.41 mW              123.30 mW
  register files (with the limits' 21.6 mW)     106.00                 105.98
  flip-flops                                    18.23                  5.99
  clock tree                                    7.71                   5.62
  clock gates                                   0.02                   1.51
  logic and setup repair logic                  1.58                   1.52
  repair buffers                                1.37                   1.35
  port buffers                                  1.00                   0.95
  hold buffers                                  1.51                   0.38
  leakage, cells (uW)                           163                    89
cell area (um2)                                 18,780.7               16,490.8
  logic and setup repair logic                  8,196.4                5,963.5
  registers                                     8,156.4                8,161.4
  clock gates                                   24.2                   603.9
  clock tree                                    162.0                  144.3
  port buffers                                  215.5                  210.4
  repair buffers                                1,297.7                1,175.8
  hold buffers                                  728.6                  231.5
cells, synthesised / placed                     101,848 / 133,305      78,477 / 101,408
hold buffers, chains                            8,767, 4,873           2,789, 1,710
  on scan inputs                                3,916                  201
  on functional D                               3,393                  1,679
  on register-file inputs                       33                     11
  other                                         1,425                  898
  chains of depth 1/2/3/4/5+                    2,594/1,089/901/       652/1,044/11/
                                                153/136                0/3
SLVT share of cells                             4.7%                   3.5%
leakage LVT / RVT / SLVT (uW)                   74.6/8.8/79.5          27.0/12.2/50.1
register insertion at SS, min/mean/max (ps)     274.8/285.3/308.1      301.1/316.0/332.2
register skew at SS / FF (ps)                   33.3 / 21.8            31.1 / 17.5
register files ahead at SS / FF (ps)            28.4-56.5/12.7-35.7    15.9-54.1/8.3-32.4
worst clock transition at SS                    73.9 ps                63.0 ps
setup, flow / aged / sign-off                   +32.6/+32.6/+44.4      +29.1/+29.1/+36.5
hold at FF, flow / aged / sign-off              +6.0/+6.0/+3.9         +4.1/+4.1/+2.6
static drop VDD / VSS                           1.93% / 1.82%          1.93% / 1.82%
signal wire length                              923,855 um             852,143 um
scan chains                                     7 x 3,082-3,083,       the same
                                                751
==============================================  =====================  =====================

What the figures say
--------------------

- The clock gates carry the release: the flip-flops' clock pins now
  toggle only in the cycles in which a register loads, and the multiplexers
  that held their values are gone. Without them the other fixes gave
  135.35 mW (trial T7), 2 mW short of the goal.
- Four fifths of the hold buffers went. Those on scan inputs fell from
  3,916 to 201, since a scan step now stays within a clock leaf but at the
  steps between leaves.
- Register skew fell from 33.3 to 31.1 ps, still over the 30 ps limit. The
  latest register stands behind a clock gate; the builder balances gated
  branches coarsely. This is the one own check that failed, and it stays
  open.
- Hold at FF keeps 2.6 ps at sign-off, where the flow read 4.1 ps: the
  post-route repair's 4 ps margin held the known gap between the two.
