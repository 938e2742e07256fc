r08-route: first routed design
==============================

The first run through routing, extraction and the layout stream, on the RTL
with the smaller load buffer (synthesis 103,112 cells) and the flow of commit
bf73c30. It was built in a clean build folder from synthesis up, and the
routing stage was then repeated on the same clock-tree database as the
stage's own run-end checks were narrowed (commits fd5a148 to bf73c30).

The die shrank with the load buffer to 170.75 x 255.15 um (core 168.59 x
252.99 um) at the same 48% starting utilization. Global routing left 68
tracks over the adjusted capacity on 67 gcell edges, all with free tracks,
most on M6 over the north macro row, where the sequencer's pins reach the core
across the macros. Detailed routing took 146 s on 8 threads (4.2 GB) and
left no marker.

::

    route: global route, worst setup slack 34.4 ps, worst hold slack 2.4 ps
    route: after repair, worst setup slack 34.3 ps, worst hold slack 7.3 ps
    route: 0 router markers left
    timing: final func: worst setup slack 43.9 ps, TNS 0.0 ps, worst hold slack 7.1 ps
    timing: final shift: worst setup slack 541.2 ps, TNS 0.0 ps, worst hold slack 7.1 ps

Timing is the flow's own, with the extracted SPEF at the graded slow corner
(setup) and at the slow and fast corners (hold). The worst setup path is in
the address generator (``u_seq_if.queue_q[85]`` to ``u_agu.addr_b_q[63]``).

The clock report (``make clock-report``, extracted parasitics, slow corner):

=======================================  ====================  ==========
item                                     measured              target
=======================================  ====================  ==========
clk insertion min / mean / max           264 / 271 / 284 ps    none
clk skew over the registers              19.6 ps               none
hclk insertion min / mean / max          170 / 171 / 173 ps    none
worst clock transition                   58.1 ps               80 ps
trunk nets off M6 and M7                 0 of 102              0
SLVT share of cells                      7.4%                  25%
register files ahead of register mean    -9.2 to +1.0 ps       0 to 80 ps
=======================================  ====================  ==========

Fifteen register files fail the report's own bound, because the flow keeps
the tree builder's leaves (see ``r07-route``). Hold repair added 7,468
buffers after the tree, 322 in shift mode and 1,086 on the global route.

The scan flush of the final netlist passes on all eight chains (3,081 or
3,080 flip-flops on chains 0 to 6, 751 on chain 7, 256 of 256 bits each), and
the four-state reset run keeps all ten control outputs known on the RTL and
on the final netlist.
