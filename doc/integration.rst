Vicosa-VMU integration notes
============================

The ``vmu`` block is delivered as a routed hard macro, one per vector core.
It sits between the vector sequencer (north), the vector register file
(west), the L1 data cache's vector port (east), and the page-table walker,
the fabric's AHB-Lite bus, clocks, resets and scan (south). The port list
and the behaviour at the ports are in the page "Vicosa-VMU interface". This
page tells you what the chip level must provide so that the block works as
specified there. Figures of release 1.5 measured on a layout come from run
``r49-flush-release``, those of 1.4 from ``r46-drain-release``, those of 1.3 from ``r39-fix-signoff``, those of 1.2
from ``r33-lp-signoff``, and those of 1.1
and 1.0 from ``r24-eco-signoff`` and ``r15-signoff`` unless another run is
named beside them.

Resets
------

What each reset does, and when it takes effect at the ports, is stated in
the section "Clocks, resets and scan" of the interface page. ``rst_n`` resets
the whole vector core clock domain, so you must reset the sequencer, the
register file's ports, the data cache's vector port and the walker's port
with the same signal. A cache that still owed a response or a credit, or a
walker that still owed a response, would leave the two sides counting
differently. ``hresetn`` resets the fabric side (the AHB slave and the CSRs)
and can be asserted alone while the core runs.

Bring the block up in this order:

#. Start ``clk`` and ``hclk``. Both must run while either reset is asserted
   or released, because each reset is synchronised in its own domain and
   reaches the other domain through the handshakes between them.
#. Assert ``rst_n`` and ``hresetn`` and hold both low for at least 16
   ``hclk`` cycles (32 ``clk`` cycles), which is what the reset run does.
#. Release them in either order. After a core reset the block loads its
   configuration from the fabric side, which needs ``hclk`` running and
   ``hresetn`` high.
#. Wait for ``seq_issue_ready`` before you issue. With both resets released
   together it rose 143 ``clk`` cycles later in the reset run, on the RTL and
   on the final netlist. Until then the block behaves as the interface page
   describes for a core reset.

A core reset alone takes steps 2 to 4 with ``hresetn`` left high and ``hclk``
running. A fabric reset alone needs no wait on the core side, where traffic
continues.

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

``hclk`` may stop between AHB transfers while no reset is asserted or
released. The core works on, and the register copies and ``SYNC_BUSY``
resume when it restarts.

Each clock drives a buffered tree, so the block's registers are clocked well
after its clock pins. The timing models carry each tree as arcs from the
clock pin to the earliest and the latest register, without derates. The
table gives them at a 20 ps transition on the pin, beside the sign-off clock
report's figures, which count a BUFx4 driving the pin and the block's
derates, taken midway between early and late arrival.

========  =======  ======  =====================  =============  =========  ===========
clock     release  corner  source                 earliest (ps)  mean (ps)  latest (ps)
========  =======  ======  =====================  =============  =========  ===========
``clk``   1.5      slow    clock report           283            294        309
``hclk``  1.5      slow    clock report           186            189        194
``clk``   1.4      slow    clock report           289            300        317
``hclk``  1.4      slow    clock report           188            191        196
``clk``   1.3      slow    timing model           244                       319
``clk``   1.3      fast    timing model           150                       197
``clk``   1.3      slow    clock report           284            298        314
``hclk``  1.3      slow    timing model           160                       183
``hclk``  1.3      fast    timing model           102                       116
``hclk``  1.3      slow    clock report           187            195        200
``clk``   1.2      slow    timing model           252                       326
``clk``   1.2      fast    timing model           156                       201
``clk``   1.2      slow    clock report           304            316        331
``hclk``  1.2      slow    timing model           162                       179
``hclk``  1.2      fast    timing model           103                       115
``hclk``  1.2      slow    clock report           187            190        193
``clk``   1.1      slow    timing model           223                       311
``clk``   1.1      fast    timing model           134                       187
``clk``   1.1      slow    clock report           275            285        308
``hclk``  1.1      slow    timing model           140                       151
``hclk``  1.1      fast    timing model           89                        97
``hclk``  1.1      slow    clock report           163            165        167
========  =======  ======  =====================  =============  =========  ===========

