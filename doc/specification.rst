Vicosa-VMU specification
========================

Vicosa-VMU (level ``vmu``) is the vector load/store unit of the application
processor's vector core. It takes decoded vector loads and stores from the
vector sequencer, translates and checks the page of every element, moves data
between the vector register file and the L1 data cache, and retires elements
in order so that exceptions are precise. The SoC has one unit per vector
core, four in all. The block is one flat level in ASAP7, closed at 800 MHz at
the automotive grade 2 corner (SS, 0.63 V, 100 C, 5% OCV and a further 5%
late derate for fifteen years of aging, hold also at FF). It holds about
50,000 standard cells and 19 SRAM macros.

What is seen at the ports and registers is defined in the page "Vicosa-VMU
interface". This page describes how the unit produces it, how big it is and
how it is laid out. The ordering rules follow the reference discussion "Re:
Vector Memory Ordering" on the RISC-V vector extension list, which is cited
below by its title.

Accesses
--------

VLEN is 512, so a register row and a cache line are both 64 bytes. An
instruction has at most 512 elements (EEW 8 at EMUL 8).

====================  ==================================================  ======================================  =====================
class                 instructions                                        address generation                      commit entries
====================  ==================================================  ======================================  =====================
unit-stride           vle, vse (EEW 8 to 64), vleff, vlm, vsm,            one 64-byte line a cycle                one a line
                      whole-register loads and stores
strided               vlse, vsse                                          two elements a cycle                    one an element
indexed               vluxei, vloxei, vsuxei, vsoxei                      two elements a cycle                    one an element
segment               unit-stride, strided and indexed segment            one field a cycle                       one a field, in
                      accesses, 2 to 8 fields                                                                     segment order
====================  ==================================================  ======================================  =====================

A segment access is taken whole. Its fields are generated segment by
segment, field by field, on lane 0 of the element path, so commit sees them
in segment order and vstart counts segments. Two fields of one segment go to
different registers at the same byte offset, which is the same load buffer
macro in two different rows. A macro has one write port, so the two fields
cannot be written in one cycle. Segment stores read their fields from
different registers too, and the register file has one read port. Segment
accesses therefore run at one field a cycle. Plain strided and indexed
elements are paired on lanes 0 and 1 only when they do not fall in the same
macro in different rows, and consecutive elements never do.

An element whose address is not a multiple of its size raises
address-misaligned, so no element crosses a line or a page. Inactive
elements (masked off, below vstart, at or above vl) make no access and raise
nothing. A unit-stride line with no active byte is still generated, marked
as making no access, so that the load rotator flushes its carry. Virtual
addresses are Sv39 and physical addresses 40 bits. The micro-TLB holds 4 KB
pages only, and a superpage from the walker is entered as the 4 KB page that
missed. PMP has 4 KB granularity, so one check per page covers every element
on it, as the reference discussion notes in the reply on checking earlier
elements for traps ("the checks only need to be done once/page"). A page
that the walker marks non-cacheable raises an access fault, because the
cache port serves cacheable memory only.

Units
-----

Each unit is one module in its own file. The planned sizes assume 256
tracked elements and are replaced by the first synthesis (see
`First synthesis`_).

=================  ===============================================================================  ==============
module             function                                                                         planned cells
=================  ===============================================================================  ==============
``vmu_seq_if``     two-entry issue queue with the decoded fields, instruction table of              3,000
                   completion state for 24 instructions, in-order completion, kill
``vmu_agu``        line generator, strided and indexed pair generator, segment field stepping,      3,000
                   misalignment and canonical checks, page check pipeline control
``vmu_index``      index rows, two indices a cycle at index EEW 8 to 64, register-file read         1,000
                   arbiter
``vmu_utlb``       32 entries fully associative, tags in flip-flops with two compare ports,         7,000
                   entry data with parity in two 32x46 macros, refill, invalidate
``vmu_pmp``        core-domain copy of 16 PMP entries, two page checks a cycle                      4,500
``vmu_dc_req``     request formation, credit counter, response FIFO of 16, tags                     2,500
``vmu_order``      a load waits while an older undrained store overlaps its line, a store entry     4,000
                   on the page of a load in flight waits for it
``vmu_ld_align``   load byte rotator with a one-line carry, element pair placement                  5,500
``vmu_ldb``        load buffer, 64 rows in eight 64x64 macros, rows to the register file            2,000
                   with enables from the elements
``vmu_st_align``   store byte rotator with a one-row carry, element pair placement                  5,500
``vmu_sb``         store buffer, 64 entries, eight data macros and one byte-enable macro, drain     6,500
``vmu_commit``     tracking table of ``COMMIT_ELEMS`` entries, in-order retirement of up to eight   9,000
                   entries a cycle, lowest fault, vstart and vl trimming, drain pointer
``vmu_csr``        AHB-Lite slave, control, PMP and error registers, counters, crossings            3,000
wrappers           ``vmu_ram_64x64``, ``vmu_ram_32x46``, ``vmu_icg``, ``vmu_sync``
total                        about    56,500
=================  ===============================================================================  ==============

The commit unit is about 2,500 cells fixed and about 25 cells an entry.
``COMMIT_ELEMS`` moves the size most (256 planned, 128 to 512 accepted). With
fewer entries long gathers stall issue sooner. The instruction table holds
completion state only, because address fields are needed only until address
generation ends. About 20 cycles pass from issue to completion for a
one-line load at a 4-cycle cache hit, so 24 entries let back-to-back LMUL 1
loads move one line a cycle.

Page check pipeline
-------------------

A page check takes seven cycles from address in to commit status on a
micro-TLB hit. Both lanes run side by side.

=====  =======================================================================
stage  work
=====  =======================================================================
P1     address register, misalignment and canonical check
P2     tag compare against 32 entries, hit vector registered
P3     hit index encoded onto the data macro read address
P4     macro data (PPN, permissions, parity), permission check, physical address
P5     PMP address compare of the physical page against 16 entries
P6     PMP priority, fault cause and priority (misaligned, page fault, access fault)
P7     record to commit and the data paths, cache request for a passed load
=====  =======================================================================

A request goes to the cache only after its element has passed, so a faulting
element never reaches memory. After the first fault of an instruction, its
later records leave P7 marked as making no access, so they send no request
and take no store buffer entry. The pipe is in element order, so the first
fault seen at P7 is the lowest one.

