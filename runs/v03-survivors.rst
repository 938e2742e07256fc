v03-survivors: the seven mutant survivors of r15-signoff
========================================================

The mutant check of ``r15-signoff`` caught 26 of 30 mutants over all modules
and 17 of 20 in control logic. Each of the seven survivors was worked out
against the interface page and the specification, and reproduced on a copy
of the RTL as the check's flattened netlist has it, which is not always what
its one-line description suggests. Four of the copies are kept in
``tests/cases/`` and ``make test-survivors`` sees each fail its run.

======================================  ==========================================  ===========================================
mutant                                  what it changes                             caught by
======================================  ==========================================  ===========================================
``vmu_utlb`` line 186, value inverted   "a free entry among 3 to 31" is inverted,   full micro-TLB phase, ``faults`` run
                                        so a full micro-TLB refills the
                                        round-robin entry while lane 0 reads it
``vmu_sb`` line 295, stuck at 1         the drain output leaves out a retirement    kill sweep, ``ordering`` run
                                        in the same cycle and falls a cycle late
``vmu_csr`` line 295, stuck at 1        the core copy loads the hold registers      reload phase, ``reset_core`` run, and the
                                        while the request toggle reads low          configuration probe
``vmu_sync`` line 15, reset stuck off   the first stage of ``core_seen`` keeps      synchroniser probe, ``make bench`` only
                                        sampling during a fabric reset
``vmu_order`` line 57, stuck at 0       nothing, because a store on lane 1 alone    none
                                        never reaches P7
``vmu_ld_align`` line 214, inverted     byte 2 of lane 1's row, which is never      none
                                        enabled
``vmu_utlb`` line 186, entry 25 stuck   a refill is one cycle late when entry 25    none
                                        is the only free entry
======================================  ==========================================  ===========================================

Cause and fix
-------------

The victim search survived because no run filled the micro-TLB with a lane
holding the round-robin entry at P4. The new phase pairs one resident page on
lane 0 with 64 new pages on lane 1, so the refills pass the resident entry
within 32 walks. The mutant then overwrites it, and lane 0 reads another
page's data::

    faults seed 2 cycle 9563: row v9 of #325 vluxei32 sew 8 index v16 v8 base 0x18a000
      vl 128 vstart 0 emul 2 tag 30: byte 6 expected 0xf9 seen 0x04

The drain output mutant shows only when a retirement into an empty store
buffer is the last thing the unit does, which a kill arranges. The sweep
kills a lone store in each cycle up to its completion. Its first version held
the port low from the cycle after the kill and failed on the unchanged RTL,
because an element still retires in the cycle after the kill (the flush
starts a cycle later). The interface page now says so, and the sweep holds
the port from the second cycle::

    ordering seed 8 cycle 14142: seq_stores_drained high in cycle 14133, after the kill
      of #575 vse64 v10 base 0x118340 vl 8 vstart 0 emul 1 tag 26 in cycle 14131 and
      before its write in cycle 14136

The early configuration load is harmless while the unit runs, because a
changed entry may be used early. After a core reset, though, it loads the
entry still held for the crossing, and the core takes issue one handshake
before the last entry of its reload lands. The reload phase changes entry 15
during a core reset and checks the first access against it. At the nominal
fabric clock the handshake ends before that access reaches its PMP check, so
the phase runs the fabric clock at a quarter of its rate::

    reset_core seed 11 cycle 2747: read line to physical 0x1c699080, a page that no
      access may reach

The synchroniser mutant moves the fabric's end of the reset handshake one
``hclk`` cycle earlier, which a synchroniser may do anyway, so no port rule
sees it. Only the synchroniser probe of ``make bench`` catches it. The
sign-off bench refuses both bound probes::

    fail bench/inside: 2 places where the bench reaches inside the design:
      tb/vmu_sync_probe.sv:25 bind vmu_sync, tb/vmu_config_probe.sv:62 bind vmu_csr

The three remaining mutants cannot change an output. A monitor bound into a
scratch build counted, over the twelve runs, 10,514 pair records at P7 and
none with lane 1 alone, 6,909 load pair writes with lane 1 and none that
enables byte 2 at a width other than 16 bits, and 972 cycles of a waiting
refill, none with entry 25 as the only free entry. The address generator
moves a lone odd element to lane 0, and lane 1 carries only odd elements,
whose bytes never include byte 2 at 8, 32 or 64 bits. In practice only a
parity error leaves entry 25 as the only free entry, and even then the refill
is one cycle late.

Figures
-------

The three port checks were also run against the check's own mutated netlist,
built with the new bench. Mutants 9, 91 and 97 of the draw fail their runs,
mutants 4, 6, 13 and 102 pass all twelve, and the netlist without a mutant
passes all twelve. The mutant check then ran again on the new bench
(``signoff run signoff/vmu.toml --only mutants``, 25 minutes on two jobs) and
drew the same mutants::

    PASS  mutants      2 of 2 items passed, 1473 s
    all: 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent)

===================  ==============  ==============
draw                 r15-signoff     this bench
===================  ==============  ==============
all modules          26 of 30        27 of 30
control logic        17 of 20        19 of 20
===================  ==============  ==============

The four survivors left are the synchroniser reset, which only the bound
probe sees, and the three that cannot change an output. The bench's own
runs were checked in both simulators (``make bench`` and ``make
bench-poppy``, 12 of 12 each), and the sign-off design and bench checks pass
with the probes left out of ``design.json``. The whole sign-off command was
not run on this bench, so coverage and the netlist runs of the new phases
are unchecked.