For 1.5 and 1.4 the table gives the clock report's figures only; read the arcs
from its timing models. The earliest ``clk`` arc of the models ends at the register files, which
are clocked ahead of the register mean on branches of their own
(specification, clock tree): 24.6 to 32.5 ps in 1.5, 17.0 to 66.3 ps in 1.4, 6.2 to 50.6 ps in 1.3, 15.9 to 54.1 ps in 1.2,
28 to 57 ps in 1.1.
The clock report's figures count registers only. Release 1.2's tree is
about 30 ps longer than 1.1's, because its registers sit behind 1,971
more clock gates; balance your clocks to the figures of the release that
you integrate.

Clock your registers that exchange data with the block at the block's mean
register clock, because the port budgets below are measured from it. The
transition at ``clk`` and ``hclk`` must stay within the specification's
80 ps for clock nets. The models do not carry that limit, and show the
150 ps of the buffer behind each clock pin instead.

Port timing
-----------

The block was signed off with these budgets outside it, measured from the
clock edge at its register nearest the mean clock arrival. An input may
change at any time from that edge to the budget after it. An output is valid
the budget before the next edge, which leaves that time to the path outside,
and the hold requirement outside is taken as 0.

================================================  =========  ============  ===========
ports                                             clock      functional    scan shift
================================================  =========  ============  ===========
``vrf_``                                          ``clk``    500 ps        2.5 ns
``dc_``                                           ``clk``    560 ps        2.5 ns
``seq_``                                          ``clk``    625 ps        2.5 ns
``ptw_``                                          ``clk``    600 ps        2.5 ns
``scan_en``, ``scan_in[6:0]``, ``scan_out[6:0]``  ``clk``    625 ps        2.5 ns
``csr_``                                          ``hclk``   1.2 ns        2.5 ns
``scan_in[7]``, ``scan_out[7]``                   ``hclk``   625 ps        2.5 ns
================================================  =========  ============  ===========

Ports were timed with a BUFx4 driver and a 5 fF load. ``rst_n`` and
``hresetn`` are synchronised inside the block, which bounds each by a maximum
delay of 1.25 ns from the pin to its first synchroniser stage and checks no
hold. Bound them the same way at the chip level. In shift mode they take the
2.5 ns budget of their clocks.

The timing models hold no budgets. They give each input setup and hold
constraints against its clock pin and each output a delay from its clock pin,
with the clock tree inside, so you time paths to and from the block as for
any cell. Because the registers are clocked about 250 ps after the pin, the
figures at the pins are shifted by the tree. At the slow corner
``seq_issue_valid`` needs 173 ps of hold at the pin with sharp edges, and
``seq_done_valid`` follows ``clk`` by about 513 ps into 5 fF. A path from or to a
register of yours clocked at the block's mean register clock meets these
constraints when it fits its budget. The models cover the functional mode
only, so time scan shift from the budgets above and the shift-mode SDC view.

Inside the block, hold at FF was signed off with +2.5 ps of slack in
release 1.5 (+2.1 ps in 1.4, +3.0 ps in 1.3, +2.6 ps in 1.2, +3.9 ps in 1.1), beyond the specification's 10 ps of hold
uncertainty, with the block timed alone and each clock pin driven by a
BUFx4. If you time the chip flat with the block's netlist and sign-off
parasitics, check hold inside the block at FF too. A slower edge at the
clock pin, or derates of your own on the block's tree, move its internal
hold by a few picoseconds, and the block has only those 2.1 ps to give.

Outline, keep-out and pins
--------------------------

The block is a rectangle 1.5 times as tall as wide, 170.748 by 255.150 um
(core 168.588 by 252.990 um). The hand-off LEF gives the same outline.
Coordinates below are from the block's origin at its south-west corner.

