Vicosa-VMU design review
========================

The plan was reviewed before any design work by three independent reads that
had only the requirements and the plan. Each read hunted one kind of fault
across the whole design: ordinary operation (O), limits, errors and mode
changes (L), and budgets (B). Every finding was worked through a concrete
case, and the plan was changed as the table says. Later changes to the
architecture were reviewed the same way (A rows), most of them found by the
protocol models. A second read of the plan, again with only the requirements,
worked six more cases through it (C rows). Each was run as a directed test on
the design as it then stood, and only C6 failed there. The release 1.1 change
to the page check (E rows) was reviewed with only the specification's page
check section and the proposed change, by working refills, parity clears,
invalidates and flushes in the same and the next cycle, on one lane and on
both, through the RTL and a directed micro-TLB testbench of 150 seeds. Release 1.2's power and area
recovery (F rows) was reviewed with the specification's section on it, the
1.1 baseline and the flow, by a read that had no part in the plan, hunting
faults in shift at FF, the scan order, the register files' hold, threshold
swaps under the aging derate and each sign-off corner, on two trial layouts
timed at SS and FF. Release 1.4's hold of store entries for loads in
flight (G rows) was reviewed with only the requirements and the changed
specification and interface, by working kills of each instruction of a
sequence, a second kill during a flush, traps, trims, stores of more than 64
entries, reused ids, full buffers and the throughput workloads through the
rule. The last column names the testbench run (``+test=NAME``)
or the flow run that covers each row. Flow runs marked "not yet run" are
still open.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - The sequencer splits vlsseg3e32 into three strided accesses. A fault
       at segment 3 of field 0 traps with vstart 3, while fields 1 and 2 of
       segments 0 to 2 were never loaded or stored.
     - high
     - The unit takes a segment access whole and generates it segment by
       segment, so commit and vstart count segments.
     - ``segments``
   * - O2
     - Unaligned vle8 at a0 = P-32 with the next page unmapped. Line 0 waits
       in the rotator carry for line 1, which never comes, so bytes 0 to 31
       are lost or commit hangs.
     - high
     - The carry is flushed as a partial row at the last line, at a line that
       makes no access and whenever the next response is not the adjacent
       line.
     - ``masks``, ``faults``, ``errors`` (error on the second line)
   * - O3
     - Masked unaligned vle8 with one whole line masked off. The rotator
       pairs line 0 with line 2, so elements 96 to 127 get the bytes of
       elements 160 to 191.
     - high
     - The response tag carries the line index, a fully masked line is still
       generated as a line that makes no access, and it flushes the carry.
     - ``masks`` (whole lines masked at start, middle and end)
   * - O4
     - Eight instructions in flight against about 20 cycles from issue to
       completion give 0.57 lines a cycle for back-to-back LMUL 1 loads.
     - medium
     - The instruction table keeps completion state only, for 24
       instructions, and address fields stay in a two-entry issue queue.
     - ``workload`` (``unit_stride_lines_per_100_cycles``)
   * - O5
     - A stride of 1024 puts every element in one 64-bit bank, so a
       same-bank split halves strided throughput, and random gathers lose an
       eighth.
     - medium
     - A word pair request carries two independent word addresses. The cache
       serves any two words and paces itself with credits.
     - ``workload`` (strided and indexed figures)
   * - L1
     - vle8ff with vl 64 whose line holding elements 48 to 63 faults. vl is
       trimmed to 48, but row 0 is never sent because elements 48 to 63 never
       commit. A plain vle8 loses elements 0 to 47 below vstart.
     - high
     - A row is sent when every active element in it below the instruction's
       end has committed, with enables for those elements only, and before
       the completion of a trapped or trimmed instruction.
     - ``faults``, ``fof``
   * - L2
     - vle8ff trimmed in cycle c, and a younger vse8 issued with the old vl
       retires in c+1 and drains in c+3, before a kill from the sequencer can
       arrive.
     - high
     - A trim is handled like a trap. Commit stops at the trimmed
       instruction and discards every younger one with its rows and store
       entries.
     - ``fof``, commit model
   * - L3
     - Core reset with 12 reads, a walk and a register-file read outstanding.
       Credits are counted twice, and stale read data and a stale PPN are
       taken after reset.
     - high
     - ``rst_n`` resets the whole core clock domain, including the cache's
       vector port, the walker port and the register-file ports. The walker
       response carries its VPN.
     - ``reset_core``, message model
   * - L4
     - Core reset alone after an even number of configuration transfers. The
       acknowledge toggle equals the request toggle after reset, no reload
       starts and issue stays blocked for ever. The fabric side cannot tell
       when to answer with an error.
     - high
     - Each domain's reset state is synchronised into the other, both ends
       of every handshake are held in reset while either side is, the core
       asks for a full push after reset, and core-domain registers answer
       with an AHB error until it lands.
     - ``reset_core`` (after 0, 1 and 2 PMP writes), ``csr``
   * - L5
     - TLB invalidate between a walk request and its response. The old
       translation is refilled and later accesses reach the old physical
       page.
     - high
     - An invalidate during a walk marks the walk stale. Its response is not
       entered and the element is walked again.
     - ``tlb``, message model
   * - B1
     - Macro columns across the data flow. 1,415 nets must cross the inner
       load buffer column where only M6 runs east and west over the macros,
       with about 1,450 tracks left after straps.
     - high
     - The macros stand in rows along the north and south edges, so the
       buses run through the central band and cross no macro.
     - global route of the placed design, congestion per layer, run
       ``r02-place``: no overflow, M3 22.8%, M6 22.5%, M4 21.9%
   * - B2
     - The stage budget of 1,100 ps left out scan flip-flop clock-to-output
       (about 95 ps aged) and skew, and the macro read left out aging (252 ps,
       not 240).
     - medium
     - About 1,000 ps a stage and 252 ps a macro read are budgeted.
     - placed timing at the aged slow corner with the worst path of each
       unit, runs ``r02-place`` and ``r04-place`` (+50.7 ps in func)
   * - B3
     - Macro clock pins hung on the tree after it is built. 50 fF on a leaf
       sized for 20 fF gives about 140 ps of clock transition and moves that
       leaf's registers by about 60 ps.
     - medium
     - The macro clock pins are sinks from the first run, each macro on a
       leaf buffer of its own sized for its load.
     - clock report and ``make macro-clock`` on the routed design
       (``r13-regfile-clock``): the macros are off the register tree, each on
       a leaf buffer of its own fed by a segment trunk on M6 and M7, and the
       worst clock transition is 73.9 ps at SS (52.7 ps in ``r12-signoff``,
       where the tree builder balanced the macros with the registers)
   * - B4
     - Every macro input needs 50 ps of hold while a flip-flop's
       clock-to-output at FF is about 40 ps, so 2,622 pins fail hold at FF.
     - medium
     - The macros are clocked about 40 ps ahead of the register mean, and
       hold buffers are budgeted in the pin channels.
     - hold at FF in both modes on the routed design, and ``make
       macro-clock`` (``r13-regfile-clock``): the macros are clocked 28 to
       57 ps ahead of the register mean at SS and 13 to 36 ps at FF, and 33
       hold buffers cover their inputs (329 in ``r12-signoff``, at -5.5 to
       +6.8 ps). The worst hold slack into a macro is +10.5 ps at FF. The
       reads lose the same margin, so the design holds 8,767 hold buffers
       (8,275 in ``r12-signoff``)
   * - B5
     - The plan put 35 cells on each of 256 entries, nearly the whole commit
       unit, so trimming the parameter by that slope would cut tracking
       without cause.
     - low
     - The cost of an entry is taken from the first synthesis's report per
       unit before ``COMMIT_ELEMS`` is set.
     - first synthesis at 256 and 128 with cells per unit, runs
       ``r01-synth`` and ``r03-synth`` (about 21 cells an entry),
       ``workload`` (indexed figure unchanged at 128)
   * - A1
     - Segment fields two a cycle, as first planned. vlseg2e32 with vl 16
       sends field 0 and field 1 of segment 0 in one cycle. They go to vd and
       vd+1 at byte 0, which is load buffer macro 0 in two different rows,
       and a macro has one write port. A segment store needs rows of vd and
       vd+1 in the same cycle from one register-file read port.
     - medium
     - Segment accesses run one field a cycle on lane 0. Plain pairs are
       formed only when the two elements do not fall in one macro in
       different rows. The case takes 32 cycles of address generation
       instead of 16.
     - ``segments``, ``workload``
   * - A2
     - A flush frees the ids of discarded instructions at once. vle8ff W
       trims vl from 256 to 100. The younger vle8 X (EMUL 4, rows v8 to v11)
       has the reads of lines 2 and 3 in flight and is discarded. X is issued
       again with vl 100 and gets the same id and rows. The late responses
       for lines 2 and 3 set written bytes in v10 and v11, which the new X
       sends, so tail bytes above element 100 change.
     - high
     - The flush waits until every outstanding cache read and register-file
       read has returned, dropping their data. Discarded ids are freed, and
       the front restarts, only after that. A row's enables cover only its
       own instruction's active elements.
     - ``fof``, ``ordering``, commit and message models
   * - A3
     - The trapped instruction leaves the table at its completion. vlse64
       with vl 4 sends two word pair reads. The first response has an error
       on its first word, so the instruction traps at element 0 and
       completes while the second read is in flight. That response arrives
       for a freed id.
     - high
     - A trapped or trimmed instruction belongs to the flushed range and
       keeps its id and rows until the flush ends. Responses of ended or
       discarded instructions are dropped.
     - ``errors``, commit model
   * - A4
     - Row enables taken from the byte-written flags. vlse64 with vl 2 reads
       elements 0 and 1 as one pair, and the response has an error on the
       second word. Element 1 traps, but its bytes 8 to 15 were written and
       would reach the register file.
     - high
     - Row enables are limited to the elements below the end, and a row with
       no such byte is not sent. With the error on the first word instead, no
       row is written at all. The byte flags were later removed, and the
       enables are worked out from the element range and v0 when a row is
       sent, which keeps the same limit.
     - ``errors``, ``fof``, commit model
   * - A5
     - Kill against completion. vle8 page faults at element 0, and the
       sequencer kills that instruction in the cycle its trap completion is
       decided. The killed instruction completes.
     - high
     - A kill holds back the completion decided in its cycle. A completion
       already shown on ``seq_done_valid`` in the kill cycle stands, and
       only younger instructions are discarded.
     - ``ordering``, ``faults``, both models
   * - A6
     - Store buffer entries looked up by instruction id and element. vse64 X
       retires element 0 into entry E0, which has not drained. X is killed
       and issued again with the same id, and its element 0 takes entry E1.
       Its retirement matches E0, which then drains as if E1 had retired.
     - high
     - Commit refers to store entries by their index, never by id.
     - ``ordering``, commit model
   * - A7
     - Kill against a word pair. vsse64 with vl 2 holds elements 0 and 1 in
       one entry. Element 0 retires, and a kill arrives before element 1
       does. Draining the whole entry writes element 1, and the reissued
       instruction then page faults at element 1.
     - high
     - Each entry has a two-bit lane-valid in flip-flops. A kill clears the
       lanes that did not retire, and the drain masks their bytes. An entry
       with no lane left is freed.
     - ``ordering`` (kill against drain), commit model
   * - A8
     - Credits returned before responses. The cache returns each credit when
       it accepts the request and answers 30 cycles later. The unit sends a
       17th request while 16 responses are owed, and the response FIFO
       overflows.
     - high
     - The unit counts unanswered requests as well as credits and stops at
       its 16 FIFO slots.
     - ``credits``, message model
   * - A9
     - TLB miss handled by holding P1 to P4 instead of squashing and
       rewinding. A lane at P3 has hit entry 5 and waits behind a missing
       lane at P4. If the refill chooses entry 5 as its victim, the held lane
       reads the new page's PPN for its old page.
     - high
     - The refill never chooses an entry that a lane in P3 or P4 is using,
       and a lane entering P3 drops its hit on the entry being refilled. The
       hold itself stays, because a rewind would need the address context of
       up to five instructions.
     - ``tlb`` (misses back to back on different pages)
   * - A10
     - First index row read ahead, to reach the indexed throughput. (a) The
       issue-queue head is vluxei with vl 0, so its index group has no row,
       and the unit reads v(vs2) for it anyway. (b) The running vluxei is on
       its last, odd row, and the head's row 0 takes the even slot; when the
       running instruction ends, the unit's next-row prefetch still sees the
       odd row held and reads the row after it, for an instruction that is
       no longer in flight. (c) A trap flushes the head after its row was
       read ahead.
     - medium
     - The read ahead waits for a non-zero vl. The next-row prefetch runs
       only while an indexed instruction runs, and a row read ahead is never
       taken as the running instruction's. A flush, or a start with another
       register, drops it. Cases (a) and (b) were found by the bench's
       register-read check before the change landed. A start with another
       register cannot arise, since only the head is read ahead; no run
       reaches it.
     - ``workload`` (indexed figure 185), ``tlb`` (a), ``credits`` (b),
       ``faults``, ``tlb`` and ``errors`` (c: a flush met a row read ahead
       2, 1 and 1 times in an instrumented run of the sign-off seeds), and
       the index row read count of every run, which fails ``faults`` when
       index rows are fetched outside the run state and ``ordering`` when
       they are kept for the next instruction (``make test-index-reads``)
   * - C1
     - A store retires on its checks alone. With the store buffer full and
       credits withheld, a store of v8 passes P7 but its row cannot enter the
       buffer. It retires and completes, the sequencer lets a younger
       instruction write v8, and the new value reaches memory.
     - high
     - None needed. Buffer space is reserved before P7, and commit treats a
       store element as done only once its row and enables are written into
       the buffer. An assertion checks that no entry retires before its data
       is written.
     - ``credits`` (register changed in the cycle its store completes)
   * - C2
     - A fault on the second element of a word pair. vsse64 with a stride of
       4096 puts elements 4 and 5 in one entry, element 5 page faults, and the
       entry never drains because it holds an element at the drain pointer.
       Element 4 is lost although vstart 5 says it was stored.
     - high
     - None needed. A faulting lane makes no access and gets no enables, so
       the entry holds element 4 alone and drains. The interface now states
       the outcome, and an assertion checks that retirement never stops
       inside an entry.
     - ``faults`` (strided, segment and indexed variants, restarted from
       vstart)
   * - C3
     - The sequencer orders scalar accesses but cannot see when vector stores
       reach the cache. A completed store still in the store buffer is
       overtaken by a younger scalar load of its address on the scalar port.
     - high
     - New output ``seq_stores_drained``, high when no retired store waits in
       the buffer and every write has been answered. The cache answers a
       write only once it is performed.
     - ``credits``, and a check in every run that the port is high only when
       every completed store is in memory
   * - C4
     - Two ordered stores to one word within one pair request. vsoxei64 with
       equal indices for elements 0 and 1 leaves element 0's data if the
       cache writes the second word first.
     - medium
     - None needed in the design, which puts the lower-numbered element in
       the first word. The interface already required the cache to write the
       second word after the first. The testbench cache now does so, and an
       assertion and a testbench check hold the element order of every pair.
     - ``ordering`` (equal indices, ordered and unordered, 8 to 64-bit
       elements, segments, stride 0)
   * - C5
     - A micro-TLB parity error handled as a miss leaves the bad entry valid.
       The refill enters the page a second time, the next lookup hits both
       entries and reads a mix of two entries' data, or the element is walked
       forever.
     - high
     - None needed. The lane that sees the parity error clears that entry's
       valid bit in the same cycle, a cycle before its walk starts.
       Assertions check that no lookup matches two valid entries and that no
       refill enters a page already held.
     - ``tlb_parity`` on the fault-injection bench (``make bench-inject``),
       a bit flipped in the entry data of one or both macros, both lanes
   * - C6
     - A fabric reset during a PMP entry transfer. The reset cleared the
       transfer registers and the request toggle while the core could be
       loading them, so the core could take mixed bits, or see a false
       toggle and load entry 0 with zeros, and a protected page could pass.
     - high
     - The entry is sent from hold registers without reset that change only
       on a launch, and the toggle returns to its reset value only while the
       far end is held in reset. The status snapshot crossing back follows
       the same rule. The timing argument is in the specification.
     - ``reset_fabric`` (fabric reset at twelve phases around a transfer;
       failed in four of twelve rounds before the fix)
   * - E1
     - A hit on entries 0 and 1 leaves P3 in the cycle in which another
       page's refill writes entry 2. With 1.1 the lanes keep the data read in
       that cycle. A register file whose read is disturbed by a write to
       another row in the same cycle would hand a wrong page to the PMP check
       and the cache, with good parity. Release 1.0 read the rows again and
       never used such data.
     - medium
     - The specification and the integration notes now state that a read
       returns the addressed row's stored data when another row is written
       in the same cycle, as the register file's two ports and its model
       give. A register file without that property must keep 1.0's re-read.
     - ``tlb`` (its refill phase checks every element's physical address at
       commit against the reference model), and ``make test-eco-regfile``,
       in which a register file model that inverts such a read fails the
       ``tlb`` run on the 1.1 RTL (a parity error and a walk, 28 cycles) and
       passes it on the 1.0 RTL
   * - E2
     - The page-check probe of 1.0 took a step as a hit from the P4 hit bit
       and left out every P4 cycle after a refill, so it passed 1.0, whose
       hits wait there, and could not show the change.
     - low
     - The probe counts the cycle after a refill. It passes the 1.1 RTL and
       fails the 1.0 RTL.
     - ``tlb`` with the counting probe (``make eco-bench``, and
       ``make test-eco-bench`` on the 1.0 RTL)
   * - E3
     - The specification still promised eight cycles for a hit after
       another page's refill, and gave the 1.0 figures.
     - low
     - The page check section describes 1.1 and says what 1.0 does.
     - documents
   * - F1
     - The register files kept on the register tree with a 40 ps lead asked
       of the tree builder as latency on their clock pins. The builder made
       the registers later instead of the register files earlier: 1,583
       tree buffers against 704, 312 um2 of clock tree against 162, about
       1.5 mW more clock power at SS, and a cell area 90 um2 over the goal.
     - high
     - Dropped. The register files keep their own branches, and each
       segment driver stands halfway between its channel and its tap, so
       that neither the tree nor the driver takes the whole tap wire.
     - ``r28-lp-trials`` (trials ``latency``, ``latency 20``, ``tap buffer``,
       ``driver at tap`` and ``halfway``), ``r29-lp``
   * - F2
     - Hold left at +0.1 ps at FF in both modes, while sign-off's
       extraction read hold 2.1 ps below the flow's on 1.1: 36 endpoints
       under 2.1 ps would fail at sign-off.
     - high
     - The repairs on routed estimates and on extracted wires keep 4 ps of
       hold; only the repairs on placement pad the missing ends alone.
     - sign-off ``slack``, ``r30-lp-signoff``
   * - F3
     - The plan's savings were wrong. Only 3,916 hold buffers (314 um2) of
       1.1 end on scan inputs, not about 5,000, and the hold cells halve a
       chain's area rather than cutting it to a fifth. The power bound left
       out the port buffers, the clock tree and the logic, which the plan
       itself names as recoverable.
     - high
     - The section gives the baseline's figures and the power that each
       cause can give, and states the expected miss of the power goal as a
       figure, which the pending list carries once measured.
     - documents, ``r27-baseline``, ``r30-lp-signoff``
   * - F4
     - The register files' lead is aimed and checked at SS, but their
       inputs need it at FF, where it is about 0.58 times as large. A tree
       that gave no lead would pass every check and need about 2,600 hold
       cells on macro inputs.
     - medium
     - The register-file clock report gives the lead at both corners, and
       the baseline counts the hold buffers on macro inputs.
     - ``make lp-macro-clock``, baseline ``macro input`` row, ``r30-lp-signoff``
   * - F5
     - Power recovery on placement estimates took the store rotator's path
       to the north row from +59.1 to +17.4 ps, under the 20 ps it keeps.
     - medium
     - The known-risks report runs on 1.2 and its figures replace 1.1's in
       the specification. Sign-off judges setup at every corner.
     - ``make lp-known-risks``, sign-off ``slack``
   * - F6
     - The flow reads the constraints before the parasitics and times both
       corners in one session, while sign-off reads one corner a session.
       A port path read +27.9 ps in the flow and +11.1 ps in sign-off's
       order.
     - medium
     - Not changed in the flow. The 4 ps hold margin covers the known hold
       gap, and only sign-off's slack is taken as the figure.
     - sign-off ``slack``, ``r30-lp-signoff``
   * - F7
     - Hold repair with the scan enable free times paths through the scan
       enable that sign-off never times, since it holds the enable constant
       in both modes. It also drove a 600 ps setup miss on those paths.
     - medium
     - Release 1.2 keeps the scan enable's case during hold repair; the
       timer checks scan inputs with the case held, and shift hold is
       repaired in shift.
     - ``r29-lp`` (clock tree log), sign-off ``slack``
   * - F8
     - ``make lp-scan-sim`` flushed the 1.0 netlist, and no target signed off
       1.2 with the project's own checks.
     - medium
     - ``make lp-checks`` passes 1.2's netlist and folders to the scan flush
       and reset run, and ``make signoff`` signs off 1.2.
     - ``make lp-checks``, ``r30-lp-signoff``
   * - F9
     - One walk over all core flip-flops was cut into seven chains, so heads
       and tails lay anywhere, up to 339 um from their ports. One tail
       missed functional setup at its scan output by 101 ps, which started a
       design-wide resize at the clock tree.
     - low
     - The leaves are split west to east into the seven chain lengths, and
       each chain is walked from its scan input up its west half and down
       its east half.
     - ``r29-lp`` (clock tree log)
   * - F10
     - The step cost takes the difference of nominal SS arrivals, while hold
       at FF depends on the latency that two leaves do not share.
     - low
     - Not changed. The remaining scan-input hold buffers are counted by
       the baseline.
     - baseline ``scan input`` row
   * - F11
     - Hold cells stand ahead of port buffers on 140 input ports, where an
       HB cell's transition reaches about 130 ps at 5.8 fF at SS.
     - low
     - Not changed. Sign-off's electrical check judges every pin against
       150 ps.
     - sign-off ``electrical``
   * - F12
     - The specification and the flow disagreed on the register-file clock
       while the trials ran.
     - low
     - The section describes the chosen branches.
     - documents
   * - G1
     - A flush ties a slot to the youngest instruction kept, which may have
       completed already (a kill naming the instruction whose completion is
       shown) or may not exist (a kill naming the oldest). A later store on
       that page would wait for a completion that never comes. A second kill
       that discards a tied store left the tie in place.
     - high
     - Every flush ties again whatever it discards, load or store, and a
       slot or wait ends as soon as its instruction is no longer in flight.
       The RTL did so; the text now says it. A slot whose youngest load a
       flush discards is kept until the tie lands (``reissue_page_kept``).
     - ``ordering`` (``reissue_store_load``, ``reissue_page_kept``)
   * - G2
     - A second kill during a flush was not described, so its retired
       entries might survive and wait for a killed load.
     - low
     - Each kill holds drains and cuts the store buffer at its own point
       when its flush starts.
     - ``ordering`` (kill cases)
   * - G3
     - A completion held back by a kill could end a store's wait before
       the load is killed and issued again.
     - low
     - Not changed. Only the named instruction's completion is held back,
       and the cut discards every younger entry before any drain starts.
     - ``ordering`` (``reissue_held_row``)
   * - G4
     - A store entering P7 in the cycle that an older load on its page
       leaves would find no slot.
     - low
     - Not changed. The wait is decided when the store leaves P7, a cycle
       after the load at the earliest, when its slot is written.
     - ``ordering`` (``reissue_store_write``)
   * - G5
     - Entries carry no id, so nothing said where a kill cuts the store
       buffer once a killed instruction's entries have retired.
     - low
     - The commit unit keeps each instruction's store buffer position at its
       first record, as for unretired lanes, and the text says so.
     - ``ordering`` (``reissue_older_kill``)
   * - G6
     - The interface let a named instruction's retired elements drain, while
       the specification discarded every unsent entry of a killed one.
     - low
     - Flush states that an instruction whose completion a kill holds back
       keeps its retired entries.
     - documents
   * - G7
     - A testbench cannot tell a late drain from a discarded one by timing.
     - low
     - Not changed. The bench judges register rows and memory after the
       reissue, which is what the rule protects.
     - ``ordering`` (reissue cases)
   * - G8
     - The Flush text still spoke of a word pair split by a kill.
     - low
     - A pair entry retires whole and a faulting lane never enters one, so
       no flush splits an entry. The commit model confirms it.
     - documents, ``make model``
   * - G9
     - Sixteen pages hold one stride-1024 load only at vl 64, not at vl 128.
     - low
     - The text gives the workload that sets the size and what a larger load
       costs.
     - ``workload`` (188 strided elements per 100 cycles)
   * - G10
     - The commit model neither reissued killed instructions nor let the
       register file refuse a row, so it could not show the fault.
     - low
     - The model reissues killed instructions and lets rows wait, with the
       rule (Protocol models).
     - ``make model``
   * - G11
     - The Throughput section does not state where the mixed workload's loads
       and stores lie, so the cost of the rule cannot be judged from it.
     - low
     - Not changed. The bench's loads and stores use separate pages, and
       the measured rates are those of 1.3.
     - ``workload``
   * - G12
     - A kill of the trapped instruction during its trap flush is not
       described (known before this change).
     - low
     - Not changed in this release.
     - not yet run