On a miss, or a parity error in the entry data, the missing lane holds P1 to
P4 while P5 to P7 drain. One walk is sent, the entry is refilled, the held
lanes pick up the new entry, the macro is read again and the pipe moves on.
The refill never chooses an entry that a lane in P3 or P4 is using, and a
lane entering P3 drops its hit on the entry being refilled. It writes the
lowest-numbered invalid entry that no such lane uses. When there is none, it
writes the entry under a round-robin pointer if no lane uses that entry, and
otherwise waits a cycle. The pointer moves on by one in every cycle in which
a refill is pending and no invalidate drops it, whether the refill writes or
waits. A testbench probe holds every refill to this rule. A lane that reads
entry data with a parity error clears that entry's valid bit at the end of the
same cycle, and its walk is sent one cycle later, so the refill can never
enter a second entry for the page and at most one valid entry ever matches a
page. This holds when both lanes read the bad entry in one cycle and when the
clear falls in the cycle of another page's refill. Assertions check that no
lookup matches two valid entries and that no refill enters a page that a valid
entry holds. Holding the lanes instead of squashing and rewinding saves the address
generator from keeping the context of every instruction between it and P4
(up to five one-line instructions). Nothing of this is visible outside the
pipe, and P7 sees bubbles. A walker fault is kept in a one-entry fault
register that answers as a page fault for its VPN, and is never written into
the entry macros. An invalidate clears every entry and the fault register,
and marks an outstanding walk stale, so its response is dropped and the
element is walked again. An invalidate in the same cycle as a walk response
counts as arriving during the walk.

The commit table and store buffer are reserved by credit counters when a
record enters P1, so P7 never finds them full. A record that makes no store
buffer entry returns its credit at P7.

The seven cycles run from the clock edge that loads the P1 address register
to the edge at which the commit unit takes the record from P7. They leave out
the cycles in which P7 waits for the data paths (a cache credit, a response
FIFO slot, an older overlapping store or store buffer space) and in which P1
to P3 wait behind an older element's lookup.

The check can also be timed at the ports. With the address generator idle,
the P1 address register of an instruction's first element loads at the
second edge after the edge that takes the instruction at the issue port. A
load's cache request is registered at the edge at which its record leaves
P7, when a cache credit is free and no store is draining. A lone one-line
load that hits therefore registers its request nine edges after its issue,
and its page check is that count less two.

In the cycle after a refill, a lane that took the new entry at P4 reads the
entry data again, because its read in the refill cycle went to another row.
That lane missed at its tag compare, so the cycle is part of its miss. A hit
on any other entry keeps the data that it read in the refill cycle, since
the refill never writes a row that a lane in P3 or P4 uses, and takes seven
cycles like any hit. The lane that takes the refill is one that needs its
lookup at P4 in the next cycle and whose page is the refilled one. This
relies on the register file returning a row's stored data when another row
is written in the same cycle, which its separate read and write ports give.
A register file without that property needs the re-read of release 1.0.

Release 1.0 read the entry data again on every lane after every refill. A hit
that reached P4 in the cycle after another page's refill (for example the
refill of a walk that had outlived a flush) then took eight cycles, and 4 of
about 35,000 hits over the twelve runs did. Release 1.1 re-reads only on the
lane that takes the refill.

The release 1.1 testbench binds a probe into the pipeline that holds every
hit to seven cycles, counting the cycle after a refill. A step is a hit when every lane
that needs a lookup matched an entry or the fault register at its tag
compare. The run ``tlb`` ends with two directed phases. In the first, 240 hits
reach P4 in the cycle after another page's refill. In the second, 90 lone
loads on a resident page are timed at the ports while the walk of a killed
load is answered 0 to 14 edges after their issue, so that some meet the
refill at P4. Each must take exactly seven cycles when no walk is answered
during it, and at most seven otherwise. This phase needs no probe, so the
sign-off testbench prints its figure. Over the twelve runs on the 1.1 RTL,
39,502 hits took at most 7 cycles, 249 of them in the cycle after another
page's refill, and the 90 loads timed at the ports took 7. On the 1.0 RTL
the run ``tlb`` fails: 240 hits of the first phase take 8 cycles, and 6 loads
of the second register their request ten edges after issue.

Data paths and commit
---------------------

Loads
~~~~~

A load record that passed its checks sends its request at P7 (a line, or a
word pair from the two lanes) when a credit and a response FIFO slot are
free and no older undrained store overlaps its line. The response FIFO
keeps each request's placement until its response comes back. The cache may
return a credit before the response. Unanswered reads stay bounded by the 16
places of the response FIFO and the one of the load aligner's event register,
17 in all, and unanswered writes by credits alone.

Responses return in order. The load rotator turns a unit-stride line by the
base offset and joins it with the carry of the previous line, so one full
register row is written into the load buffer each cycle under a byte mask.
The response tag carries the line's index in the instruction. The carry is
flushed as a partial row at the last line, at a line that makes no access and
whenever the next response is not the adjacent line, so no row waits for a
line that will never come. Strided, indexed and segment elements are taken
from their words and placed at their byte positions, two a cycle. A load
entry is done when its data is written, or at once when it faulted or makes
no access. A response error makes the entry an access fault. An error on
the first word of a pair drops the second element as well, because it lies
above the fault. Once a response of an instruction has had an error, the
aligner writes nothing more of that instruction and reports no further fault
for it until the flush that follows.

The load buffer keeps no record of which bytes were written. A row is sent to
the register file after the instruction has ended, with byte enables worked
out when it is sent from the instruction's element range (vstart to the end,
which is vl, the trimmed vl or the faulting element), its element layout
(eew, emul, nf) and the mask in v0. Every active element below the end has
been written by then, so the enables follow from the activity alone. The end
is needed because a word pair whose response has an error on one word still
writes the other word, which may lie above the end. In a trapped segment load
the fields of the faulting segment below the faulting field are written. The
mask comes from the address generator's copy of v0, which the sequencer keeps
unchanged while a reader of v0 is in flight, so the load buffer needs no read
of its own. A row with no enabled byte is read but not sent. A late response
into a freed row cannot leak into the next instruction, because only bytes of
that instruction's own active elements are ever enabled. A row can be written more than
once before it is sent, because loads may replay, which the reference
discussion allows in its list of considered rules (item 6, an element may be
accessed more than once for exception handling).

Stores
~~~~~~

A store record that passed makes a store buffer entry at P7 (a line, a word
pair or one element). The store rotator reads the rows from the register
file, turns them into line order with a one-row carry (or places a word pair
in bytes 0 to 15) and writes data and byte enables into the nine macros at
the entry's index. An entry keeps its kind, its first address and a two-bit
lane-valid in flip-flops, and the second word address of a pair in its data
macro 2. Commit finds store entries by their index, never by instruction id,
because an id can be reused while retired stores of its earlier owner still
wait to drain.