A 15 by 15 um square at the north-east corner of the core is kept free for
the SoC's aging monitor, which you place there. In the block it is a
placement blockage with routing blockages on M1 to M5, from
(154.668, 239.070) to (169.668, 254.070). No pin lies on its edges, and the
block's M6 to M9 power straps pass over it.

The abstract opens the keep-out to the die edge, so that you can reach it
from the north and the east. On M1 to M5 and on the threshold implant layers
(LVTN, LVTP, RVTN, RVTP, SLVTN and SLVTP) its obstructions cover the whole
die except the rectangle from (154.668, 239.070) to (170.748, 255.150), a
16.08 um square that adds the 1.08 um between core and die edge on those two
sides. M6 to M9 are obstructed over the whole die, the keep-out included, and
no via layer carries an obstruction. Place the monitor's cells and route its
wires on M1 to M5 inside that rectangle. Elsewhere every metal layer is
obstructed over the block, so the chip's wires pass around it.

======  ==========  =================================================================
edge    layers      ports
======  ==========  =================================================================
west    M4, M6      ``vrf_``, writes in the lower half, reads in the upper half
east    M4, M6      ``dc_``, responses low, requests high, none beside the keep-out
north   M5, M7      ``seq_``, west of the keep-out
south   M5, M7      ``ptw_``, ``csr_``, ``clk``, ``hclk``, ``rst_n``, ``hresetn``,
                    ``scan_``
======  ==========  =================================================================

Power
-----

The block routes its signals on M2 to M7. M1 holds its cells' pins, M1 and M2
its rails, and M5 to M9 its straps. Its supply pins are 16 VDD and 16 VSS
straps on M9, 1.6 um wide at a 10.8 um pitch, running from y = 1.071 to
254.079 um. The VDD straps start at x = 5.58 um, and each VSS strap lies
2.6 um west of a VDD strap. The block's drop was found with ideal supplies on
every strap, so connect every strap of both rails.

The specification's static drop limit of 2.5% a rail, judged at the typical
corner's 0.7 V and the workload's power, is shared between the block and the
chip, because their drops add. The block keeps the share that it used, and
the chip's grid may drop the rest between its supply and these pins:

=====  =========================  ===================
rail   drop in the block          left for the chip
=====  =========================  ===================
VDD    1.94% (13.5 mV)            0.56% (3.9 mV)
VSS    1.82% (12.7 mV)            0.68% (4.8 mV)
=====  =========================  ===================

The block's worst drop lies at the first micro-TLB register file near the
south edge. Releases 1.2 and 1.3 drop the same, 1.93% and 1.82%, at
123.3 and 125.5 mW, and 1.4 and 1.5 drop 1.93% at their worst rail at 124.3
and 124.2 mW.

The block's power is the sign-off power check's, at TT on the functional
workload: 137.41 mW for 1.1, 123.30 mW for 1.2, 125.55 mW for 1.3,
124.32 mW for 1.4 and 124.16 mW for 1.5, of
which the register files take 106.0 to 106.1 mW in each (84.4 mW that their Liberty gives and 21.6 mW
that the specification states for them). In shift, at 100 MHz on both
clocks with every input and register output toggling on half the clocks,
1.2 draws about 24.9 mW of cells and register-file Liberty power and the
register files' stated 21.6 mW, about 46.5 mW in all (``make
lp-shift-power``, an estimate without a simulated shift workload). Budget
the chip's supply for the functional figure.

Register files
--------------

The block holds 19 register files with separate read and write ports on
``clk``: 17 of 64 by 64 bits in the load and store buffers and two of 32 by
46 bits in the micro-TLB. From release 1.1 the micro-TLB uses the data read
in a cycle in which another row of the same register file is written. A
register file that replaces these must therefore return a row's stored data
when another row is written in the same cycle. Where it does not, the page
check must go back to release 1.0's re-read after every refill, as the
specification's page check section says.

Scan
----

The block has eight scan chains of SDFH flip-flops, whose output is inverted,
so a chain of odd length returns the data that it shifts inverted. Chain ``n``
runs from ``scan_in[n]`` to ``scan_out[n]``, and no chain crosses a clock.
Shift as the interface page describes, with ``scan_en`` high. Clock gates
take ``scan_en`` as their test enable.

