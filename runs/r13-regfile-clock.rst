r13-regfile-clock: register-file clock branches
================================================

The layout was built, with the flow of commit a865744, from the placed
database of ``r12-signoff`` (RTL f86c0ab): a new clock tree stage, then hold,
routing and the final stage as in ``r12-signoff``, on 4 threads. Only the
clock tree stage changed.

Cause
-----

In ``r12-signoff`` the tree builder balanced the 38 register-file clock pins
with the registers, each on a leaf buffer of its own, so the macros were
clocked at the register mean (-5.5 to +6.8 ps ahead) instead of about 40 ps
ahead. The three tries of ``r07-route`` hung the macro leaves higher inside
the built tree, and each one fought that tree's transition. Hold repair then
put 329 buffers in front of the register-file inputs.

Fix
---

The register-file clock pins are taken off the clock net before the tree is
built, and get branches of their own after it:

- each macro row is split into a west and an east segment of four or five
  macros;
- a segment driver (BUFx12) in the pin channel of the segment's middle macro
  drives a trunk along the row on M6 and M7;
- each macro has a leaf buffer of its own (BUFx12) in its pin channel,
  driving both clock pins (50 fF);
- each segment driver is tapped from the register tree at the net that puts
  its macros nearest 40 ps ahead of the register mean, in two passes, first
  with an assumed branch delay and then with the delay measured on the first
  tap.

Every segment took a tap on the second level of the register tree, one stage
above the level that feeds the register leaves' parents:

::

    cts: pass 2, segment clkbuf_regfile_segment_0 from clknet_2_1__f_clk at 148.7 ps, register files 19.5 to 20.7 ps ahead of the mean 293.8 ps
    cts: pass 2, segment clkbuf_regfile_segment_1 from clknet_2_2__f_clk at 147.1 ps, register files 51.3 to 52.8 ps ahead of the mean 293.8 ps
    cts: pass 2, segment clkbuf_regfile_segment_2 from clknet_2_0_0_clk at 147.9 ps, register files 19.2 to 20.9 ps ahead of the mean 293.8 ps
    cts: pass 2, segment clkbuf_regfile_segment_3 from clknet_2_3__f_clk at 146.2 ps, register files 39.3 to 41.2 ps ahead of the mean 293.8 ps
    cts: register files clocked 28 to 62 ps ahead of the register mean of 303 ps
    route: 0 router markers left
    timing: final func: worst setup slack 32.6 ps, TNS 0.0 ps, worst hold slack 6.0 ps
    timing: final shift: worst setup slack 647.1 ps, TNS 0.0 ps, worst hold slack 6.0 ps

Figures
-------

``make macro-clock`` on the routed design with the final stage's extracted
parasitics, each corner in a session of its own. Setup is at SS and hold at
FF.

==========================================  ==================  ==================
figure                                      r12-signoff         r13-regfile-clock
==========================================  ==================  ==================
register files ahead of the mean, SS        -5.5 to 6.8 ps      28.4 to 56.5 ps
register files ahead of the mean, FF        -5.4 to 5.6 ps      12.7 to 35.7 ps
clock pins after the mean, SS               19 of 38            0 of 38
worst clock transition, SS                  52.7 ps             73.9 ps
worst clock transition, FF                  39.3 ps             60.4 ps
hold buffers on register-file inputs        329                 33
hold buffers in the design                  8,275               8,767
worst register-file read, setup at SS       +144.7 ps           +161.5 ps
worst register-file write, setup at SS      +27.4 ps            +59.1 ps
worst register-file input, hold at FF       +15.4 ps            +10.5 ps
register skew (clock report), SS            21.0 ps             33.3 ps
register insertion (min/mean/max), SS       265/273/286 ps      275/285/308 ps
==========================================  ==================  ==================

The clock report passes on this layout: every register file is 28 to 57 ps
ahead, inside its bound of 0 to 80 ps.

The hold buffers moved rather than vanished. The register-file inputs lost
296 of their 329, but the paths from the register-file outputs to the
registers lost the same 40 ps of hold margin, and the design as a whole took
492 more (6%). The worst clock transition is the tap wire of the north-west
segment, which runs about 120 um from the second-level buffer to the segment
driver without a repeater. The same tap wires load the second-level nets of
the register tree, which is why register skew rose from 21.0 to 33.3 ps (the
planned figure is 30 ps; no limit in the sign-off command bounds it).

Sign-off slack and electrical checks on this layout (``signoff run
signoff/vmu.toml --only electrical,slack``, 34 minutes on 2 jobs):

::

    PASS  electrical   13 of 13 items passed, 2039 s
    PASS  slack        36 of 36 items passed, 2044 s
    figures: period_ns=1.25 setup_slack_ns=0.04443 hold_slack_ns=0.00385

Setup slack is 44.4 ps and hold slack 3.9 ps, against 47.0 ps and 5.4 ps in
``r12-signoff``. This layout is kept.

Second try, not kept
--------------------

A tap buffer beside each tap net's driver would have kept the branch wires off
the register tree. With it, the branch gained a stage, every segment moved to
the first-level net in the die's centre, and the north-west segment's tap
buffer had to drive 207 um: its macros came out 0.4 to 2.1 ps ahead at the
clock tree stage, against 35 to 52 ps for the others. The run was stopped
there.

What was not checked
--------------------

The split between the west and east segments (28 to 33 ps against 46 to 57
ps) follows the tap nets' arrivals, which differ by up to 13 ps. No driver
size or segment split was tried to narrow it.
