r41-drain: release 1.4 laid out, its own checks and a partial sign-off
======================================================================

``make drain CPUS=0-7`` and then ``make drain-checks CPUS=0-7`` in the
working tree, with the 1.0 and 1.1 builds of the previous session in
``build/``, on the RTL of commit 43a308a (``eco/drain.patch`` in its first
form, before the slot fix of c903e02) and the flow of 709b404. 1.1 was taken again from its database, and its final timing
read as before. Then ``signoff run signoff/vmu_drain.toml --only
bench,mutants,placement,power,size,goals -j 4`` on cores 8 to 11, on the
same build.

Layout
------

============================  ============================================
step                          result
============================  ============================================
synthesis                     84,190 cells with clock gates (1.3: 77,875),
                              23,481 registers (1.3: 22,473)
placement                     105,758 cells, 12.0% SLVT before the later
                              repairs, utilisation 50.6%
clock tree                    register files clocked 30 to 57 ps ahead of
                              the register mean of 332 ps, 150 trunk nets
routing, after repair         setup -18.8 ps, hold +4.1 ps, 0 markers
clock trim                    register skew 29.8 to 26.1 ps in 5 rounds,
                              two rounds refused as they widened it
post-route repair             17 cells added, 4 resized; shift: nothing
                              to repair
final timing, func            setup +22.6 ps, hold +4.1 ps
final timing, shift           setup +494.7 ps, hold +4.1 ps
============================  ============================================

The order unit's 16 page slots, their compares on both lanes, the wait of
each store buffer entry and the commit unit's store buffer positions add
1,008 registers and about 6,300 cells. The order unit's registers sit in
the middle of the die, east of the commit unit; the picture drawn of this
run (``make drain-picture PICTURE_RUN=r41-drain``) was replaced by that of
``r43-drain-signoff``, whose layout places them alike.

Own checks
----------

==================  ==========================================================
check               result
==================  ==========================================================
views               0 failures
check-models        FAIL: not run, no sign-off parasitics yet
scan-sim            PASS, 23,481 flip-flops on 8 chains: 0 to 6 hold 3,247
                    each (chain 5 not inverting), chain 7 holds 752 on hclk
reset-sim           PASS, 10 control outputs known, RTL and final netlist
clock-report        PASS: clk insertion 302.8 / 315.3 / 329.6 ps (skew
                    26.8 ps, 30 at most), hclk 5.5 ps; macros 27.2 to
                    54.4 ps ahead; SLVT 4.3%
reports             PASS: aging (func setup +22.6 ps, hold +21.1 SS and
                    +4.1 ps FF), transition (clock worst 74.0 ps), clock
                    layers
macro-clock         ran: 7 hold cells on register-file inputs, 2,545 in all,
                    worst FF hold into a macro +7.4 ps
known-risks         ran: store rotator +22.6 ps over 234.8 um, fault
                    decision +44.7 ps, drain gate +490.2 ps, read enables
                    +517.4 ps and more
baseline            FAIL: not run, no sign-off power report yet
abstract            PASS: 2,779 pins and size those of 1.1
==================  ==========================================================

The fault decision's slack fell from +69.9 to +44.7 ps, because the store
buffer's committed pointer now also loads the cut point of a kill.

Partial sign-off
----------------

::

  PASS  size         2 of 2 items passed, 34 s
  PASS  placement    4 of 4 items passed, 38 s
  PASS  bench        16 of 16 items passed, 137 s
  PASS  power        4 of 4 items passed, 637 s
  PASS  mutants      (26 of 30 over all modules, 18 of 20 in control logic)
  PASS  goals        7 of 7 items passed, 0 s
  figures: ... synth_cells=84171 ... cell_area_um2=17682 power_mw=125.33
  SIGNOFF PARTIAL vmu_drain (not signed off): 6 passed

The four survivors over all modules and the two in control logic are those
of 1.3 (``v06-fix-survivors``): the load aligner's lane-1 byte, the
``core_seen`` reset, the order unit's lone lane-1 store and the store
aligner's queue register; the drained flag's retirement term and the
micro-TLB's entry 25 in control logic. The release's sign-off follows in
``r42-drain-signoff``.
