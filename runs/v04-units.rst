v04-units: unit benches and a replacement probe for the last three survivors
============================================================================

Three mutants of the ``r15-signoff`` draw change no port of ``vmu`` in any
run, because the top never gives their modules the inputs that show them.
Each was first read in the check's own mutated netlist, since the one-line
description does not always give its effect:

- Mutant 13 (``vmu_order`` line 57, ``p7_acc[1]`` stuck at 0) sends a store
  on lane 1 alone into the two-lane branch, which takes the range from the
  lower to the higher of both lanes' lines. The range still holds lane 1's
  line, so no load can pass the store. The mutant only makes a load on lane
  0's line wait when no store overlaps it.
- Mutant 4 (``vmu_ld_align`` line 214, case match inverted) changes byte 2 of
  lane 1's element row. The netlist takes byte 0 of the lane's word for 8-bit
  and 16-bit elements and byte 2 otherwise, and the mutant inverts the 8-bit
  term, so 8-bit, 32-bit and 64-bit elements get the wrong byte. Lane 1
  carries only odd elements, which never enable that byte at those widths.
- Mutant 102 (``vmu_utlb`` line 186, ``free_entries[25]`` stuck at 0) takes
  entry 25 out of the free-entry flag but not out of the choice. When entry
  25 is the only free entry, the refill still writes it, exactly as the RTL
  does, unless a lane in P3 or P4 uses the round-robin entry. Only then does
  it wait a cycle, and the pointer moves one entry further. The description
  reads as if the refill took the round-robin entry instead, which is what
  the RTL form of the mutant does. Without a parity error, entry 25 is never
  the only free entry while a higher one is valid, so the sign-off bench,
  which cannot inject one, has no port check that could see it.

Fix
---

The specification now states the three rules that these mutants break: the
order unit's line ranges (ordering section), the aligner's handling of
errors (loads section) and the micro-TLB's replacement rule (page check
section). The tests are written from those rules.

``make bench-units`` runs two unit benches in the simulator. The order unit
bench drives every lane pattern of a store, with loads on both lanes'
lines, then 40,000 cycles of random records, sends, truncations and resets,
and compares ``ord_block`` in every cycle with a model of the ranges. The
load aligner bench drives every lane pattern at every byte and size, lines
at every base offset, then 30,000 random entries with errors, flushes, store
answers and resets. It checks every written byte against the byte that its
entry owes, the pending position against the entries still owed, and each
fault. Its inputs keep to the side FIFO's protocol: two lanes never meet in
one macro on different rows, the cache reports no error on a word that the
pair does not read, and a flush starts at the head, at an instruction's
first entry or at the tail.

The replacement probe is bound into ``vmu_utlb`` in both benches of ``make
bench``. The new run ``tlb_sole_free`` of the fault-injection bench fills the
micro-TLB, flips a parity bit of one row (25, 0, 31 and 25 again) and sends
a pair with the upset page on one lane and the page under the pointer on the
other. The lane that reads the bad entry clears it and misses, and the other
lane holds the pointer's entry at P4 through the refill. The run fails when
the probe did not see that case for each row.

``make test-survivors`` now runs nine cases on eight patches. The four new
ones fail as they should::

    order lane patterns cycle 13: ord_block 1, expected 0
    ld_align pair sweep cycle 107: row 5 byte 2 written with 98, expected bf (entry 27)
    tlb_sole_free seed 18 cycle 743: micro-TLB refill waited, expected entry 25
      (free entries 02000000, in use 00000001, pointer 0)
    tlb_sole_free seed 18 cycle 605: micro-TLB refill wrote entry 26, expected entry 25
      (free entries fe000000, in use 00000000, pointer 25)

The first three are the check's mutants as its netlist has them, and the
last is the RTL form of mutant 102. The probe also catches mutant 91
(``tlb_victim_in_use``) in the ``faults`` run at cycle 7385, before the load
data check does at cycle 9563. That case now runs on past the probe's error,
so the data check is still seen to fail.

A few changes of each module, made by hand, were tried on the unit benches.
All eleven in ``vmu_order`` failed. Of thirteen in ``vmu_ld_align``, eleven
failed, and two change nothing under the side FIFO's protocol (clearing the
error flag only at a flush, and the line test in the choice of the faulting
lane). A carry kept at a flush that starts at its own entry passed the first
version of the aligner bench. It failed once flushes could arrive while the
front end pauses between the lines of an instruction.

Figures
-------

=====================================  ==============  ==================
mutant                                 before          after
=====================================  ==============  ==================
13, ``vmu_order`` line 57              none            order unit bench
4, ``vmu_ld_align`` line 214           none            load aligner bench
102, ``vmu_utlb`` line 186, entry 25   none            replacement probe
=====================================  ==============  ==================

The sign-off mutant check still counts all three, and the synchroniser
reset, as survivors (27 of 30 over all modules, 19 of 20 in control logic),
because its bench can hold neither a unit bench nor a probe bound into the
design. Counting the tests of ``make`` as well, every mutant of the draw is
caught.

All runs pass on the unchanged RTL: ``make bench-units`` (2 of 2, 0.2 s and
2.2 s), ``make bench`` (12 runs and both fault-injection runs), ``make
bench-poppy`` (12 of 12 with the probe in four states) and ``make eco-bench``
on the release 1.1 copy (the same 14 runs, 39,412 hits of at most 7
cycles). ``make test-page-check`` still fails as it should, and ``make
eco-sources`` still applies the testbench patch. The sign-off ``lock``,
``design`` and ``bench`` checks pass, since its bench is unchanged. The
mutant check itself was not run again, because neither its bench nor its
draw changed, and the unit benches' coverage was not measured.
