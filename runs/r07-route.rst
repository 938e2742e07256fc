r07-route: first routing passes
===============================

Routing became a flow stage (``flow/route.tcl``, ``flow/final.tcl``) in a
series of runs on the clock-tree database of commits bb3fe43 to 28cae1c,
each started again from the stage that changed. None of them reached the
final stage. What each one stopped on, and the change that followed:

=====  ===========================================================  ===========================================================
try    stopped on                                                   change
=====  ===========================================================  ===========================================================
1      filler placement: no filler for the LVT implant              fill of every threshold's own kind
2      5,775 um of 64 trunk nets tapered: no via as wide as a       trunk rule at the layers' own width, double spacing
       doubled M6 or M7 wire
3      the router's note that no step holds the M5 density rule     message allowed: density belongs to metal fill and the
                                                                    sign-off DRC deck
4      check_antennas: the technology LEF has no antenna rules      antenna step removed from the stage
5      12 unconstrained endpoints and 9 clock pins over 80 ps       unread input bits allowed by exact count; slew repair with
                                                                    margin on the global route
6      setup repair after the routed hold buffers swapped the       setup repair left out: the tree's slack (+46 ps) stands
       threshold of 16,053 cells, and setup fell to +13.6 ps
7      clock transition up to 100 ps on two upper nets that         register-file lift reworked, three ways (below)
       carried the lifted register-file leaves
8      two M5 end-of-line markers at the pins of the third          macro origins on the 48 nm M5 track pitch; rerouting
       north-row macro; rerouting the two nets left them open       the marked nets dropped
9      one M1 corner-spacing marker, and make removed the routed    the stage keeps its database and reports the markers; the
       database with the failed run                                 sign-off routing check judges them
=====  ===========================================================  ===========================================================

Detailed routing took 44 to 320 s on 8 threads and up to 4.6 GB.

Register files ahead of the register mean
-----------------------------------------

The plan clocks the register files about 40 ps ahead of the registers
(design review B3 and B4). With a register file's two 25 fF clock pins on a
leaf of their own, a whole stage earlier is the only tap, and the upper tree
nets are few and long.

==============================================  ==============================  ==========================
lift                                            register files ahead            worst clock transition
==============================================  ==============================  ==========================
leaf fed from the net above its parent          29 to 41 ps (rclk only)         93 to 100 ps routed
clock pins moved to the net feeding the leaf    -105 to 6 ps                    (not routed)
leaf fed from the nearest net one stage         8 of 19 found one, -46 to       91 ps placed
earlier, one leaf a net                         46 ps
none (tree builder's leaves)                    -12 to -1 ps                    under 80 ps
==============================================  ==============================  ==========================

The flow keeps the tree builder's leaves, and hold repair covers the
register files' inputs. The 40 ps target stays open in ``signoff/pending``.