An entry drains to the cache only when every element in it lies below the
drain pointer, its data is written and it waits for no load (Ordering). This
follows the opening reply of the
reference discussion, which asks that every lower-numbered element has run
through the MMU and PMP before a higher-numbered store completes. Commit advances the drain pointer
only over entries that have passed their checks and, for loads, have their
data. The drain decision is a flip-flop that drives the read enable of all
nine store macros, so a lower fault found in one cycle blocks every macro in
that cycle.

Ordering
~~~~~~~~

The unit performs every access in element order, which meets both the
ordered scatter rule and the freedom given to other accesses in the
reference discussion's list of considered rules (items 1 and 3). A load
waits at P7 while an older undrained store overlaps its line, then reads the
stored data. A younger store never drains before an older load has been
performed, because the load retires only with its data and the cache
performs this port's requests in order. A load can still be killed after it
has retired, until it completes, and is then performed again, so a younger
store on its page waits in the store buffer until it has completed. Two
elements on one word are both performed, and a store's higher-numbered element wins. Overlapping strided
stores are performed in that order and do not trap (the list's item 2 is not
taken).

The order unit keeps a line range for each of up to four undrained store
instructions, from the lowest to the highest line that the instruction's
accessing lanes put into the store buffer. A load lane waits when its line
lies within a range or equals a line of the store leaving P7 in the same
cycle. The decision is taken for the record entering P7, or for the record
held at P7 while it stalls, and acts in the next cycle. A store record
extends the range of the store record before it when both carry the same
instruction id and no flush came between them. With all four ranges taken, a
new store instruction widens the youngest range instead, so loads may wait
longer than they must but never pass a store. A range is freed when the store
buffer sends its newest entry to the cache. A flush that discards the newest
entries of a range ends the range at the newest entry kept, or frees it when
every kept entry has already been sent.

The order unit also keeps the physical page of every load lane that has left
P7, in 16 slots, and one spare slot for all loads whose pages find no free
slot. Sixteen pages hold the loads of the strided workload at stride 1024
(vl 64 at EEW 64). A load over more pages, such as vl 128 at stride 1024,
takes the spare slot, and every store made while it is taken waits. A slot
is freed when the youngest load on it leaves the instruction table. A store
entry made while one of its lanes lies on a page in a slot, or while the
spare slot is taken, waits until the youngest load that left P7 before it has
completed, which is after every older load. Because the store buffer drains
in order, a waiting entry also holds the entries behind it. A flush that
discards the instruction that a slot, or the wait of the next store, is tied
to, load or store, ties it to the youngest instruction kept. That
instruction has passed P7 whole, so it completes without waiting for a store.
A slot is freed, and a wait ends, as soon as its instruction is no longer in
flight, which covers a tie to an instruction that has already completed or
to none. The discarded instructions leave the instruction table before the
flush's ties land, so no slot is freed while a flush waits or starts;
otherwise an older load on the page of a discarded one would lose its hold.

Commit
~~~~~~

Commit retires up to eight entries a cycle, in order, across instruction
boundaries. A faulting entry at the head ends its instruction. The lowest
fault sets vstart and ends the instruction with a trap, which is the
exception reporting in canonical element order that the reference discussion
proposes. In a fault-only-first load a fault above element 0 trims vl to that
element and completes without a trap. A cache response error on a load
element is a precise access fault. A store error after drain is imprecise and
is logged in the registers and raised on ``csr_irq``.

Flush
~~~~~

A trap or trim at commit, or a kill from the sequencer, flushes the unit. The
front stops, and the discarded instructions lose their commit entries, their
unretired store lanes and their load rows, none of which reach the register
file or the cache. A kill also discards every store buffer entry of the
killed instructions that has not been sent to the cache, retired or not, and
no drain starts from the kill until the flush has cut the store buffer. A
kill that arrives during a flush holds drains in the same way and cuts the
store buffer at its own point when its flush starts. The commit unit keeps
each instruction's store buffer position at its first record for the cut,
since entries carry no id. A trap or trim keeps every retired store lane. A
word pair entry retires whole, and a faulting lane never enters one, so no
flush splits an entry. The flush then waits until every outstanding
cache read and register-file read has returned, dropping their data, and only
then are the instruction ids of the discarded instructions freed and the
front restarted. A trapped or trimmed instruction belongs to the flushed
range too and keeps its id and its rows until the flush has ended, because
its own reads above the fault may still be in flight.

From the commit cycle that finds a trap or trim until that instruction has
completed and the flush has ended, ``seq_issue_ready`` is low. An instruction
accepted in the cycle of the trap decision is younger and is discarded with
the rest. A kill acts in the cycle it is high. An instruction issued in the
same cycle is younger than the named one and is discarded with it, and
``seq_issue_ready`` is low in the cycle after any kill. A completion that
would be reported in the cycle after a kill is held back, so a killed
instruction never completes. Such an instruction has already ended inside
the unit, so its retired store entries are kept and drain, and its flush
discards the entries of the younger instructions only. A kill naming the instruction whose completion
is already on ``seq_done_valid`` in the kill cycle leaves it completed and
discards only the younger ones.

A flush does not cancel an outstanding walk. The next walk waits for its
response, which is entered in the micro-TLB unless it is stale.

Throughput
----------

With cache and micro-TLB hits the unit sustains one line a cycle for unit-stride loads and
stores at LMUL 1 to 8, two elements a cycle for strided and indexed accesses
and one field a cycle for segment accesses. Loads and stores that take turns
on shared pages can move fewer lines, because of the waits that Ordering
describes. A word pair carries two independent 8-byte words, so a stride of
1024 that puts every element in one cache bank costs nothing. The
testbench's workload run reports the figures below. Each must reach at least
the required figure, which leaves 10% of the peak rate for pipeline fill and
instruction boundaries.

At an instruction boundary the first index row would cost a register-file
read before the first pair. The index unit therefore reads the first row of
the indexed instruction at the head of the issue queue into its even slot as
soon as the running instruction no longer needs that slot, and the
instruction keeps it when it starts. Fetched on demand, the first row left
the address generator idle for about five cycles per instruction (171
elements per 100 cycles at RTL freeze).

An indexed instruction reads every row of its index group that holds an
active element, and never reads a row twice or a row outside its group. A row
with no active element may be read or skipped. A flush drops the rows that
the index unit holds, so an instruction that survives a kill may read those
rows once more. The testbench holds the index row reads at the register-file
port to these rules in every run, leaving out a register that a store or a
masked instruction in flight reads as well.

========================================  =====================================================  ====  ========
figure                                    workload                                               peak  required
========================================  =====================================================  ====  ========
``unit_stride_lines_per_100_cycles``      back-to-back unit-stride loads and stores on           100   90
                                          separate pages, LMUL 1, 8
