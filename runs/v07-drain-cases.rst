v07-drain-cases: a killed load issued again after a younger store drained
==========================================================================

The fault
---------

On the 1.3 RTL, a unit-stride load of line X retires with its data and then
waits for its row to be written. A younger one-word store to X + 12 retires
behind it and drains. The sequencer kills the load before it completes and
issues the load and the store again. The load issued again reads X after
the store's write, so bytes 12 to 15 of its register hold the store's word.
The interface's Requests that meet asks for the old data. The cause is the
drain rule: a store retired behind a load could drain while that load could
still be killed, because a load is killable until it completes.

The mend is ``eco/drain.patch`` on top of ``eco/rtl.patch`` and
``eco/fix.patch`` (commit 43a308a, with the slot fix of c903e02 below). The order unit keeps the physical page of
every load lane that leaves P7 until the youngest load on it completes, in 16
slots and a spare. A store entry made on such a page waits in the store
buffer for the youngest load that left P7 before it. A kill discards every
store entry of the killed instructions that has not been sent to the cache,
and drains are held from the kill until the flush cuts the store buffer.

Design choices
--------------

The first forms held more stores and lost rate on the bench's workload
(``make drain-bench`` with each form, working tree after bb627fa):

=====================================================  ==========  ========  =======  =============
form                                                   unit lines  strided   indexed  indexed store
=====================================================  ==========  ========  =======  =============
1.3, no hold                                           97          188       186      200
every entry behind the oldest instruction in flight    94          188       172      -
physical line range of each of four loads              95          184       172      -
four page slots and a spare                            97          184       186      200
sixteen page slots and a spare (released)              97          188       186      200
=====================================================  ==========  ========  =======  =============

Physical pages are scattered, so a line range over a few loads covered the
store pages as well. With page tags, only a load over more pages than there
are slots takes the spare and holds every store, which the stride-1024 loads
of the strided workload do with four slots (16 pages at vl 64).

A store entry waits for one instruction, the youngest load that left P7
before it, rather than for the slots it met. A slot keeps taking younger
loads on its page, and a wait tied to the slot would have moved with it.

Cases
-----

Four phases of the ``ordering`` run, in ``tb/vmu_reissue_cases.svh``, each
check the load's rows against memory as it stood when the round began and
memory against the store's bytes, after the killed instructions were issued
again and completed:

========================  =====================================================  ==============================
case                      stimulus                                               kill
========================  =====================================================  ==============================
``reissue_store_write``   vle32 vl 16 of line X behind a walk, vse32 vl 1 of     the cycle of the store's write
                          X + 12, the cache answering in 7 cycles                request
``reissue_held_row``      the same pair, the register file holding the row 12    every cycle from the first row
                          cycles from its offer                                  offer or store write until the
                                                                                 load completes (17 rounds)
``reissue_strided_rows``  vlse32 stride 64 over 16 lines, a four-row store       the same sweep (4 rounds)
                          over lines 5 to 8
``reissue_older_kill``    an older vle32 on another page ahead of the pair,      the same sweep, naming the
                          its row held 8 cycles                                  older load (13 rounds)
========================  =====================================================  ==============================

``make test-reissue-on-fix`` (each case alone on the 1.3 RTL, commit
ce623a2): every case fails under its own name.

::

  reissue_store_write    ordering  fails  reissue_store_write: ordering seed 8 cycle 282: row v8 of #3 vle32 v8 base 0x100280 vl 16 vstart 0 emul 1 tag 2: byte 12 expected 0xc2 seen 0x31
  reissue_held_row       ordering  fails  reissue_held_row: ordering seed 8 cycle 316: row v8 of #4 vle32 v8 base 0x100000 vl 16 vstart 0 emul 1 tag 16: byte 12 expected 0x41 seen 0x0c
  reissue_strided_rows   ordering  fails  reissue_strided_rows: ordering seed 8 cycle 327: row v8 of #4 vlse32 stride 64 v8 base 0x100004 vl 16 vstart 0 emul 1 tag 8: byte 20 expected 0xce seen 0x8b
  reissue_older_kill     ordering  fails  reissue_older_kill: ordering seed 8 cycle 350: row v8 of #6 vle32 v8 base 0x100000 vl 16 vstart 0 emul 1 tag 19: byte 12 expected 0x41 seen 0x54