======  ========  ===========  ==========================
chains  clock     flip-flops   ``scan_out`` against input
======  ========  ===========  ==========================
0, 1    ``clk``   3,248 each   not inverted
2       ``clk``   3,247        not inverted
3 to 5  ``clk``   3,247 each   inverted
6       ``clk``   3,247        not inverted
7       ``hclk``  752          not inverted
======  ========  ===========  ==========================

The chains are stitched by location after a first placement, so a later
layout can move flip-flops between chains 0 to 6, which stay within one
flip-flop of each other. From release 1.2 they are stitched again after the
clock tree, leaf by leaf, with the same lengths and the same inversion as in
1.1, and the 1,971 clock gates that synthesis made from register enables
take ``scan_en`` as their test enable too, so that shift clocks every
register. The table gives release 1.5, whose flush adds 2 flip-flops to
1.4. In 1.4 chains 0 to 5 hold 3,247 flip-flops each (inverted), chain 6
holds 3,247 (not inverted) and chain 7 holds 752 (not inverted); its store
hold added 1,008 flip-flops to 1.3. In 1.3 chains 0 to 5 hold 3,103 flip-flops each
(inverted), chain 6 holds 3,103 (not inverted) and chain 7 holds 752 (not
inverted). In 1.1 and 1.2, chains 0 to 2 hold 3,083 flip-flops each (inverted), 3 to 6
hold 3,082 (not inverted) and chain 7 holds 751 (inverted). The scan flush
of the final netlist passes on every chain.

Hand-off views
--------------

The Makefile builds these from a clean checkout:

=========================  =================================================================
view                       contents
=========================  =================================================================
GDS                        routed layout of ``vmu``
LEF                        abstract with outline, pins and obstructions, open over the
                           keep-out
Liberty                    timing models at the graded slow corner and at the fast corner
netlist                    routed Verilog netlist
SPEF                       extracted parasitics of the routed block
SDC                        functional-mode constraints as the block was signed off
reports                    aging, clock transition and clock-layer targets, scan chains,
                           static drop
=========================  =================================================================

``make views`` writes the abstract, both timing models, the netlist (with and
without the physical cells), the SPEF and the SDC of each mode (``vmu.sdc``
and ``vmu_shift.sdc``) into ``build/vmu/views``. For release 1.1, ``make
eco`` writes the same views of the ECO'd block into ``build/vmu_eco/views``
and its GDS to ``build/vmu_eco/final/vmu_final.gds``. Take them after ``make
signoff-eco``, which writes the timing models again on the sign-off
parasitics. The outline, the pins and the clock tree of 1.1 are those of
1.0, so the abstract and the clock insertion to balance to are unchanged.

Release 1.5 replaces every view of 1.4 in the same way: ``make flush``
writes them into ``build/vmu_flush/views`` and the GDS to
``build/vmu_flush/final/vmu_final.gds``, and ``make signoff`` writes the
timing models again on 1.5's sign-off parasitics. Its outline, pins and pin
shapes are those of 1.1. Its fast timing model reads setup at the inputs up
to 2.2 ps below the block, 0.2 ps more pessimistic than the model check
allows; hold and the slow model are within the check's margins.

Release 1.4 replaced every view of 1.3 in the same way: ``make drain``
writes them into ``build/vmu_drain/views`` and the GDS to
``build/vmu_drain/final/vmu_final.gds``, and ``make signoff`` writes the
timing models again on 1.4's sign-off parasitics. Its outline, pins and pin
shapes are those of 1.1.

Release 1.3 replaced every view of 1.2 in the same way: ``make fix``
writes them into ``build/vmu_fix/views`` and the GDS to
``build/vmu_fix/final/vmu_final.gds``, and ``make signoff`` writes the
timing models again on 1.3's sign-off parasitics. Its outline, pins and pin
shapes are those of 1.1 too.