``strided_elements_per_100_cycles``       strides 8, 64, 72 and 1024 bytes, loads and stores     200   180
                                          measured apart, vl at its maximum for LMUL 8 (at
                                          stride 1024, vl at most 128), every data EEW
``indexed_elements_per_100_cycles``       random indices over pages held in the micro-TLB,       200   180
                                          loads and stores measured apart, vl at its maximum
                                          for LMUL 8, every data and index EEW
========================================  =====================================================  ====  ========

Clocks, resets and modes
------------------------

=======  ========  ========  ========================================================
clock    port      period    domain
=======  ========  ========  ========================================================
core     ``clk``   1.25 ns   everything but the AHB slave and its registers
fabric   ``hclk``  2.5 ns    AHB-Lite slave, CSR registers
=======  ========  ========  ========================================================

The clocks are asynchronous. Configuration crosses from ``hclk`` to ``clk``
as held data qualified by a request toggle through a two-flop synchroniser,
with an acknowledge toggle back. Status and counters cross back the same way.
Each domain's reset state is synchronised into the other, and both ends of
every handshake are held in reset while either side is in reset, so the
toggles never lose phase. Each reset input is synchronised in its own domain
and released on a clock edge, and every other flip-flop that needs a reset has
a synchronous one, because no ASAP7 scan flip-flop has an asynchronous one.
Crossings are bounded by a maximum delay of 1.25 ns.

The fabric domain sends one PMP entry at a time from hold registers (index,
configuration and address) with a request toggle. The hold registers have no
reset. They are loaded only when an entry is sent, and an entry is sent only
after the core has acknowledged the previous one or while the core end of the
handshake is held in reset. A reset of either domain therefore never changes
the configuration that the core loads, and the core copy changes only by whole
entries that the fabric sent. The request toggle returns to its reset value
only while the core end is held in reset: after a core reset once the fabric
has seen it, and after a fabric reset once the core has reported seeing it.
The status snapshot that crosses back follows the same rules with the domains
exchanged.

The entry and its toggle leave the same ``hclk`` edge at time t. The first
synchroniser stage cannot take the new toggle before the first ``clk`` edge
after t, the second stage takes it one core period later, and the core copy
loads on the following edge, so the load comes at t + 2.5 ns at the earliest.
The maximum delay of 1.25 ns from ``hclk`` to ``clk`` registers places the
entry at the copy's inputs one full core period, less setup and uncertainty,
before that edge. Clock insertion delay does not reduce this margin, because
the bound is measured from the launching clock pin and the synchroniser counts
edges at the receiving pins. The entry stays unchanged until the acknowledge
has crossed back, at least two ``hclk`` edges after the load. After a reset
realigns the toggle, the core end stays in reset until the level that
releases it has passed two synchroniser stages. In the other direction the
snapshot is loaded at least two ``hclk`` periods (5 ns) after its ``clk``
edge, against the same bound.

A core reset alone (``rst_n``) empties the issue queue, the instruction
table, both buffers and commit, invalidates the micro-TLB and its fault
register, restores 16 cache credits and asks the fabric domain for a full
push of the 16 PMP entries and ``CTRL``. The sequencer, the register-file
ports, the cache's vector port and the walker port are reset with
``rst_n``, so no request is outstanding after it. From the assertion of
``rst_n`` until the push has landed, ``seq_issue_ready``, ``vrf_wr_valid``,
``vrf_rd_valid``, ``dc_req_valid`` and ``ptw_req_valid`` stay low, and an AHB
access to a core-domain register ends with an error response. The core units
leave reset one cycle before ``seq_issue_ready`` rises, and from then on they
count the credits and answers of the cache. The first issue after that is
accepted normally.

A fabric reset alone (``hresetn``) returns every CSR to its reset value and
answers no AHB transfer while ``hresetn`` is low and at the first rising edge
of ``hclk`` after it rises (a master reset by ``hresetn`` starts no transfer
there). A transfer sampled at the
edge where the fabric reset ends is refused with the error response, because
the slave's registers are still held at that edge. Once the fabric leaves
reset it pushes the reset configuration to the core domain. The core keeps
working on its current configuration until that update lands, so traffic
continues through a fabric reset. In both cases no port accepts a transfer
while the logic behind it is in reset.

The modes are ``func`` and ``shift``. In ``shift`` both clocks run at
100 MHz with ``scan_en`` high. There are eight chains of SDFH scan
flip-flops, whose output is inverted. Chains 0 to 6 hold the core-domain
flip-flops, balanced within one flip-flop, and chain 7 holds the fabric-domain
flip-flops, so no chain crosses a clock. Clock gates are ICG cells whose test
enable is ``scan_en``.

Floorplan
---------

The core is a rectangle 1.5 times as tall as wide, at 48% starting
utilization counting standard-cell area after scan insertion and macro area.
The low figure leaves room for the byte rotators, which are bound by wires
rather than cells. The sizes below are derived at the planned cell count, and
the floorplan script derives the same figures from the synthesized netlist.

=================================  ================  ============================================================
quantity                           value             derivation
=================================  ================  ============================================================
standard cells                     about 8,900 um2   53,500 planned cells at about 0.166 um2 a cell after scan
64x64 macros                       3,979 um2         17 macros of 8.36 x 28.0 um
32x46 macros                       204 um2           2 macros of 6.08 x 16.8 um
core area                          27,260 um2        (8,900 + 4,184) / 0.48
core width x height                134.8 x 202.2 um  width = sqrt(area / 1.5), on the 0.054 um site and 0.27 um row
die                                136.9 x 204.4 um  1.08 um margin around the core
keep-out                           225 um2           15 x 15 um at the north-east corner of the core
north row length available         119.8 um          core width less the keep-out
north row macros                   75.2 um           nine 64x64 macros, 8.36 um each
south row macros                   79.0 um           eight 64x64 and two 32x46 macros
pin channel                        4.91 um           widest on the site grid in 4 to 5 um that both rows allow
                                                     (north (119.8 - 75.2) / 9 = 4.95, south (134.8 - 79.0) / 10 = 5.57)
central band                       144.2 um tall     202.2 less two 28.0 um macro rows less 1 um on each side
cell density in the open area      about 44%         8,900 over 27,260 less macros, keep-out and 2,500 um2 of channels
=================================  ================  ============================================================

At the synthesized size of the frozen RTL (103,112 cells) the floorplan
script finds 16,275 um2 of standard cells after scan insertion (run
``r08-route``). The core area is then (16,275 + 4,184) / 0.48 = 42,623 um2,
and the core 168.588 x 252.990 um on the site and row grid, so the die is
170.748 x 255.150 um (43,566 um2). The pin channels are 4.97 um and the
macro rows leave a central band of about 195 um. The flow keeps this outline
for every later RTL change, so the outline given for integration holds; the
utilisation then follows the cells. Each macro origin sits on
the 48 nm M4 and M5 track pitch, so that every pin on its west edge lies under
an M5 track.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit ab70fee, with the outline above. From there on an
RTL change needs a reason from a report, a review finding or a failing test,
named in its commit message. One change has been made
since, commit f86c0ab, which reads the first index row ahead to reach the
indexed throughput.

