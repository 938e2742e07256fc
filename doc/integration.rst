Vicosa-VMU integration notes
============================

The ``vmu`` block is delivered as a routed hard macro, one per vector core.
It sits between the vector sequencer (north), the vector register file
(west), the L1 data cache's vector port (east), and the page-table walker,
the fabric's AHB-Lite bus, clocks, resets and scan (south). The port list
and the behaviour at the ports are in the page "Vicosa-VMU interface". This
page tells you what the chip level must provide so that the block works as
specified there.

Resets
------

``rst_n`` is the reset of the whole vector core clock domain, not of this
block alone. You must reset the sequencer, the register file's ports, the
data cache's vector port and the walker's port with the same ``rst_n``, so
that no request or response is outstanding across it. The block forgets
every request in flight, restores its 16 cache credits and drops any walk.
A cache that still owed a response or a credit, or a walker that still owed
a response, would leave the two sides counting differently.

``hresetn`` resets the fabric side (the AHB slave and the CSRs) and can be
asserted alone while the core runs. Both resets are active low, may be
asserted asynchronously and are synchronised inside the block, which
releases each one on its own clock edge two cycles after the input rises.
After a core reset the block fetches its configuration from the fabric side,
and until that has landed it accepts no issue, sends no request and answers
AHB accesses to core-domain registers with an error. The fetch needs
``hclk``, so keep ``hclk`` running while the core leaves reset, or the block
stays quiet until it runs.

Data cache port
---------------

================================  ===================================================================
rule                              what the cache must do
================================  ===================================================================
credits                           grant 16 request credits at reset and return one with ``dc_credit``
                                  for each request that it frees, before or after answering it
responses                         answer every request, reads and writes alike, exactly once and in
                                  request order, with the request's ``dc_req_tag``
order of effect                   perform the requests of this port in the order received, the second
                                  word of a pair after the first
word pairs                        serve any two 8-byte words, same bank included, pacing itself with
                                  credits
memory                            serve cacheable memory only. The block never sends a request for a
                                  page that the walker marks non-cacheable
errors                            report a failed word in ``dc_resp_err``. Errors on loads become
                                  precise access faults, errors on stores are counted and raise
                                  ``csr_irq``
================================  ===================================================================

Ordering between scalar and vector memory accesses is the sequencer's job. The
block keeps its own loads and stores in program order and never forwards store
data to a load. Before a scalar access to an address that a completed vector
store may have written, wait for ``seq_stores_drained``. Your cache must answer
a write only once it is performed, because that output counts answers.

Walker port
-----------

The walker takes one request at a time (``ptw_req_valid`` and
``ptw_req_ready``) and returns one response for it, carrying the VPN that
was walked. The block keeps at most one walk outstanding and ignores a
response whose VPN differs from its request. A superpage is entered as the
4 KB page that was walked. The walker reports a missing leaf with
``ptw_resp_fault`` and the page's cacheability with ``ptw_resp_cacheable``.
When the sequencer raises ``seq_tlb_inv`` during a walk, the block drops that
walk's response and walks again, so the walker need not cancel anything. The
walker port is reset with ``rst_n``.

Register map
------------

The AHB-Lite slave decodes 12 address bits, so give it a 4 KB window in the
fabric's map. Registers, their reset values and fields are listed in the
section "Control and status registers" of the interface page. Only 32-bit
accesses to word addresses are defined. Others, and accesses to unmapped
addresses, end with the two-cycle error response. Route ``csr_irq`` to the
interrupt controller as a level interrupt.

Clocks
------

=========  =========  ===================================================================
clock      frequency  notes
=========  =========  ===================================================================
``clk``    800 MHz    core clock, entering at the middle of the south edge
``hclk``   400 MHz    fabric clock, asynchronous to ``clk``, entering near the south-west
                      corner
=========  =========  ===================================================================