Release 1.2 replaced every view of 1.1. ``make lp`` writes them into
``build/vmu_lp/views`` and the GDS to ``build/vmu_lp/final/vmu_final.gds``;
take them after ``make signoff``, which writes the timing models again on
1.2's sign-off parasitics. The outline, the pins and their shapes are those
of 1.1, which ``make lp-checks`` compares in the abstract, so the chip's
floorplan and routing to the block stand. The clock tree, the timing models,
the netlist and the SPEF are new, and so is the clock insertion to balance
to (see "Clocks").

Timing models
~~~~~~~~~~~~~

``vmu_slow`` is written with the kit's SS libraries (0.63 V, 100 C) and
``vmu_fast`` with its FF libraries (0.77 V, 0 C), both as the grade left
them, each in a session with only its own corner loaded. Each reads the
parasitics that sign-off extracted from the same layout at its corner, so
that the model times the block as sign-off did. Both are written from the
functional constraints without their driving cells, so that no pin counts a
driver that the chip adds again. The two models carry the derates alike:

=====================================  =================================================================
part of the model                      derates
=====================================  =================================================================
clock-to-output and clock tree arcs    none, the cells' and wires' delays as the libraries give them
setup and hold checks at the inputs    the block's: 0.95 early on cells and wires, 1.05 late on wires,
                                       1.1025 late on cells (5% OCV times 5% aging), and 0.90 early and
                                       1.155 late on the register files, whose views are typical only
clock uncertainty                      none (inside the block 38 ps on ``clk`` and 75 ps on ``hclk``
                                       for setup, 10 ps for hold)
transition limits                      150 ps on every pin, the grade's limit for data pins, which
                                       replaced the kit's 320 ps (its 80 ps on clock pins holds inside)
=====================================  =================================================================

Apply your derates to the ``vmu`` instance's delay arcs as to any cell. For
the grade that is 0.95 early and 1.1025 late. Leave the checks as they are,
since they carry the block's derates already. The delay that the slow model
gives ``seq_done_valid`` is the block's without derates, not the derated one,
while its setup on ``seq_issue_valid`` is the derated figure. In
``r12-signoff`` these were 503.7 ps against 552.9 ps derated, and 80.7 ps
against 39.9 ps without derates.

With these derates, a BUFx4 driving every input and 5 fF on every output, as
the block was signed off, and your registers clocked at the block's reference
register, the models give these worst slacks at the ports of the
``r15-signoff`` layout:

=====  ==================  ====================  ==========  =============
model  slack               worst port            model (ps)  sign-off (ps)
=====  ==================  ====================  ==========  =============
slow   setup at an input   ``ptw_resp_valid``    143.8       142.8
slow   hold at an input    ``scan_in[1]``        24.6        23.8
slow   setup at an output  ``dc_req_data[78]``   236.7       242.6
slow   hold at an output   ``dc_req_data[132]``  104.9       104.8
fast   setup at an input   ``ptw_resp_valid``    356.6       357.1
fast   hold at an input    ``scan_in[1]``        3.8         3.9
fast   setup at an output  ``scan_out[6]``       399.1       403.6
fast   hold at an output   ``vrf_wr_be[53]``     46.3        46.4
=====  ==================  ====================  ==========  =============

The models agree with sign-off within 1 ps at the inputs and in hold at the
outputs. They differ from it on purpose in two ways:

- Setup at an output reads 4.5 to 5.9 ps short. Your late derate of 1.1025
  acts on the whole clock-to-output arc, wires included, which the block
  derated by 1.05 only, and that accounts for 4.3 to 4.5 ps.
- A model counts no driver at any pin, the clock pins included, so your
  timer adds your own. The BUFx4 that the figures above count adds 2.0 to
  2.5 ps ahead of each clock pin at FF, and 5.0 ps at ``seq_issue_ieew[1]``,
  which loads 10 fF inside the block. A weaker driver shifts the figures by
  its own delay.