The macros stand in two rows along the short edges, so the 512-bit buses run
east and west through the central band and cross no macro. The macro
obstruction covers M1 to M4, and over a macro only M6 runs east and west,
which cannot carry the buses. The nine store buffer macros form the north
row, west of the keep-out. The eight load buffer macros and the two TLB data
macros form the south row. Every macro is in orientation R0 with its pins on
its west edge on M4, and has its pin channel on that side. The channels take
the hold buffers of the macro inputs. The rows sit flush with the core's
north and south edges, with macro origins on the 0.048 um M4 track pitch so
that the pins are on track.

The load path takes the southern half of the central band and the store
path the northern half. Cache read data enters the lower part of the east
edge, is turned by the load rotator and written into the south row, and rows
leave for the register file from the lower part of the west edge.
Register-file read data enters the upper part of the west edge, is turned by
the store rotator and written into the north row, and drains to the cache
from the upper part of the east edge. The commit table and the request logic
lie between the two paths. The sequencer interface, instruction table and
address generator lie near the north edge, and the translation logic, the
walker port and the CSR slave with its crossings near the south edge.

The keep-out is for the SoC's aging monitor, which the top places next to
the cores. It has a placement blockage and routing blockages on M1 to M5, so
nothing of the block runs below M6 there, and no pin lies on its edges.

Pins
~~~~

Pins on the west and east edges use M4 and M6 and lie in the central band.
Pins on the north and south edges use M5 and M7. The last column counts every
second track on both layers over the span.

=======  ====================================  =====  ================================  ===========  ================
edge     ports                                 pins   span                              layers       pin sites
=======  ====================================  =====  ================================  ===========  ================
west     ``vrf_`` (writes low, reads high)     1,103  central band, 144.2 um            M4, M6       2,628
east     ``dc_`` (responses low, requests      1,191  band bottom to 1 um below the     M4, M6       2,865
         high)                                        keep-out, 157.2 um
north    ``seq_``                              284    core west edge to 1 um west of    M5, M7       2,165
                                                      the keep-out, 118.8 um
south    ``ptw_``, ``csr_``, clocks, resets,   198    134.8 um                          M5, M7       2,457
         scan
=======  ====================================  =====  ================================  ===========  ================

``clk`` enters at the middle of the south edge and ``hclk`` within 10 um of
its west end. The ``seq_`` pins pass over the north row on M5 and M7.

Power grid
~~~~~~~~~~

Signals are routed on M2 to M7; M1 holds the cells' pins, M1 and M2 the rails, and M8 and
M9 carry power only, with the block's supply pins on M9. The grid has M1 and
M2 followpins, M5 to M9 straps over the whole core, and extra M5 straps over each macro at a 2.16 um pitch to
reach its M4 supply pins.

=====  =========  =========  ====================================
layer  width      pitch      share of the layer's signal tracks
=====  =========  =========  ====================================
M1     0.018 um   row        followpins
M2     0.018 um   row        followpins over the M1 rails, joined along them
M5     0.12 um    10.8 um    about 4%
M6     0.288 um   5.4 um     about 16%
M7     0.544 um   10.8 um    about 12%
M8     1.6 um     10.8 um    power only
M9     1.6 um     10.8 um    power only, supply pins
=====  =========  =========  ====================================

Each pitch holds one VDD and one VSS strap. The static drop limit is 2.5% on
each rail, 17.5 mV at the typical corner's 0.7 V where it is judged, at the workload's power with
1.2 mW added for each 64x64 macro and 0.6 mW for each 32x46 macro. The macros
alone draw 21.6 mW, about 34 mA. When this block sits in a hierarchy, the
limit is shared out between the levels, because their drops add.

Clock tree
~~~~~~~~~~

The ``clk`` root enters at the centre of the south edge. Trunk nets, the nets
above the leaf buffers, are routed on M6 and M7 at double spacing, and only
leaf nets and pin access use lower layers. The planned skew among registers
is 30 ps at SS and the insertion delay 300 ps. Clock nets keep their
transition within 80 ps. ``hclk`` has its own small tree from the south-west.

The register files are clocked about 40 ps ahead of the register mean,
because every macro input needs 50 ps of hold and a flip-flop's
clock-to-output at FF is about 40 ps. Setup into the macros has far more room
than that, and reads gain the same 40 ps. A macro's ``rclk`` and ``wclk``
pins load 50 fF together, as much as about 100 flip-flops, so the register
files are kept off the register tree and get branches of their own:

- the register-file clock pins are taken off ``clk`` before the tree is
  built;
- each macro row is split into a west and an east segment of four or five
  macros, and a segment driver in the pin channel of the middle macro drives a
  trunk along the row on M6 and M7;
- every macro has a leaf buffer of its own in its pin channel, driving both
  clock pins;
- each segment driver is tapped from the register tree at the net whose
  arrival puts the segment's macros nearest 40 ps ahead, which is a net on
  the tree's second level.

In ``r13-regfile-clock`` and ``r15-signoff`` this put the register files 28 to 57 ps ahead of
the register mean at SS and 13 to 36 ps ahead at FF, and the hold buffers
in front of their inputs fell from 329 to 33. The paths from the register
files to the registers lose the same margin, so the design as a whole holds
6% more hold buffers (8,767). The unbuffered tap wires raise register skew
to 33 ps and give the worst clock transition, 73.9 ps at SS.

From release 1.2 each segment driver stands halfway between its channel and
its tap, so that the register tree carries only half the tap wire and the
driver the other half with the trunk. A driver at the tap itself kept the
tree's skew at 18 ps but left the far macros' clock at 112 ps of transition,
and one in the channel raised the skew to 50 ps on the placement of 1.2
(``r28-lp-trials``).

Timing budget
-------------

The period is 1,250 ps. Derates are 0.95 early on cells and nets, 1.05 late
on nets and 1.1025 late on cells (5% OCV times 5% aging), in every corner.

=======================================  ==========
item                                     ps
=======================================  ==========
period                                   1,250
setup uncertainty on ``clk``             38
scan flip-flop clock-to-output, aged     about 95
setup                                    23
skew                                     30
clock path derate                        about 25
left for logic and wire                  about 1,040
budget per stage                         1,000
=======================================  ==========

