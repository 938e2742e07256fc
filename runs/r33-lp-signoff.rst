r33-lp-signoff: release 1.2 with its clock leaves trimmed
=========================================================

The first sign-off of release 1.2 (``r30-lp-signoff``) passed the sign-off
command, but the clock report read 31.1 ps of register skew at SS against
the specification's 30 ps. The body of the registers spanned 25.6 ps. The
spread came from its two ends: ten registers on one leaf buffer about 4 ps
ahead of the rest, and 40 registers behind five clock gates that one leaf
buffer drove alone, about 2 ps behind.

The fix
-------

The post-route repair of 1.2 now starts by trimming the clock cells at
those ends (``flow/clock_trim.tcl``). On the routed extraction at SS, it
tries each other size of the buffer or clock gate that drives the earliest
register, of the one that drives the latest, and of the cell ahead of
each. It keeps the change that narrows the spread most, while the
transition at that cell's loads stays under 60 ps, and repeats until the
skew is 27 ps or less. The repair's own round then legalises the resized
cells and routes their nets again, and the repair and both modes' timing
follow as before.

A clock gate did not behave as its drive suggests. Larger gates on the
late leaf made their registers later, because the leaf buffer then saw more
load, and a smaller gate on an early branch made its registers earlier.
The trim therefore judges every size by timing.

::

   clock_trim: clk: register skew 31.1 ps over 21577 registers, target 27.0 ps
   clock_trim: clk: round 1: clkbuf_leaf_450_clk from BUFx8_ASAP7_75t_L to BUFx4_ASAP7_75t_L,
               register skew 28.1 ps (304.0 to 332.2 ps), 37.6 ps transition at its loads
   clock_trim: clk: round 2: clkbuf_leaf_353_clk from BUFx12_ASAP7_75t_L to BUFx10_ASAP7_75t_L,
               register skew 26.2 ps (304.0 to 330.2 ps), 22.8 ps transition at its loads
   clock_trim: hclk: register skew 6.1 ps over 751 registers, target 27.0 ps
   eco: 14 cells inserted, 0 removed, 4 resized, 2 moved
   eco: 41 nets rerouted

Fill aside, the final DEF differs from that of ``r30-lp-signoff`` in those
two cells alone, which kept their places. The 14 hold cells and the two
other resized cells are those that the repair made on the first layout too.

The runs
--------

- ``r32-lp-trim``: ``make lp`` in the working tree at 9cbe99a. Only the 1.2
  build names the trim, so the stage ran again for 1.0 and 1.1 as well,
  since its script changed. Their final DEFs and netlists came out byte for
  byte as released. A later change to the trim's comments (d860681) rebuilt
  the 1.2 final DEF and netlist byte for byte.
- ``r33-lp-signoff``: ``make signoff SIGNOFF_FLAGS=--record`` from a clean
  clone of 9cbe99a with an empty ``build/``, in 78 min on cores 0 to 7:
  1.0, 1.1 and 1.2 built in 12 min, the sign-off command in 61 min, and the
  own checks in 5 min. The three final DEFs and netlists were byte for byte
  those of ``r32-lp-trim``.
- ``r34-lp-release``: ``signoff run signoff/vmu_lp.toml --release`` on the
  same build at commit 0dc9984, which adds the renewed record.

Verdicts
--------

``r33-lp-signoff``: SIGNOFF PASS, 29 passed. Antenna, rebuilt, levels and
faults do not apply, and the record was written with its 20 figures, not
judged.

===========  ========================================================
check        result
===========  ========================================================
goals        7 of 7: power 123.3 mW (at most 133.3), cell area
             16,491 um2 (at most 18,200), page check 7 cycles, die
             43,566 um2, throughput 97, 188 and 185
frozen       3 of 3: pins, pin order and outline of 1.1
equiv, rtl   pass
slack        36 of 36: setup +36.5 ps, hold +2.6 ps (FF, both modes)
electrical   13 of 13, worst data slew 130.3 ps at a hold cell
ir           VDD 1.93%, VSS 1.82% (at most 2.5%)
clocks       16 of 16, clock slew 29.2 ps at TT, port skew 12.9 ps at SS
drc, lvs     pass; routing 0 violations
mutants      27 of 30 and 19 of 20; coverage 99.7% and 99.0%
gatesim      24 of 24
===========  ========================================================

``r34-lp-release``: SIGNOFF PASS with the release bars, 30 passed, the
record 22 of 22, nothing open, in 65 min.

Every own check of ``make lp-checks`` passed in ``r33-lp-signoff``:

::

   clock_report: clock clk insertion: 304.0 / 316.0 / 330.5 ps min/mean/max, 21577 registers
   clock   clk skew        26.5 ps        30 ps at most     PASS
   clock   hclk skew       6.1 ps         30 ps at most     PASS
   transition: clock worst 63.0 ps at clkbuf_regfile_leaf_3_0/Y on net clkbuf_regfile_leaf_3_0_net
   clock_layers: 115 trunk nets, 0 off M6 and M7 beyond pin access
   aging: setup SS all: 29.1 ps aged, 86.6 ps without aging (0 ps or more) PASS
   macro_clock: slow ahead_range_ps 15.9 54.1 (0 of 38 pins after the mean)
   macro_clock: fast ahead_range_ps 8.3 32.4 (0 of 38 pins after the mean)
   views: models PASS
   scan_flush: PASS, 22328 flip-flops on 8 chains, 10 s
   reset-sim: PASS on the RTL and on build/vmu_lp/final/vmu_final.v
   baseline: PASS 2,789 hold buffers, 3,000 at most
   compare_abstract: PASS size, pins and pin shapes are those of the released abstract

The known-risk paths and the register-file clocks read exactly as in
``r30-lp-signoff``.

Before and after
----------------

==============================================  ==================  ==================
figure                                          ``r30-lp-signoff``  ``r33-lp-signoff``
==============================================  ==================  ==================
register skew at SS (clock report)              31.1 ps             26.5 ps
register insertion at SS, min/mean/max          301.1/316.0/332.2   304.0/316.0/330.5
register skew at FF                             17.5 ps             17.5 ps
sign-off port skew at SS, ``clk``               14.7 ps             12.9 ps
power on the workload                           123.297 mW          123.295 mW
cell area                                       16,490.8 um2        16,490.7 um2
clock tree cells and area                       781, 144.3 um2      781, 144.2 um2
setup and hold at sign-off                      +36.5 / +2.6 ps     +36.5 / +2.6 ps
routed wire length                              852,143 um          852,140 um
timing model ``clk`` arcs at SS, 20 ps edge     252 to 327 ps       252 to 326 ps
==============================================  ==================  ==================

Not run
-------

The trim judges skew at SS only, as the specification sets it. The FF skew
is reported and did not change. No test breaks the trim on purpose, since it
is a flow step and not a check; the clock report that judges its result
fails on the 1.0 layout (``make test-clock-skew``).
