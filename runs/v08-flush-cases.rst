v08-flush-cases: a kill while a younger store's fault is reported
==================================================================

The fault
---------

On the 1.4 RTL a unit-stride load of one line on page P waits with its row
refused by the register file. A younger strided store (EEW 64, vl 3, stride
4096) retires its elements 0 and 1, on pages P and P + 1, and its element 2
faults on page P + 2. Element 0 lies on the load's page, so its store buffer
entry waits for the load to complete. The store cannot complete before the
older load, so its fault stays reported.

- A kill of the load discards the store as well, but the flush's cut of the
  store buffer took the trap's rule, which keeps every retired entry,
  because a fault was reported inside the killed range. The kept entry
  waited for the completion of the killed load's internal id, which never
  came, so ``seq_stores_drained`` stayed low for good.
- A kill of the store took the same rule, so after the load completed, the
  discarded store's element 0 was written to the cache.

The Interface's Kill asks that store elements of killed instructions not yet
sent to the cache be discarded, retired or not, and its Store drain that the
port rise once the killed instruction's retired elements are answered or
discarded.

The mend
--------

``eco/flush.patch`` (commit bd0c52a) on top of ``eco/drain.patch``. The
sequencer interface marks each flush that comes from a kill, through a held
flush too, and the commit unit takes the trap's cut only for a flush that is
no kill. A kill cuts the store buffer at the killed instructions' first entry,
or at the sent pointer, whatever fault has been reported in its range. The
cut of the commit table is unchanged: a reported fault sits at the head, so a
kill whose range holds it starts at the head as before.

No kept entry can then wait for a discarded load. Entries kept by a kill
belong to instructions older than the named one, or have been sent, and a
held entry waits only for a load older than its own store. Entries kept by a
trap belong to the trapping instruction or older ones.

Cases
-----

Two directed cases of the ``ordering`` run (``tb/vmu_flush_cases.svh``)
issue the load and the store above with every row refused, wait at the ports
for the load's row offer and the fault walk's answer, then kill the load
(``kill_load_store_fault``) or the store (``kill_store_fault``). From the
kill until the pair is issued again, no write of the killed store may reach
the cache, and ``seq_stores_drained`` must rise within 64 cycles. Issued
again, the store must trap at element 2 with elements 0 and 1 in memory, and
the load must hold memory's line from before the store. The bench's
scoreboard alone passes the second case on 1.4.

``make test-flush-on-drain BENCH_CPUS=8-11`` (each case alone must fail on
the 1.4 RTL, its first error under its own name), at bd0c52a:

::

  kill_load_store_fault  ordering  fails      12 ms  kill_load_store_fault: ordering seed 8 cycle 346: seq_stores_drained still low 64 cycles after the kill of #0 vle32 v8 base 0x100140 vl 16 vstart 0 emul 1 tag 9 in cycle 282, with
  kill_store_fault       ordering  fails      11 ms  kill_store_fault: ordering seed 8 cycle 290: write of element 0 of killed #1 vsse64 stride 4096 v16 base 0x100508 vl 3 vstart 0 emul 1 tag 10 to 0x97fa7508 in cycle 290, 8 cycles a
  test: every flush case failed under its own name

``make flush-case-runs BENCH_CPUS=12-14`` on the 1.5 RTL:

::

  kill_load_store_fault  ordering  passes     14 ms  BENCH PASS
  kill_store_fault       ordering  passes     13 ms  BENCH PASS
  test: every flush case passed alone

The same target passed the 11 kill and port cases and the 6 reissue cases
alone on 1.5. With the case checks turned into notes in a scratch copy, the
second case gave BENCH PASS on 1.4; the trap and register checks were each
seen to fail on 1.5 in scratch copies that mapped page P + 2 or changed the
load's line before the pair was issued again.

Results on 1.5
--------------

=====================================================  ==============================================
run                                                    result
=====================================================  ==============================================
``make flush-bench`` (before the cases were added)     12 of 12 runs and both fault-injection runs
the same bench with the cases, Verilator               12 of 12 and both fault-injection runs, 17.3 s
the same bench in the four-state simulator             12 of 12, 14.9 s; ``ordering`` 27,038 cycles
``make flush-units``, ``make flush-cases``             pass
throughput, unit, strided, indexed, indexed store      97, 188, 186, 200 (as 1.4)
page check on a micro-TLB hit                          7 cycles (as 1.4)
sign-off ``bench``, ``coverage``, ``mutants``          pass: 16 of 16; 99.5% and 98.4%; 26 of 30 and
                                                       18 of 20 (``--only`` run, build/signoff/fn15)
=====================================================  ==============================================

The mutant draw follows the RTL's text, so 1.5 draws anew. Its four
survivors over all modules are those of 1.4 in kind (load alignment byte
select, the reset synchronizer's first stage, the order unit's upper-word
store, a bit of the store aligner's queue), and the count stays at the bar.