A macro read takes 218 ps from the clock in the typical-only view, or
252 ps with the 10% typical-only derate and the aging derate. Such figures
are estimates. P4 thus has about 750 ps after the TLB data read for the
permission check and the physical address. The drain decision flip-flop
drives the read enables of all nine north-row macros across about 120 um,
which is the longest single-cycle net of the commit unit. About 2,600 macro
input pins need hold delay at FF beyond what the early macro clock gives,
which the pin channels hold. Transition is at most 150 ps on data nets.
Flip-flops and clock buffers are LVT. SLVT is used only on paths that need it
and stays under 25% of cells.

Every output is driven by a flip-flop, and every input is registered before
more than a few gate levels. The budgets outside the block leave this much
inside it, before setup and clock-to-output:

========  =========  ============  ===========
edge      clock      outside (ps)  inside (ps)
========  =========  ============  ===========
``vrf_``  ``clk``    500           712
``dc_``   ``clk``    560           652
``seq_``  ``clk``    625           587
``ptw_``  ``clk``    600           612
``csr_``  ``hclk``   1,200         1,225
========  =========  ============  ===========

Power and area recovery
-----------------------

Release 1.2 lays the function of 1.1 out again, from the same RTL, to give
back power and area that the first closure spent. The pins and outline of 1.1
stay, so that the chip's abstract does not change. The goals are 3% below
1.1 in both: 133.3 mW on the workload and 18,200 um2 of cell area.

Where 1.1 spends them
~~~~~~~~~~~~~~~~~~~~~

The figures are the sign-off power of 1.1 at TT on the workload and the
cell area of its final netlist (run ``r27-baseline``).

==========================  =======  ==========  ==========
class                       cells    area (um2)  power (mW)
==========================  =======  ==========  ==========
register files (19)         19       macros      106.00
flip-flops                  22,328   8,156.4     18.23
clock tree and clock gates  783      186.2       7.73
logic                       81,401   8,196.4     1.58
hold buffers                8,767    728.6       1.51
repair buffers              17,297   1,297.7     1.37
port buffers                2,729    215.5       1.00
total                       133,305  18,780.8    137.41
==========================  =======  ==========  ==========

The register files take 106.0 mW: 21.6 mW that the design description states
for them, and 84.4 mW that their Liberty gives, most of it 1.345 pJ on each
edge of ``rclk`` and ``wclk`` at 800 MHz. The layout cannot change these.
The flip-flops' 18.2 mW is almost all the energy of their clock pins, which
toggle every cycle whether or not a register loads. Leakage of the cells is
0.16 mW at TT, so a change of threshold saves power at TT only where it
lowers switching energy.

What a new layout can give
~~~~~~~~~~~~~~~~~~~~~~~~~~

The power goal needs 4.11 mW. The fixes that the first closure's causes
point to give less:

- hold buffers on scan inputs, 3,916 of 8,767, which only shift needs:
  at most 314/729 of their 1.51 mW, 0.65 mW, and 314 um2;
- the other hold chains built from the kit's hold cells, which give about
  twice a BUFx2's delay for its area at FF: about half of their 414 um2
  and 0.43 mW;
- flip-flops at RVT where their paths allow, whose clock pin takes about
  5% less energy at TT than LVT's: about 0.9 mW;
- sizes that setup repair made larger than their paths need, and the
  register-file branches' wires: some tenths of a milliwatt.

Together about 2 mW, or 135.4 mW, so these alone miss the power goal by
about 2 mW. The area goal needs 581 um2, which the first two give. The
flip-flops' clock pins are the one large term that the function leaves
open: 16,660 of the 22,328 registers load through an enable, which
synthesis built as a multiplexer in front of a free-running flip-flop.
Synthesis now turns those enables into clock gates, so that a register's
clock pin toggles only in the cycles in which it loads. This changes no
RTL and no function, and the sign-off equivalence checks prove each gate
as an enable.

Causes and fixes
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 40 24

   * - cause in 1.1
     - fix in 1.2
     - measured (``r28-lp-trials``)
   * - Enables built as multiplexers in front of free-running flip-flops.
     - Synthesis makes a clock gate (``ICGx1_ASAP7_75t_R``) of every enable
       that at least eight registers share. The scan stage connects each
       gate's test enable to ``scan_en``, so that shift clocks every
       register.
     - 1,971 gates; flip-flops 18.2 to 6.0 mW, clock tree 7.7 to 5.6 mW;
       1,663 um2 less area
   * - Flip-flops all LVT.
     - Flip-flops start at RVT, and setup repair takes those on late paths
       back to LVT.
     - 488 of 22,328 back to LVT; 0.84 mW
   * - Scan chains stitched by location before the tree: 3,015 hold chains
       end on a scan input.
     - Chains stitched again after the tree. The leaves are split west to
       east into the eight chains' lengths, and each chain is walked from
       its scan input up its west half and down its east half, leaf by
       leaf. A step to a leaf clocked more than 5 ps later costs 2 um a
       picosecond in the choice of the next leaf.
     - hold buffers 8,767 to 2,337, 1.2 mW, 542 um2 (with the next row)
   * - Hold repaired with BUFx2 and BUFx4 chains up to five deep, padding
       ends that met hold too, and with the scan enable free.
     - The kit's hold cells (HB1xp67 to HB4xp67, RVT) for hold repair
       alone, only on ends that miss, with the scan enable held as sign-off
       holds it. Routing and the post-route repair keep 4 ps in hand.
     - see the row above
   * - Setup repair left cells larger and faster than their paths need.
     - Power recovery after the tree's setup repair, keeping 20 ps of
       setup with the aging derate.
     - a few tenths of a milliwatt
   * - Register-file branches tapped over bare wires: register skew
       33.3 ps, clock transition 73.9 ps.
     - Each segment driver stands halfway between its channel and its tap,
       so that the tree and the driver each take half the tap wire.
     - worst clock transition 63.0 ps; register skew 31.1 ps in
       ``r30-lp-signoff``, still over the 30 ps limit because of gated
       branches and one early leaf (next row)
   * - On the first 1.2 layout, one leaf buffer 4 ps ahead of the body of
       the registers, and five clock gates on a leaf of their own 2 ps
       behind it, set the register skew.
     - Ahead of the post-route repair, the clock cells that drive the
       earliest and the latest register, and the cells ahead of them, are
       resized where the routed timing shows that this narrows the spread,
       down to 27 ps.
     - (``r33-lp-signoff``) two leaf buffers resized; register skew 26.5 ps
   * - On 1.3, the load buffer's segment ended on a tap level with the
       registers, and its macros were clocked up to 2.2 ps behind the
       register mean.
     - After the trim, the segment and leaf drivers above the latest macro
       are sized up until every macro leads the mean by 10 ps, where a size
       allows it.
     - (``r38-fix``) the load buffer's segment driver BUFx12 to BUFx12f;
       macros 6.2 to 50.6 ps ahead; register skew 29.8 ps after the
       post-route repair (27.2 ps after the trim)
   * - Up to the first 1.3 layouts, the flow's routed timing read the port budgets against a register
       chosen before the parasitics were read, 8.7 ps earlier than the one
       that sign-off chooses: shift hold read -4.7 ps there, +1.9 ps at
       sign-off.
     - The post-route repair, the routed timing, the aging report and the
       known-risk report read the constraints again once the extracted
       parasitics are in.
     - (``r38-fix``) repair, routed timing and aging report agree: func
       +23.0 and +4.2 ps, shift +637.5 and +4.1 ps