- A model's pin is one lumped capacitance. Inside the block, ``hclk`` runs
  from its pin over a long wire to the first clock buffer, and the wire's
  resistance hides part of that capacitance from the driver. The same BUFx4
  therefore reaches the model's ``hclk`` pin 2.2 ps (early) and 2.5 ps (late)
  later at SS, and 2.1 and 2.4 ps later at FF, than it reaches the block's.
  On ``hclk`` paths your timer reads up to 2.2 ps more hold at an output and
  up to 2.5 ps less hold at an input than sign-off did, with setup shifted
  the other way. Keep 2.5 ps of hold margin on the ``csr_*`` ports. The
  ``clk`` pin drives its first buffer over a short wire, and moves by
  0.1 ps at most.
- The same holds at the data inputs. An input whose net runs far inside the
  block is reached later at the model's pin than at the block's: in release
  1.5 by up to 2.9 ps at FF and 3.3 ps at SS (``seq_issue_emul[1]``), and by
  2.6 ps at ``seq_kill_valid``, which loads 11.5 fF. Your timer therefore
  reads up to that much less setup and more hold at such an input than
  sign-off did. Keep 3.3 ps of hold margin at the inputs, on top of the
  2.5 ps above at the ``csr_*`` ports.

The reference register is the one nearest the mean clock arrival. Hold is
judged from its early arrival and setup from its late one, as sign-off reads
the budgets, at the inputs and at the outputs alike.

``make check-models`` repeats this comparison after ``make views``. It times
each model on an instance in a small wrapper, and the block itself, on
sign-off's parasitics with the same constraints and each budget stated as a
delay from the clock edge. It measures how much later the driver reaches
each clock pin of the model than the block's, prints that shift, and takes
it out of the model's slack on the paths that the clock launches or
captures, since it belongs to the top and not to the model's arcs. It does
the same at each input pin, on the edge of the model's worst path there,
and fails when any input's shift lies outside -0.5 to +5 ps, since a larger
one would be a wrong pin capacitance in the model. It then
fails when a model's slack differs from the block's by more than 2 ps, or
reads more than 6 ps less in setup at the outputs, on the model's worst port
of each kind or on the block's. The models
agree with the block within 0.4 ps apart from the derate above, and the
check's timing of the block agrees with sign-off within 0.2 ps at FF and
1.7 ps at SS, where the two timers pick different registers as nearest the
mean. On release 1.5 the models agree with the block within 0.5 ps once both
shifts are taken out. ``make test-models`` shows the check failing on a fast
model whose hold checks read 5 ps short, and on one whose ``seq_kill_valid``
pin has four times its capacitance.

The views take sign-off's parasitics from ``build/signoff/vmu/parasitics``
(set ``VIEWS_PARASITICS`` for another folder). Where these are missing or
older than the layout, the views are written on the layout tool's own
extraction, which differs from sign-off's, and the model check fails. Release 1.0's models
were written so, and against the block on sign-off's parasitics they read
4.8 ps (fast) and 7.3 ps (slow) more hold at ``scan_in[1]`` and up to 15.9 ps
less setup at an output. Replace them. ``make signoff`` writes the views
before the sign-off command runs, so run ``make views`` and ``make
check-models`` again after it.

Each SDC view holds its mode's constraints as the block was signed off, in
ps and fF: clocks, uncertainties, the case analysis of ``scan_en``, port
budgets, exceptions, drivers, loads, derates and transition limits. Each
budget names the register nearest the mean clock arrival as its reference
pin, so the view needs none of the files that the block's own constraints
source, and the views check fails on a view that sources or reads any file.
Use them to time the block alone from its netlist and SPEF views. Note that
timers differ at an output whose delay names a reference pin: sign-off's
takes the pin's late arrival for setup and its early one for hold, and the
layout tool's the opposite with the common clock path removed, which reads
21 ps less slack at FF on ``scan_out[6]``.

``make reports`` writes the aging, transition and clock-layer reports of the
routed block into ``build/vmu/final``, one for each mode, each ending with
its verdict. The transition report judges every pin of the clock network
against the specification's 80 ps at SS. Data nets are judged against 150 ps
by sign-off's electrical check, whose slew items give the worst pin of each
mode and corner (106.8 ps at SS in ``r15-signoff``), and the report names
that check in its output.
