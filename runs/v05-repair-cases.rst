v05-repair-cases: ten faults at the ports, their cases on 1.2 and 1.3
=====================================================================

Release 1.2 (the 1.1 RTL with ``eco/rtl.patch``) had ten functional faults
that show at the ports. Release 1.3 mends them in ``eco/fix.patch``, which
the build applies on top of ``eco/rtl.patch``; the testbench changes are in
``eco/tb.patch``. Each fault has a directed case, written as a phase of an
existing run because the design description is locked. A case runs inside
its run, and alone with ``+case=NAME``, in which form the run ends after it.
Every message that a case prints, the bench's own checks included, begins
with the case's name.

The cases
---------

=======================  ============  ======  ==============================================
case                     run           fault   what it drives and checks
=======================  ============  ======  ==============================================
kill_reissue_rows        ordering      1       a five-row load killed as its first row waits
                                               for the register file (taken 1 to 20 cycles
                                               later), and a four-row load killed just before
                                               its first row; the reissue must write every row
kill_rows_offered        ordering      2       a four-row load killed in each cycle around the
                                               end of its data; no row may be newly offered
                                               after the kill cycle, and the reissue writes all
kill_pending_retire      ordering      3       a younger load killed, then the indexed store
                                               ahead of it two cycles later while the first
                                               flush runs; no write of the store may follow
                                               the rise of ``seq_stores_drained``
kill_ended_stores        ordering      4 (A)   a unit-stride store killed after its first
                                               line went out, with a strided store behind it;
                                               both reissued must complete in issue order
kill_ended_loads         ordering      4 (B)   a load with no active element killed after its
                                               end, with a strided load behind it; memory
                                               changes before the reissue, which must read the
                                               cache again and complete in order
load_passes_store        ordering      5       a line store and a word pair, then loads of
                                               both lines through an alias page, with credits
                                               held back; no read may precede the older write
pmp_torn_entry           csr           6       PMPCFG7 rewritten back to back between two
                                               values that agree on four pages under traffic;
                                               every access must have the outcome both give
index_read_after_done    faults        7       an indexed load with no active element, its
                                               reads held; no read after its completion, and
                                               the next one reads each row once; then masked
                                               rounds with the prefetch in flight
sterr_saturated          errors        8       65,535 failed writes fill STERR_COUNT, STERR is
                                               cleared, and one more failed store must set it
indexed_store_rate       workload      9       indexed stores of 64 EEW 64 elements over
                                               twelve pages; at least 180 elements per 100
                                               cycles
ahb_after_reset          reset_fabric  10      a write and a read whose address phase is
                                               sampled at the second edge after ``hresetn``
                                               rises; each must take effect or be refused
                                               with an error response
=======================  ============  ======  ==============================================

On the 1.2 RTL
--------------

``make test-kill-cases test-port-cases`` runs each case alone on the 1.2 RTL
and fails unless each one fails under its own name. Run at commit 4d3c53f on
2026-12-22, on cores 8 to 14; the first error of each, cut to its start::

  kill_reissue_rows      fails  row v24 of #2 vle32 fields 5 v24 ... not written before completion
  kill_rows_offered      fails  row v8 of killed #8 vle32 v8 ... offered in cycle 472, 3 cycles after the kill
  kill_pending_retire    fails  write of killed #14 vsuxei32 ... in cycle 750, after seq_stores_drained
  kill_ended_stores      fails  completion of tag 1 (#9 vsse32 ...) before the older #8 vse32
  kill_ended_loads       fails  register file write to v12 while no load in flight targets it
  load_passes_store      fails  #8 vle64 v27 ... read line 0x97fa7040 in cycle 381, before the older #6 vsse64
  pmp_torn_entry         fails  #5 vse64 ... completed with trap 1 cause 7 while PMPCFG7 changed between 0x0b and 0x01
  index_read_after_done  fails  read of v4 offered in cycle 513, after #8 vloxei64 ... completed in cycle 512
  sterr_saturated        fails  STERR still 0 after the failed store ... with STERR_COUNT at 65535
  indexed_store_rate     fails  160 elements per 100 cycles, at least 180 required
  ahb_after_reset        fails  read of CTRL right after the write reads 0x0, 0x1 expected

On the 1.3 RTL
--------------

``make fix-case-runs`` runs each case alone on the 1.3 RTL and fails unless
each one ends with ``BENCH PASS`` and no error. Same commit and cores::

  kill_reissue_rows      passes     37 ms
  kill_rows_offered      passes     32 ms
  kill_pending_retire    passes     60 ms
  kill_ended_stores      passes     39 ms
  kill_ended_loads       passes     52 ms
  load_passes_store      passes     70 ms
  pmp_torn_entry         passes    154 ms
  index_read_after_done  passes    267 ms
  sterr_saturated        passes  10162 ms
  indexed_store_rate     passes     53 ms
  ahb_after_reset        passes     42 ms

The same target pointed at the 1.2 bench (``make test-cases-pass``, whose
default folder is that of 1.2) failed all eleven, so the check is seen to
fail on a bad input.

The whole bench on 1.3
----------------------

``make fix-bench`` on the same commit: 14 of 14 runs pass, the twelve runs
with every case in place and both fault-injection runs. Unit-stride 97
lines, strided 188, indexed 186 and indexed stores 200 elements per 100
cycles; the page check on a micro-TLB hit 7 cycles over 12 runs, with
107,970 hits in the probe, 247 of them at P4 in the cycle after another
page's refill. The ``errors`` run takes about 10 s, most of it in the
65,535 failed writes of ``sterr_saturated``.

Beyond the runs' own seeds, the twelve runs of the bench each ran with
seeds 500 to 579 on the same build, 960 runs on cores 9 to 14, every one
ending with ``BENCH PASS``. Earlier in the work, on the RTL of commit
1b19c4a, whose 1.3 RTL is that of this commit, seeds 180 to 245 (483 runs)
and 380 to 449 (791 runs) passed too.

``make fix-units`` (both unit benches, event-driven and two-state),
``make fix-cases`` (the bench's bad inputs) and ``make fix-poppy`` (the
twelve runs in the four-state simulator) pass on the same commit.

Found on the way
----------------

- The hold on completions that the index mend added filled the load
  buffer's end queue more often and showed a second fault in it: a row whose
  end token shared the output register was offered again when the register
  file took it in a cycle in which the end could not be taken (``credits``,
  seed 184, a row written twice). The 1.3 RTL clears the row from the output
  once written (commit 1b19c4a).
- ``csr`` with seed 101 fails on the 1.2 RTL with wrong data in a row of a
  masked indexed load (``row v8 of #85 vluxei32 ... byte 62 expected 0x58
  seen 0xf4``) and passes on the 1.3 RTL. No case of its own names it; it
  lies in the index-read faults that fault 7 describes.

Not covered
-----------

- The completion hold covers index rows and dropped reads. A store's data
  read or a mask read still on offer at a completion is not held by it, and
  no case drives one there.
- A transfer whose address phase is sampled at the first edge after
  ``hresetn`` rises is still answered OKAY and not performed, since the
  slave's registers are then in reset as while ``hresetn`` is low. The
  interface names the second edge, where the refusal stands, and the third,
  from which transfers are served; it says nothing of the first, and no case
  drives one there.
- Store errors counted while the fabric domain is in reset set no
  ``STERR``, as the interface states (Control and status registers).
