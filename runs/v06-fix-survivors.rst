v06-fix-survivors: the mutant draw of the 1.3 RTL
=================================================

The mutant check draws its mutants from the text of each expression, so the
repairs of release 1.3 moved part of the draw. On the 1.3 RTL the bench
caught 25 of the 30 mutants drawn over all modules, one fewer than the 26
that the check needs, and 18 of the 20 in control logic (14 needed). The
test command failed on it at commit 6d213a3.

The survivors
-------------

Each survivor was traced to the ports of the block. A counting monitor bound
into the RTL for the twelve bench runs, which was not kept, gave the
figures in the last column.

========  ======================================  =========================================================
survivor  place                                   at the ports
========  ======================================  =========================================================
4         load aligner, line 214: the EEW 8        none. The changed byte is byte 2 of lane 1, written only
          case item inverted                       for EEW 8, 32 or 64. Lane 1 carries the odd element of a
                                                   pair, which lands at byte 2 only for EEW 16. 8,970 lane 1
                                                   row writes, 122 at byte 2, all EEW 16.
6         reset of the first stage of the          one ``hclk`` edge earlier for the end of the reset
          synchroniser that takes ``core_seen``    handshake, in the same order. ``SYNC_BUSY`` fell 71
          into the fabric domain                   instead of 74 edges after ``hresetn`` rose for 2 of 12
                                                   reset lengths. The interface bounds none of these times.
13        order unit, line 57: lane 1 alone        none. A store never reaches the order unit on lane 1
                                                   alone: lane 1 is valid only with lane 0, and a lone odd
                                                   element moves to lane 0. About 110,000 records, none on
                                                   lane 1 alone.
16        top level, line 297: the end handshake   a hang, caught by the new phase below
          into the instruction table inverted
20        store aligner, slot 3: lane 1's          none. Lane 1's register is read only when the two
          register number, bit 1 stuck at 0        elements of a pair sit in different registers, and a pair
                                                   (elements 2k and 2k + 1) always shares one. 5,350 pairs
                                                   on two lanes, none split.
========  ======================================  =========================================================

Survivors 4, 6 and 13 are those of the 1.0 draw, on unchanged lines. Their
own module benches and the synchroniser probe of ``make bench`` catch them
on the 1.0 RTL (``v03-survivors``, ``v04-units``); those were not run on
the 1.3 RTL. Survivor 20 sits in the row reuse that 1.3 added to the store
aligner, and survivor 16 in the commit unit's new use of the end handshake.

The new phase
-------------

With survivor 16 the instruction table takes the last end that the load
buffer showed again in every cycle in which it shows none. After a kill,
the reissued load that gets the killed load's id is then marked complete
at once and never started, and a later kill of it, behind an older load
that still waits for its line, truncates nothing. The unit hangs.

``kill_reused_id``, the last phase of the ``ordering`` run, drives that at
the ports. In ten rounds it kills the older of two one-line loads at a cycle
swept across their ends, issues the pair again with 40-cycle lines, kills
the younger once its line is requested, and issues one more load. The older
load and the later one must complete in order with their data, and the
killed one must never complete. ``+case=kill_reused_id`` runs it alone.

::

   kill_reused_id: ordering seed 8 cycle 22216: 7 of 10 first kills discarded the older load
   BENCH PASS
   (with mutant 16)
   kill_reused_id: ordering seed 8 cycle 22067: kill at offset 22: #974 vle64 v10 base 0x13b480
   vl 8 vstart 0 emul 1 tag 17 issued after the kill did not complete within 400 cycles

The phase adds about 1,400 cycles to the ``ordering`` run, and the twelve
runs took 10.22 s against 10.14 s. The bench on the 1.3 RTL passes 14 of 14
(``make fix-bench``), and the ``ordering`` run passes in the four-state
simulator with the phase.

The runs
--------

- ``signoff run signoff/vmu_fix.toml --only mutants`` at 6d213a3: 25 of
  30 over all modules and 18 of 20 in control logic, the all-modules item
  failed.
- The same at 49c69ca, which adds the phase, in 632 s on seven cores.

Results
-------

::

   PASS  mutants      2 of 2 items passed, 632 s
         note: survivor 4 (all): vmu_ld_align.sv:214
         note: survivor 6 (all): vmu_sync.sv:15
         note: survivor 13 (all): vmu_order.sv:57
         note: survivor 20 (all): vmu_st_align.sv:298
         note: survivor 97 (control): vmu_sb.sv:305
         note: survivor 102 (control): vmu_utlb.sv:188

===============  ==========  ==========  =====
draw             at 6d213a3  at 49c69ca  bar
===============  ==========  ==========  =====
all modules      25 of 30    26 of 30    26
control logic    18 of 20    18 of 20    14
===============  ==========  ==========  =====

The two control survivors are those of the 1.0 draw, which the kill sweep of
the ``ordering`` run and the replacement probe catch on the 1.0 RTL
(``v03-survivors``). Four survivors over all modules stay, at the bar. None
of them changes what the interface states at the ports, so a later change to
the RTL that moves one more mutant into the draw's unreachable logic fails
the check again.