``make drain-case-runs`` on 1.4: the four pass alone, as do the kill and port
cases of 1.3. On 1.4 the store's write of ``reissue_store_write`` comes only
after the load has completed, so that case sends no kill and checks the plain
outcome; the three sweeps kill in every cycle up to the completion (17, 4 and
13 kills). The memory check cannot fail on 1.3, so it was shown to fail once
on a scratch bench whose cache drops writes with enables 0xf000, which was
not kept. Run to its end on 1.3, ``ordering`` reports 66 errors, all in the
four cases, in Verilator and in the four-state simulator alike.

Bench
-----

``make drain-bench`` at commit 31fe9aa: 14 of 14 runs pass. Unit-stride 97
lines, strided 188, indexed 186 and indexed stores 200 elements per 100
cycles, the page check 7 cycles. The six cases add about 4,400 cycles and
80 ms to ``ordering``. The twelve runs also passed at seeds 500 to 579 on
that bench, 960 runs on cores 12 to 14, and at seed 504 and seeds 580 to 679
on the bench and RTL of ce623a2 (the form of 43a308a), 1,212 runs, every one
ending with ``BENCH PASS``.

An earlier sweep over seeds 500 to 579 failed once, ``csr`` at seed 504::

  csr seed 504 cycle 10930: write word 0 to physical 0xa0648fd8, a page that no access may reach

The write was of a store element checked under the old PMP entry while
``SYNC_BUSY`` was high, whose store had completed and which left the store
buffer 11 cycles after its read, behind loads at the port. The bench closed
its window of old PMP entries when the window's instructions completed,
while the interface (Store drain) lets a completed store wait in the store
buffer. The sequencer now keeps the window open until every completed
store's bytes are in memory (commit ce623a2). The 1.3 RTL passes that seed
with either bench.

A page slot through a flush
---------------------------

A bench experiment on the form of 43a308a found a second way to the same
wrong data. An older load L0 on page P waits for its row; a younger load on
P leaves P7 and is killed; a younger store to L0's line then drains at once;
L0 is killed and issued again and reads the store's word::

  row v8 of #6 vle32 v8 base 0x100000 ... byte 12 expected 0x41 seen 0x54

The flush takes the discarded load out of the instruction table a cycle
before the order unit ties its slot to the youngest instruction kept, and the
slot ended in that cycle, so L0 lost its hold. From c903e02 no slot ends
while a flush waits or starts.

The protocol model showed that the tie of the next store's wait is needed
too: a store killed with a younger load on its word waits, once issued again,
for the load issued again, which waits at P7 for the store. The case
``reissue_store_load`` (commit 6adea26) kills such a pair while an older load
on the next page stays in flight. It passes on 1.3, which never holds stores,
so it stands in the pass list only. On a copy of the current 1.4 RTL without
the tie of the wait it hangs under its own name::

  reissue_store_load: ordering seed 8 cycle 1018: 1 instructions still in flight and 0 pending after 600 cycles, the oldest #10 vle32 v12 base 0x100040 vl 16 vstart 0 emul 1 tag 10

On the form of 43a308a the same removal changed nothing, because the slot
ended before the tie could matter.

The case ``reissue_page_kept`` (commit aac3e0a) makes the slot fault's
sequence in four rounds, the younger load killed 0 to 3 cycles after its
read shows at the cache port. It fails on the 1.4 RTL of 738fcf5 and on 1.3,
so it joins the cases that must fail on 1.3, and passes on the current 1.4
RTL::

  reissue_page_kept: ordering seed 8 cycle 328: row v8 of #5 vle32 v8 base 0x100000 vl 16 vstart 0 emul 1 tag 0: byte 12 expected 0x41 seen 0x0c

Review
------

The change was reviewed from the requirements and the changed documents
alone (``doc/design_review.rst``, rows G1 to G12). One high finding, a tie
after a flush to an instruction that has completed or does not exist, was
already handled in the RTL, which frees a slot or ends a wait as soon as its
instruction is not in flight, and ties again whatever a flush discards. The
text now says so. A kill of a trapped instruction during its trap flush (G12)
was not changed in this release.

Not checked
-----------

The bench cannot see whether a killed instruction's element was discarded or
sent shortly before the kill, only the register rows and memory after the
reissue. The mutant draw of the 1.4 RTL left the four survivors of 1.3
(26 of 30, 18 of 20 in control logic, ``r41-drain``).