In scan shift both clocks run at 100 MHz. The insertion delay of the
``clk`` tree is about 273 ps at the slow corner (265 to 286 ps over the
registers) and that of ``hclk`` about 165 ps, and the hand-off timing models
give the exact figures. Every output is driven by a flip-flop and
every input reaches a flip-flop through a few gates, so the block's own share
of each boundary path is small. The chip must meet these budgets outside the
block, measured against the block's register clock:

=====================  =========  ========================
ports                  clock      outside the block
=====================  =========  ========================
``vrf_``               ``clk``    500 ps
``dc_``                ``clk``    560 ps
``seq_``               ``clk``    625 ps
``ptw_``               ``clk``    600 ps
``csr_``               ``hclk``   1.2 ns
=====================  =========  ========================

Ports were timed with a BUFx4 driver and a 5 fF load.

Outline, keep-out and pins
--------------------------

The block is a rectangle 1.5 times as tall as wide, 170.748 by 255.150 um
(core 168.588 by 252.990 um). The hand-off LEF gives the same outline.

A 15 by 15 um square at the north-east corner of the core is kept free for
the SoC's aging monitor, which you place next to the core there. The block
has no cells in it and no routing below M6, and no pin lies on its edges.
You may route M1 to M5 in it for the monitor.

======  ==========  =================================================================
edge    layers      ports
======  ==========  =================================================================
west    M4, M6      ``vrf_``, writes in the lower half, reads in the upper half
east    M4, M6      ``dc_``, responses low, requests high, none beside the keep-out
north   M5, M7      ``seq_``, west of the keep-out
south   M5, M7      ``ptw_``, ``csr_``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``,
                    ``scan_``
======  ==========  =================================================================

The block routes its signals on M2 to M7. M1 holds its cells' pins, and M1 and M2 its rails. M8 and M9 carry its power grid,
and its supply pins (VDD and VSS) are straps on M9. The static drop limit of
2.5% per rail covers this block alone. When you add the chip's own grid, the
limit is shared between the levels, because their drops add.

Scan
----

The block has eight scan chains of SDFH flip-flops, whose output is inverted.
Chains 0 to 6 hold the core-domain flip-flops, balanced within one flip-flop,
and chain 7 holds the fabric-domain flip-flops, so no chain crosses a clock.
Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. Hold ``scan_en`` high
to shift, with both clocks at 100 MHz, and low in functional mode, where
``scan_out`` carries no information. Clock gates take ``scan_en`` as their
test enable. The chain lengths are in the hand-off reports.

Hand-off views
--------------

The Makefile builds these from a clean checkout:

=========================  =================================================================
view                       contents
=========================  =================================================================
GDS                        routed layout of ``vmu``
LEF                        abstract with outline, pins, keep-out and obstructions
Liberty                    timing models at the aged slow corner and at the fast corner
netlist                    routed Verilog netlist
SPEF                       extracted parasitics of the routed block
SDC                        constraints for the ``func`` and ``shift`` modes
reports                    aging, transition and clock-layer targets, scan chains, static
                           drop
=========================  =================================================================

``make views`` writes the abstract, both timing models, the netlist (with and
without the physical cells), the SPEF and the SDC of each mode (``vmu.sdc``
and ``vmu_shift.sdc``) into ``build/vmu/views``.
Each timing model is written in a session with only its own corner loaded,
from the functional constraints without their driving cells, so the clock
port's driver is not counted into every arc. The models carry the cells'
delays without the grade's derates: apply the same derates (5% on-chip
variation and the aging factor) to the ``vmu`` instance at the chip level, as
the block's own sign-off does.

Each SDC view holds the constraints as the timer kept them after the clock
tree was built, in ps and fF. The port budgets are resolved to a register
clock pin near the mean clock arrival (``-reference_pin``), so the view needs
none of the files that the block's own constraints source, and the views
check fails on a view that sources or reads any file.

``make reports`` writes the aging, transition and clock-layer reports of the
routed block into ``build/vmu/final``, one for each mode, each ending with
its verdict.
