Vicosa-VMU interface
====================

This page defines what is seen at the ports and registers of ``vmu``. A
testbench built from it alone can check the unit. Every port belongs to the
core clock ``clk`` unless its table says ``hclk``. Every output is driven by a
flip-flop, and every input is registered before more than a few gate levels.

A transfer on a valid/ready pair happens in a cycle in which both are high. A
valid output, once raised, holds its payload until the transfer. Pulses
(``dc_credit``, ``seq_kill_valid``, ``seq_tlb_inv``) count once for each
cycle in which they are high.

Sequencer (north edge)
----------------------

Issue
~~~~~

=====================  ===  =====  =========================================================
port                   dir  width  meaning
=====================  ===  =====  =========================================================
``seq_issue_valid``    in   1      an instruction is offered
``seq_issue_ready``    out  1      the unit takes it
``seq_issue_tag``      in   5      sequencer's tag, unique among the instructions in flight
``seq_issue_store``    in   1      1 for a store
``seq_issue_mode``     in   2      0 unit-stride, 1 strided, 2 indexed unordered, 3 indexed ordered
``seq_issue_ff``       in   1      fault-only-first (unit-stride loads only)
``seq_issue_masked``   in   1      elements are enabled by the mask register v0
``seq_issue_eew``      in   2      data element width, 8 << eew bits (SEW for indexed)
``seq_issue_ieew``     in   2      index element width, 8 << ieew bits (indexed only)
``seq_issue_nf``       in   3      fields minus one (0 for a plain access)
``seq_issue_emul``     in   2      log2 of the data registers per field (0 to 3)
``seq_issue_vd``       in   5      data register group: vd of a load, vs3 of a store
``seq_issue_vs2``      in   5      index register group
``seq_issue_base``     in   64     base address (rs1), virtual
``seq_issue_stride``   in   64     byte stride (rs2), two's complement
``seq_issue_vl``       in   10     vl, 0 to 512
``seq_issue_vstart``   in   10     vstart, 0 to 511
``seq_issue_user``     in   1      1 for a user-mode access, 0 for supervisor
=====================  ===  =====  =========================================================

