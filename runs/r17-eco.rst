r17-eco: release 1.1 functional ECO
====================================

Release 1.1 changes one register's next state. In 1.0, ``u_utlb.fresh_q``
was cleared after every refill, so every lane at P4 read its entry data
again, and a hit that reached P4 in the cycle after another page's refill
took eight cycles. In 1.1 it is cleared only when a lane that needs its
lookup at P4 takes the refilled page there (``eco/rtl.patch``). The change
went into the released routed database as an ECO, not as a new layout.

How it was built
----------------

``make CPUS=8-14 eco`` ran on a clean clone of 2054d2c, after
``make CPUS=8-14 route views`` had rebuilt release 1.0 in 16 minutes. The
1.0 final DEF is byte for byte the one of ``r15-signoff``, with the same
slack (func +32.6 and +6.0 ps, shift +647.1 and +6.0 ps) and no router
marker. The ECO then took these steps:

1. Synthesis of the patched RTL: 101,848 cells (the released netlist has
   102,882), because the synthesis restructures more than the change.
2. Comparison of the released layout's netlist with the new one, register
   by register with scan held off. The first difference is
   ``u_utlb.fresh_q``'s data input, and nothing else differs.
3. Cone copy (``scripts/eco_cones.py``). The register's fan-in cone is
   copied from the new netlist back towards the registers, and it stops at
   every net for which the released layout holds an equal net. A net is
   taken as equal only when a SAT proof over both cones says so. A
   candidate found by random simulation alone is not enough, because the
   change itself differs only when a refill meets an equal page. 35 nets
   were reused, 25 candidates were disproved, and 26 cells were carried,
   14 of them inverters. They are one lane's compare of its P4 page with
   the refilled page (the layout held the other lane's), the need and
   refill terms, and the register's new input.
4. A second comparison found the patched netlist equal to the new one.
5. ``flow/reroute.tcl`` on the released database. The fill was taken out,
   the 26 cells were placed among the cells they connect to, every other
   cell was locked, and the new cells were legalised. The 62 nets whose
   pins changed lost their wires and were routed again. No marker was
   left.
6. The post-route repair stage. It found 8 pins over the slew limit at the
   slow corner, where 1.0 had none. It resized
   ``_128592_`` (INVx1 to INVx2) and ``_166644_`` (AO21x1 from RVT to
   SLVT), and rerouted 6 nets.
7. Final database, GDS, views and target reports as for 1.0.

::

    patch: round 1, comparing build/vmu/final/vmu_final.v with build/vmu_eco/synth/vmu_synth.v
    eco_diff: differs at u_utlb.fresh_q$_SDFF_PP0_:data
    eco_cones: 26 cells carried, 35 bits reused by proof, 25 candidates disproved
    patch: round 2, comparing build/vmu_eco/patch/vmu.v with build/vmu_eco/synth/vmu_synth.v
    eco_diff: equivalent
    reroute: 26 cells added, 0 removed, 62 nets rerouted
    reroute: 0 router markers left
    eco: before: slow corner, worst setup slack 32.6 ps, worst hold slack 25.4 ps, 8 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: 0 cells inserted, 0 removed, 2 resized, 0 moved
    eco: 6 nets rerouted
    eco: after: slow corner, worst setup slack 32.6 ps, worst hold slack 25.4 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    timing: final func: worst setup slack 32.6 ps, TNS 0.0 ps, worst hold slack 6.0 ps
    timing: final shift: worst setup slack 647.1 ps, TNS 0.0 ps, worst hold slack 6.0 ps

The changed register's own paths have room: on the final extraction,
``u_utlb.fresh_q`` meets setup with +178.9 ps at the slow corner (from the
micro-TLB register file's read data through the parity check, the hold and
the P4 need) and hold with +84.9 ps at the fast corner.

The ECO took 6 minutes from the start of synthesis to the final database,
and ``make eco`` took 11 minutes with the GDS and the views. A second build from
another checkout gave a byte-identical final DEF.

Before and after
----------------

=================================  ==================  ==================
figure                             1.0 (r15-signoff)   1.1 (this run)
=================================  ==================  ==================
cells added by the ECO             -                   26
cells removed                      -                   0
cells resized                      -                   2
cells moved                        -                   0
nets rerouted                      -                   67
setup, func, SS aged               +32.6 ps            +32.6 ps
hold, func, FF                     +6.0 ps             +6.0 ps
setup and hold, shift              +647.1, +6.0 ps     +647.1, +6.0 ps
pins over the slew limit           0                   0
router markers                     0                   0
longest micro-TLB hit              8 cycles (1)        7 cycles
=================================  ==================  ==================

The cell and net counts are the sign-off command's frozen figures, which
count the post-route repair with the patch (62 nets from the patch, and 5
more from the repair). (1) With the counting probe of release 1.1: the
``tlb`` run on the 1.0 RTL fails with 242 hits of 8 cycles. The 1.0 probe
left that cycle out and reported 7.

Frozen check
------------

The sign-off command's frozen check compares the final layout with the
released one. It keeps the pins, their order on each edge, the outline and
the clock tree, and it passed all four with no change. The ECO adds no
register, so nothing is listed under ``except``, and ``u_utlb.fresh_q``
keeps its scan cell and its place on its chain. The scan flush and the
four-state reset run passed on the ECO'd netlist.

::

    PASS  frozen       4 of 4 items passed
            pass pins: 0 changes
            pass pin_order: 0 changes
            pass outline: 0 changes
            pass clock_tree: 0 changes
    figures: cells_added=26 cells_removed=0 cells_resized=2 cells_moved=0 nets_rerouted=67

Not run or not checked
----------------------

The fill and decoupling cells around the new cells were placed again, which
the frozen check does not count. The new cells' names (``eco11_cell_*``)
carry no unit name, so the layout picture draws them grey. The page-check
figure does not come from the sign-off command, because its bench may not
bind the probe into the design. It comes from ``make eco-bench``, and the
sign-off pending list says so.