A scan input's hold in shift follows from the skew between the two
flip-flops of a step. Within one clock leaf the skew is a few picoseconds,
and the clock-to-output of about 30 ps at FF meets the 17 ps that hold, its
uncertainty and the derates ask. Chains keep their eight-way split and their
lengths, each chain stays within one clock, and none ends on a
synchroniser's first stage. The steps between leaves are the only ones that
can need hold buffers in shift.

The register files keep their lead ahead of the register mean (see "Clock
tree"), at 17 to 56 ps at SS on the placement of 1.2.

Known risks
-----------

Three paths of the plan were named as risks. ``make known-risks`` reports
the first two on the routed design at the aged slow corner, with the final
stage's extracted parasitics. The wire length is the routed length of every
net along the path.

===================================================  ==========  =========  ==========  =========  ================================================
path                                                 1.2 (ps)    wire (um)  1.3 (ps)    wire (um)  from and to
===================================================  ==========  =========  ==========  =========  ================================================
load rotator, cache edge to rotator register         +331.2      17.7       +361.4      13.9       ``dc_resp_data`` to ``u_ld_align.resp_data``
load rotator registers, worst path                   +67.8       185.5      +79.8       215.0      1.2: ``u_ld_align.event_size`` to a load buffer
                                                                                                   macro; 1.3: ``u_ld_align.event_be`` to
                                                                                                   ``u_dc_req.side_count``
store rotator, register-file edge to rotator         +265.4      39.7       +334.4      59.4       ``vrf_rd_resp_data`` to ``u_st_align.row_cur``
                                                                                                   (1.2), ``u_st_align.g_row`` (1.3)
store rotator register to the north row              +30.0       266.0      +23.0       233.4      ``u_st_align.head_ptr`` to a store buffer macro
lowest-fault decision to the committed pointer       +64.3       213.2      +69.9       211.3      ``u_commit.head`` to ``u_sb.committed_ptr``
committed pointer to the drain decision              +634.8      60.8       +558.8      72.3       ``u_sb.committed_ptr`` to ``u_dc_req.drain_go``
===================================================  ==========  =========  ==========  =========  ================================================

The drain decision is one flip-flop, ``u_dc_req.drain_go``, which drives the
read enables of all nine store buffer macros, so a lowest fault blocks drain
on all of them in the same cycle. Its slack at each read enable:

==========================  ==========  =========  ==========  =========
read enable                 1.2 (ps)    wire (um)  1.3 (ps)    wire (um)
==========================  ==========  =========  ==========  =========
``u_sb.g_data[0]``          +449.3      270.1      +483.5      270.2
``u_sb.g_data[1]``          +450.4      270.1      +484.2      270.2
``u_sb.g_data[2]``          +453.5      270.1      +487.1      270.2
``u_sb.g_data[3]``          +544.5      242.1      +576.9      242.1
``u_sb.g_data[4]``          +547.0      242.1      +579.7      242.1
``u_sb.g_data[5]``          +623.3      200.1      +668.0      196.9
``u_sb.g_data[6]``          +625.4      200.1      +671.5      196.9
``u_sb.g_data[7]``          +629.7      200.1      +747.5      171.9
``u_sb.u_be``               +705.9      171.1      +749.8      171.9
==========================  ==========  =========  ==========  =========

The 1.2 figures are from ``r30-lp-signoff`` and the 1.3 figures from
``r38-fix``. In 1.2 and 1.3 power recovery gave slack that setup did not
need back for power, keeping 20 ps on placement estimates, so the rotator
paths to the macro rows hold less than in 1.1 (``r15-signoff``: +59.1 ps to
the north row, +100.0 ps at the committed pointer). The north row's east half
also leads by 52 to 54 ps (48 to 50 ps in 1.3), and the store rotator path to it pays that lead
in setup. The page check on a
micro-TLB hit is held by a testbench probe, described in the section on the
page check pipeline.

Protocol models
---------------

Two Murphi models were checked with rumur before the commit, store buffer
and load buffer RTL was written. ``make model`` runs both (outside CI),
compiling the generated C with ``-O2 -mcx16`` and running each on two pinned
threads, and fails on any error or on a run past five minutes. Idle fields
are undefined so that equal states compare equal. Deadlock detection is off,
and progress is checked instead by a liveness property: from every reachable
state a state must be reachable in which all work has completed.

``model/vmu_messages.m`` models the messages between sequencer, unit, cache
and walker: issue, in-order completion with traps, kill, TLB invalidate with
a page table change, cache credits returned before or after the response,
in-order cache responses for reads and drains, one outstanding walk with
stale marking, core reset of every port, and the configuration reload after
it. A message that a state does not expect is an error. It checks that
credits are conserved, that every response meets its request, that at most
one walk is outstanding, that no translation older than the last invalidate
is used, that the unit's live instructions match the sequencer's list in
order, and that no port works before the configuration has landed.

``model/vmu_commit.m`` models commit and drain cycle by cycle, with every
input chosen freely each cycle: the page check delivering records in order,
with or without a fault, the cache performing its oldest request or not,
with an error on either word of a pair, store data arriving, the register
file taking or refusing a row, and a kill. The sequencer issues the killed
instructions again in order from their first element. A kill that holds back
the completion of the store it names may keep that store's retired entries
or discard them. The model holds the instruction table, the P7 register, the
commit table, the store buffer with lane counts, retirement and the
instruction that each entry waits for, the order unit's pages with the
youngest load on each and the youngest load that left P7, the cache queue,
the load rows with written and retired bytes, and the memory. A word stands
for a page. Program order is worked out from the store elements retired in
the current run of each instruction, so a kill takes back the elements of
the killed stores. The model checks that a retired load's data is the value
in program order, also in a load issued again after a kill, that no store
drains before its elements retire or while it waits, that no entry waits
for a discarded instruction, that a row's byte enables are exactly its
retired elements, that no row byte changes after retirement, that no
response reaches a freed or reused instruction slot, that completions are in
order and never of a killed instruction, and that memory equals program
order once everything has drained.

=======================  ==========  ==========  ========  ====================================
model                    states      rules       time      result
=======================  ==========  ==========  ========  ====================================
``vmu_messages``         3,180,546   24,967,282  46 s      no error, liveness proved
``vmu_commit``           123,895     867,235     104 s     no error, liveness proved
=======================  ==========  ==========  ========  ====================================

Both models were run once on a copy with a deliberately broken rule, which
was not kept:

==========================================================  ==================================================  =======
broken rule                                                 failure                                             states
==========================================================  ==================================================  =======
a stale walk response is entered (messages)                 "translations are current" fails                    792
a store drains before its elements retire (commit)          "store drains before its elements retire"           33,316
a load does not wait for an overlapping store (commit)      "retired load data follows program order" fails     40,099
row enables not limited to the elements below the end       "row enables differ from the retired elements"      17,983
a store entry does not wait for a load in flight (commit)   "retired load data follows program order" fails     100,812
==========================================================  ==================================================  =======

What the models found
~~~~~~~~~~~~~~~~~~~~~

The first runs produced counterexamples, each of which fixed a rule that
this page states above and that the testbench covers:

* Row enables must be masked by the end. A vlse64 pair whose response has an
  error on its second word traps at element 1 while element 1's bytes are in
  the row.
* A trapped instruction must keep its id until the flush ends. A vlse64 with
  two pair reads whose first response has an error traps while the second
  read is outstanding, and that response would reach a freed id.
* A kill must hold back completion. A vle8 whose element 0 page faults is
  killed in the cycle its trap completion is decided.
* Store entries must be found by index. After a kill and the reissue of a
  vse64 under the same id, the new element 0 matched the old, undrained
  entry.
* Outstanding reads must be bounded by the response FIFO, because a
  credit can come back before its response.
* A discarded instruction's id is freed only after its reads return, and the
  cache port is reset with the unit.

Modelling the wait of store entries for loads in flight, with a register
file that can refuse a row, settled three more points:

* A store entry must wait for the load that left P7 before it, and a kill
  must discard the unsent entries of the killed stores, retired or not. A
  vlse64 of two elements on one word is killed in the cycle after its last
  element retires, while a younger store's write to that word starts, and
  the load issued again reads the store's data. The reissue cases of the
  testbench cover this.
* A flush must tie the pages and the wait of a discarded load to the
  youngest instruction kept. A vsse64 is killed with a younger vlse64 on the
  same two words. Without the tie, the store's entry issued again waits for
  the load issued again, which waits at P7 for that entry, and the program
  never completes. The ``reissue_store_load`` case of the testbench covers
  this.
* A kill that kept the retired entries of every killed store would leave
  them waiting for a discarded load. Only the named store whose completion
  the kill holds back can keep them, because every older load has completed.

Modelling also settled four points that the contract had left open. An
issue in the cycle of a kill is discarded with it, and a completion already
shown in the kill cycle stands, both of which the interface page now states.
A walk survives a flush, and an invalidate in the same cycle as a walk
response makes that response stale.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The commit model has two instructions of two elements, a commit table of
three entries, a store buffer of two entries, two credits, two outstanding
requests, a retirement width of two and two memory words, which is the
smallest size at which requests collide. Only the first instruction can be a
fault-only-first load, and at most one kill happens in a run. The page check
pipe is reduced to its P7 register, and the credit returns with the
response. Each word has a page slot of its own, so the spare slot is never
taken. A kill cuts the store buffer in its own cycle, so the drains that it
holds until the cut are not modelled. A store element that reached the cache
before a kill passes its page check again when the store is issued again,
because its write stays in memory even if the store then traps below it.
Lines, masks, vstart, segments and the rotator carries are not modelled,
and a line behaves like one element.
The message model has two tags, one access an instruction, one page, one
store buffer entry and two credits. Its handshakes are atomic, so the
same-cycle races are covered by the rules above and the testbench rather
than by the model. The handshake between ``hclk`` and ``clk`` is not
modelled.

First synthesis
---------------

The first synthesis of the whole RTL ran at ``COMMIT_ELEMS`` = 256 (run
``r01-synth`` in the runs table, RTL just after commit 957e503), and a
second at the
chosen value of 128 (run ``r03-synth``, RTL of commit 03686f2). Cells are
counted in the synthesized netlist before scan insertion. Logic that the
synthesis optimised across unit boundaries, and the macro wrappers, are
counted as shared.

=========================  ========  ===============  ===============
unit                       planned   cells at 256     cells at 128
=========================  ========  ===============  ===============
``vmu_seq_if``             3,000     4,802            4,458
``vmu_agu``                3,000     12,233           10,993
``vmu_index``              1,000     3,365            3,342
``vmu_utlb``               7,000     6,362            6,461
``vmu_pmp``                4,500     2,611            2,617
``vmu_dc_req``             2,500     11,986           12,715
``vmu_order``              1,000     2,641            2,620
``vmu_ld_align``           5,500     3,498            3,436
``vmu_ldb``                2,000     28,596           28,828
``vmu_st_align``           5,500     5,049            3,006
``vmu_sb``                 6,500     12,860           16,727
``vmu_commit``             9,000     7,567            4,922
``vmu_csr``                3,000     5,172            4,764
shared and ports           none      16,878           16,849
total                        53,500   123,991          121,738
=========================  ========  ===============  ===============

An entry of the commit table costs about 21 cells, far below the 35 that the
plan assumed, so the parameter moves the total by only 2,700 cells over its
whole range below 256. ``COMMIT_ELEMS`` is therefore set to 128, the accepted
value nearest the planned size. The workload figures are the same at 128 and
at 256, because about forty entries cover the check latency at two entries a
cycle.

The total was 2.3 times the planned 53,500 cells. Three causes accounted for
most of the difference. The load buffer kept a written flag for each of its
4,096 row bytes in flip-flops (about 20,000 cells with their update and read
logic), which the plan did not count. The cache request unit holds a 16-entry
queue of placement information for the load aligner, and the store buffer
keeps the line addresses and kinds of its 64 entries in flip-flops. The
seven-stage check pipeline carries two lanes of 64-bit virtual and 40-bit
physical addresses through every stage. No function was cut and nothing was
padded.

The byte flags were then removed, and the load buffer works out its row
enables from the elements when a row is sent (see "Loads" above).
With each of its 32 queue entries behind a clock gate of its own, the load
buffer fell to 9,849 cells and the total to 103,112 (run ``r08-route``,
commit fd5a148), with the same throughput. The planned size is corrected to
about 103,000 cells.