The sequencer decodes whole-register and mask loads and stores into
unit-stride accesses with EEW 8 and the effective vl, unmasked. The unit
holds at most 24 instructions between issue and completion and accepts no
more until one completes. The sequencer resolves register hazards: it issues
an instruction only after every older instruction that writes a register that
it reads (v0, the index group or a store's data group) has completed, and
writes none of those registers while it is in flight. Loads of this unit count
as writers in this rule, and the sequencer issues no load that writes a
register which an older instruction in flight reads. Two loads in flight may
write the same register, and the younger one's data remains. For indexed
accesses the index register group has
``(vl * index width) / 512`` rows, rounded up, starting at ``vs2``.

Element ``i`` of field ``f`` uses these addresses, with ``s = 1 << eew``
bytes and ``nf1 = nf + 1``:

=====================  ================================================
mode                   address
=====================  ================================================
unit-stride            ``base + (i * nf1 + f) * s``
strided                ``base + i * stride + f * s``
indexed                ``base + index[i] + f * s`` (index zero-extended)
=====================  ================================================

The data of element ``i`` of field ``f`` lies in register
``vd + f * (1 << emul) + (i * s) / 64`` at byte ``(i * s) % 64``. An access
with ``nf`` above 0 is a segment access: its elements are taken segment by
segment, and ``vstart`` and a trimmed ``vl`` count segments.

An element is active when ``vstart <= i < vl`` and, if ``seq_issue_masked``,
bit ``i`` of v0 is 1. Inactive elements make no access, raise nothing, and
their destination bytes are left undisturbed.

Completion
~~~~~~~~~~

======================  ===  =====  =========================================================
port                    dir  width  meaning
======================  ===  =====  =========================================================
``seq_done_valid``      out  1      an instruction completes (no ready: always taken)
``seq_done_tag``        out  5      its tag
``seq_done_trap``       out  1      it ends with an exception
``seq_done_cause``      out  5      exception cause, RISC-V encoding (4, 5, 6, 7, 13, 15)
``seq_done_vstart``     out  10     on a trap, the faulting element (or segment)
``seq_done_tval``       out  64     on a trap, the faulting element's virtual address
``seq_done_trim``       out  1      a fault-only-first load trimmed vl, with no trap
``seq_done_vl``         out  10     on a trim, the new vl
``seq_stores_drained``  out  1      no retired store element waits in the unit or at the cache
======================  ===  =====  =========================================================

Instructions complete in issue order, one in a cycle at most. Before an
instruction completes, all its register-file writes have been accepted, and
every store element below its end has been accepted by the cache port or
is held in the store buffer to drain in order. Cause, vstart and tval are 0
on a completion without a trap, and ``seq_done_vl`` is 0 without a trim.

Exceptions are precise. The end of an instruction is its vl, its trimmed vl
or its lowest faulting active element. Every active element below the end
is performed, and no element at or above it changes memory or the register
file. The checks of one element have this priority:

#. address-misaligned (cause 4 load, 6 store): the element's address is not a
   multiple of its size;
#. page fault (13 load, 15 store): the address is not canonical for Sv39, the
   walker reports a fault, or the page lacks read (load) or write (store)
   permission, or its user bit differs from ``seq_issue_user``;
#. access fault (5 load, 7 store): the page is non-cacheable, or PMP denies
   the access, or the cache answers a load with an error.

In a fault-only-first load, a fault on an element above 0 does not trap. vl
is trimmed to that element, and the instruction completes with
``seq_done_trim`` high. A fault on element 0 traps as usual. The unit ignores
``seq_issue_ff`` on a store, so a store's fault always traps.

When an instruction ends by a trap or a trim, the unit discards every younger
instruction itself. None of these instructions completes, and none of their
elements writes the register file or memory. Reads of their elements that
passed their checks may already have been sent, and their data is dropped.
The sequencer issues them again.

Store drain
~~~~~~~~~~~

A store completes once its elements are held in the store buffer, which can
be long before they reach the cache. ``seq_stores_drained`` lets the sequencer
order scalar accesses after vector stores. It is high when no store element
that has retired is held in the store buffer and every write request that the
unit has sent has been answered. A write answered with an error counts as
answered. Because the cache answers a write only once it is performed, every
store that completed before a cycle in which the port is high can be seen by
every port of the cache.

The port is driven by a flip-flop. A store element counts from its
retirement, which comes before its instruction's completion, so in the cycle
in which a store completes the port is already low unless all its writes have
been answered. A response in cycle t gives the port high from cycle t + 2.
Retired elements of a killed instruction count until they are answered or
discarded, and elements discarded before they retire never count. An element
of a killed instruction can still retire in the cycle after the kill, so from
the second cycle after a kill the port stays low until the killed
instruction's retired elements have been answered or discarded. The port can
be low while no completed store is pending, because elements of an
instruction in flight may have retired.
It is low from the start of a core reset until the reload of the
configuration completes, and can first rise in the same cycle as
``seq_issue_ready``.

Kill and TLB invalidate
~~~~~~~~~~~~~~~~~~~~~~~

=====================  ===  =====  =========================================================
port                   dir  width  meaning
=====================  ===  =====  =========================================================
``seq_kill_valid``     in   1      discard the instruction with ``seq_kill_tag`` and all younger
``seq_kill_tag``       in   5      the oldest instruction to discard
``seq_tlb_inv``        in   1      invalidate every micro-TLB entry
=====================  ===  =====  =========================================================

A kill names an instruction that has been issued and has not completed. The
killed instructions never complete. Elements of theirs that were already
retired may have written the register file or memory, so the sequencer
issues a killed instruction again from its original vstart. Because every
page is cacheable, performing such a store or load again gives the same
result. Store elements of the killed instructions that the unit has sent to
the cache are performed, and the others are discarded, retired or not. The
retired elements of a named instruction whose completion would have been
shown in the next cycle may still drain. An instruction offered in the same
cycle as a kill counts as younger than the named one and is discarded with
it. A kill that names the
instruction whose completion is shown in that cycle leaves that instruction
completed and discards only the younger ones.

An invalidate takes effect for every element that reaches the tag compare in
the cycle after it or later. A walk that is outstanding when it arrives is
marked stale: its response is not entered, and the element is walked again.
The last walker fault is remembered for its page until the next invalidate
or another page's fault, so software that maps a page after a page fault
must invalidate before the access is issued again.

Vector register file (west edge)
--------------------------------

=====================  ===  =====  =========================================================
port                   dir  width  meaning
=====================  ===  =====  =========================================================
``vrf_wr_valid``       out  1      a row write
``vrf_wr_ready``       in   1      the register file takes it
``vrf_wr_reg``         out  5      register number
``vrf_wr_data``        out  512    row data, byte ``b`` in bits ``8b+7:8b``
``vrf_wr_be``          out  64     byte enables (the element mask)
``vrf_rd_valid``       out  1      a row read request
``vrf_rd_ready``       in   1      the register file takes it
``vrf_rd_reg``         out  5      register number
``vrf_rd_resp_valid``  in   1      read data returns, in request order
``vrf_rd_resp_data``   in   512    the row
=====================  ===  =====  =========================================================

Reads serve the mask register v0, index rows and store data. The first index
row of an issued indexed instruction with a non-zero vl may be read while the
instruction ahead of it still runs. A response may
come one or more cycles after its request. The unit always takes it, and
keeps at most four reads outstanding. The sequencer keeps the registers that
an instruction reads unchanged until it completes.

A load's rows are written after its elements have retired and before it
completes. A row is written once, with byte enables for exactly the active
elements below the instruction's end. A row with no such byte may be
skipped.

L1 data cache (east edge)
-------------------------

=====================  ===  =====  =========================================================
port                   dir  width  meaning
=====================  ===  =====  =========================================================
``dc_req_valid``       out  1      a request (uses one credit)
``dc_req_kind``        out  1      0 line, 1 word pair
``dc_req_write``       out  1      1 for a store
``dc_req_addr0``       out  40     line address, or the first word's address
``dc_req_addr1``       out  40     the second word's address (word pair)
``dc_req_data``        out  512    write data
``dc_req_be``          out  64     byte enables
``dc_req_tag``         out  8      returned with the response
``dc_credit``          in   1      one request credit returned
``dc_resp_valid``      in   1      a response, in request order
``dc_resp_tag``        in   8      the request's tag
``dc_resp_data``       in   512    read data
``dc_resp_err``        in   2      error on the line or first word (bit 0), second word (bit 1)
=====================  ===  =====  =========================================================

The unit holds 16 credits after reset and sends a request only while it
holds one. The cache returns a credit for each request that it frees, which may be
before or after that request's response, and
answers every request, reads and writes alike, once, in request order. It
performs the requests of this port in the order received, and answers a write
only once the write is performed, so that every other port of the cache sees
its data from then on. A cache that returns a credit before answering must
hold every answer that it owes.

A line request carries a 64-byte aligned physical address and the line in
byte order, with a byte enable for each byte that is read or written. A word
pair request carries two 8-byte aligned addresses. The first word's bytes go
in bytes 0 to 7 of the data, enables and response, the second word's in
bytes 8 to 15. A pair with one element has no enable in bytes 8 to 15, and its
second address has no meaning. The two
words may be equal. The unit puts the lower-numbered element in the first
word, and the cache writes the second word after the first.

A load error marks the elements it covers as access faults. An error on a
store is imprecise: it is counted and logged in the registers below, and
raises ``csr_irq`` if enabled.

Page-table walker (south edge)
------------------------------

======================  ===  =====  =========================================================
port                    dir  width  meaning
======================  ===  =====  =========================================================
``ptw_req_valid``       out  1      a walk for a 4 KB page
``ptw_req_ready``       in   1      the walker takes it
``ptw_req_vpn``         out  27     virtual page number (address bits 38 to 12)
``ptw_resp_valid``      in   1      the walk's result
``ptw_resp_vpn``        in   27     the page that was walked
``ptw_resp_ppn``        in   28     physical page number (address bits 39 to 12)
``ptw_resp_perm``       in   3      bit 2 user, bit 1 write, bit 0 read
``ptw_resp_cacheable``  in   1      the page is cacheable
``ptw_resp_fault``      in   1      the walk found no valid leaf (page fault)
======================  ===  =====  =========================================================

At most one walk is outstanding. A response whose VPN differs from the
outstanding request's is ignored. A superpage is entered as the 4 KB page
that was walked.

Control and status registers (AHB-Lite, ``hclk``)
-------------------------------------------------

=====================  ===  =====  =========================================================
port                   dir  width  meaning
=====================  ===  =====  =========================================================
``csr_hsel``           in   1      slave select
``csr_haddr``          in   12     byte address
``csr_htrans``         in   2      transfer type
``csr_hwrite``         in   1      write
``csr_hsize``          in   3      transfer size, word only
``csr_hwdata``         in   32     write data
``csr_hready``         in   1      bus ready
``csr_hreadyout``      out  1      slave ready
``csr_hrdata``         out  32     read data
``csr_hresp``          out  1      error response
``csr_irq``            out  1      store error interrupt
=====================  ===  =====  =========================================================

Every transfer takes one wait state. An error response takes its place, with
``csr_hreadyout`` low and ``csr_hresp`` high in the first cycle and both high
in the second. Only 32-bit accesses to word addresses are defined. Any other
size, an unmapped address, and an access to a core-domain register while the
core domain is in reset or has not received its configuration (after either
reset, until the full push has landed and ``SYNC_BUSY`` reads 0) end with the
two-cycle AHB error response. A write to a read-only register is ignored.

=========  ==================  ======  =====  =====================================================
address    name                domain  reset  fields
=========  ==================  ======  =====  =====================================================
``0x000``  ``CTRL``            fabric  0      bit 0 ``IRQ_EN``
``0x004``  ``STATUS``          fabric  0      bit 0 ``STERR`` (write 1 to clear), bit 1 ``SYNC_BUSY`` (read-only)
``0x008``  ``STERR_ADDR_LO``   core    0      bits 31 to 0 of the last failed write request's address (of a word pair, its first failed word)
``0x00C``  ``STERR_ADDR_HI``   core    0      bits 7 to 0: bits 39 to 32 of that address
``0x010``  ``STERR_COUNT``     core    0      failed write requests since the core reset, a word pair counting once (16 bits, saturating)
``0x014``  ``PERF_DONE``       core    0      completions, trapped and trimmed ones included (32 bits, wrapping)
``0x018``  ``PERF_REQ``        core    0      cache requests sent (32 bits, wrapping)
``0x100``  ``PMPCFG0`` to 15   fabric  0      at ``0x100 + 4n``: bit 0 R, 1 W, 4:3 A (0 off, 1 TOR, 3 NAPOT)
``0x140``  ``PMPADDR0`` to 15  fabric  0      at ``0x140 + 4n``: bits 27 to 0, physical address bits 39 to 12
=========  ==================  ======  =====  =====================================================

``STERR`` is set for every counted store error, in the cycle after the copy
of that error reaches the fabric domain, also once ``STERR_COUNT`` has stopped
at 0xFFFF. ``csr_irq`` is ``IRQ_EN`` and ``STERR``, from a flip-flop. Around
resets these rules hold:

- A core reset clears the count and sets no ``STERR``.
- Errors counted while the fabric domain is in reset, up to about six
  ``hclk`` cycles after ``hresetn`` rises, set no ``STERR``. They show in
  ``STERR_COUNT`` and ``STERR_ADDR``.
- A core reset clears an error counted up to about ten ``hclk`` cycles before
  it acts, before that error reaches the fabric domain.

PMP has 4 KB granularity. Entry ``n`` with A = TOR matches pages from
``PMPADDR(n-1)`` (0 for entry 0) up to but not including ``PMPADDR n``. With
A = NAPOT and ``t`` trailing ones in ``PMPADDR n`` it matches the naturally
aligned range of ``2^(t+1)`` pages that holds ``PMPADDR n``. The register
holds address bits 39 to 12, and the privileged specification's bits below
them read as ones, so the smallest NAPOT range is 8 KB and a single 4 KB page
needs TOR. The lowest-numbered matching entry decides with its R (loads)
and W (stores) bit. A page that no entry matches is denied. A = 2 (NA4) is
treated as off.

Writing a ``PMPCFG`` or ``PMPADDR`` register sends that entry to the core
domain, and ``SYNC_BUSY`` reads 1 until it lands. Elements checked in that
window may use the old or the new entry (the order is free). Software that
changes PMP waits for ``SYNC_BUSY`` to read 0 before it issues accesses that
depend on the change.

The core-domain registers are copies that are refreshed about every five
``hclk`` cycles. A copy shows a change of the core's value within 9 ``hclk``
cycles. A store error is counted when the store buffer logs it, after every
older write has been answered.

Clocks, resets and scan (south edge)
------------------------------------

=================  ===  =====  =========================================================
port               dir  width  meaning
=================  ===  =====  =========================================================
``clk``            in   1      core clock, 800 MHz
``hclk``           in   1      fabric clock, 400 MHz, asynchronous to ``clk``
``rst_n``          in   1      core domain reset, active low, asserted asynchronously
``hresetn``        in   1      fabric domain reset, active low, asserted asynchronously
``scan_en``        in   1      scan shift enable
``scan_in``        in   8      scan chain inputs
``scan_out``       out  8      scan chain outputs
=================  ===  =====  =========================================================

Each reset passes a two-flop synchroniser in its own domain, so it takes
effect from the third rising edge of its clock after the input falls, and
ends two edges after the input rises. In this section the start of a reset
means that third edge. ``rst_n`` is the reset of the whole core
clock domain: the sequencer, the register-file ports, the cache's vector
port and the walker port are reset with it, so no request is outstanding
after it.

A core reset alone empties the instruction table, both buffers and commit,
invalidates the micro-TLB, restores 16 cache credits, and reloads the core
copy of the configuration from the fabric domain. ``seq_issue_ready``,
``vrf_wr_valid``, ``vrf_rd_valid``, ``dc_req_valid`` and ``ptw_req_valid``
stay low from the start of the core reset until that reload completes, and
``seq_done_valid`` stays low over the same time.
Inputs are ignored until the core reset ends, two edges after ``rst_n`` rises.
After that the cache, reset with ``rst_n``, owes nothing, and it must send no
credit or answer before the unit's first request. Core-domain CSR
registers answer with an error response from the start of the core reset
until the reload completes.

A fabric reset alone returns every CSR to its reset value, answers no AHB
transfer (``csr_hreadyout`` high, ``csr_hresp`` low, data 0) while
``hresetn`` is low and at the first rising edge of ``hclk`` after it rises
(a master reset by ``hresetn`` starts no transfer there), and sends the reset
configuration to the core domain once it leaves reset. The core keeps working on its current configuration until
that update lands. A transfer whose address phase is sampled at the second
rising edge of ``hclk`` after ``hresetn`` rises, where the fabric reset ends,
is refused with the two-cycle error response and is not performed. Transfers
are served as usual from the third edge on.

In scan shift (``scan_en`` high) both clocks run at 100 MHz. In functional
mode ``scan_en`` is 0 and ``scan_out`` carries no information.

Requests that meet
------------------

========================================  =====================================================================
case                                      outcome
========================================  =====================================================================
load after store, overlapping line        the load waits until the store has drained, then reads the stored data
store after load, overlapping             the load reads the old data, also when it is killed and issued again, because a younger store on its page waits until it has completed
two elements on one word                  both are performed, and a store's later element (higher index) wins
two elements of one indexed store         the higher-numbered element's data remains, ordered or not
a fault on the second element of a pair   the first element is written alone, in a pair with no enable in bytes 8 to 15
a kill against a drain                    an element already sent to the cache is performed, and the rest of the killed instruction is not
a TLB invalidate against a walk           the walk's response is dropped, the element is walked again
a CSR write against accesses in flight    an element may be checked against the old or new entry until ``SYNC_BUSY`` falls
a core reset against traffic              every request in flight is forgotten, and the reset behaviour above applies
a fabric reset against traffic            the core keeps its configuration and traffic continues
========================================  =====================================================================
