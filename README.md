# Vicosa-VMU

Vicosa-VMU is the vector load/store unit of an application processor's vector
core. It takes decoded vector loads and stores from the sequencer, translates
and checks the page of every element, moves data between the vector register
file (512-bit rows) and the L1 data cache (64-byte lines), and retires up to
eight elements a cycle in order, so that exceptions are precise. The block is
one flat level, `vmu`, in ASAP7 at 800 MHz for automotive grade 2, with a
400 MHz AHB-Lite register slave and 19 register-file macros.

<img src="doc/figures/vmu_flush_routed.png" width="300" alt="Routed vmu, release 1.5 (r49-flush-release): store-buffer macros in the north row, load-buffer and TLB macros in the south row, registers coloured by unit">

The picture shows the routed design of release 1.5 (run
`r49-flush-release`) without its fill. The store buffer's nine macros form
the north row, the load buffer's eight and the micro-TLB's two the south row,
and the aging-monitor keep-out is hatched at the north-east corner. Only
registers keep their unit's name after synthesis, so the colours mark each
unit's registers, and the legend below the die names every colour. All
logic, clock gates, repair and clock buffers are grey. The pictures of
release 1.4, `doc/figures/vmu_drain_routed.png`, of 1.3,
`doc/figures/vmu_fix_routed.png`, of 1.2, `doc/figures/vmu_lp_routed.png`,
and of 1.1, `doc/figures/vmu_routed.png`, which marks its ECO's cells, stay
beside it.

## Status

Release 1.5 is the 1.4 RTL with one more mend (`eco/flush.patch` on top of
`eco/rtl.patch`, `eco/fix.patch` and `eco/drain.patch`): a kill cuts the
store buffer by the kill's rule whatever fault has been reported inside the
killed range, so the retired entries of a killed store that were not sent to
the cache are discarded and `seq_stores_drained` rises after the kill. It is
laid out in `build/vmu_flush` with the pins and outline of 1.1, by the flow
and settings of 1.4 with two changes: the clock trim of the post-route
repair has 60 rounds and a 25 ps target (`flow/flush_trim.tcl`), and a last
stage, `trunks`, routes again, ahead of every other net, any clock trunk
that the router left below M6 and M7 beyond pin access (`flow/trunks.tcl`).
It gives **SIGNOFF PASS** with the release bars on its own configuration,
`signoff/vmu_flush.toml`, whose goals are those of 1.4, and every own check
passes, so release 1.5 is **signed off** (`r51-flush-release` at
4e9b73e). The timing model check, which failed by 0.2 ps in
`r49-flush-release`, now takes out the shift of the input drivers at the
model's pins as it did at its clock pins (`r50-flush-models`):

- run `r49-flush-release`: `signoff run signoff/vmu_flush.toml --release
  -j 6` in a clean clone of 5b31a89 whose empty `build/` gave 1.0, 1.1 and
  1.5 (`make flush`; its final DEFs and netlists equal those of `r47-flush`
  byte for byte), moved to dfeaba8, which adds the record
  (`r48-flush-record`). Verdict: SIGNOFF PASS with the release bars, 30
  passed in 60 min, the goals 7 of 7 (124.16 mW, 17,565 um2 of cells, the
  page check 7), the frozen pins and outline 3 of 3 and the record 23 of
  23; antenna, rebuilt, levels and faults do not apply.
- run `r51-flush-release`: the same command at 4e9b73e, in a checkout
  whose `build/` was empty when `make flush` built 1.0, 1.1 and 1.5 from
  the committed files. Verdict: SIGNOFF PASS with the release bars, 30
  passed in 151 min, the goals 7 of 7, the frozen pins and outline 3 of 3
  and the record 23 of 23, with every figure that of `r49-flush-release`.
- the own checks: `make flush-checks` in the same checkout on the same
  layout and sign-off's parasitics, once the sign-off run had written them.
  Every check passed, the timing model check 8 of 8 comparisons, but the
  baseline table, which ran before sign-off had written its report and
  failed for that; run again after the run (`make baseline` with the 1.5
  build's database and sign-off folder, as `make flush-checks` calls it), it
  passes with 2,644 hold buffers.
- the rebuilt layout gives the figures of `r49-flush-release` (setup
  +19.649 ps, hold +2.462 ps in sign-off's slack check, `r50-flush-models`);
  its final DEF was not compared byte for byte with that run's, which was
  not kept.
- the test command (`make ci`, through `.ci/run`): it passed in a clean clone of
  dfeaba8 with an empty home folder: 16 of 16 steps in 18 min 39 s, the
  first minutes beside the end of the sign-off run.

The figures of 1.5 come from `r51-flush-release` at 4e9b73e, which equal
those of `r49-flush-release`, unless a row names another run:

| target | limit | measured on 1.5 | run |
|---|---|---|---|
| a kill while a younger store's fault is reported, two directed cases | fail on 1.4, pass on 1.5 | 2 of 2 fail alone on the 1.4 RTL under their own names, 2 of 2 pass alone on 1.5 | `make test-flush-on-drain`, `make flush-case-runs`, `v08-flush-cases` |
| the earlier directed cases | pass | the 11 kill and port cases and the 6 reissue cases alone on 1.5; the 5 reissue cases fail on 1.3 | `make flush-case-runs`, `make test-reissue-on-fix` |
| bench runs on the RTL | all pass | 12 of 12 and both fault-injection runs, also in the four-state simulator | sign-off `bench`; `make flush-bench`, `make flush-poppy` |
| unit-stride lines, strided, indexed, indexed-store elements per 100 cycles | 90, 180, 180, 180 or more, and no less than 1.4's 97, 188, 186, 200 | 97, 188, 186, 200 | sign-off `goals` and figures |
| page check on a micro-TLB hit | 7 cycles at most | 7 at the ports in the sign-off bench; 7 in the probe | sign-off `goals`; `make flush-bench` |
| unit benches, bad inputs | all pass | pass | `make flush-units`, `make flush-cases` |
| power on the workload, TT | 133.3 mW at most | 124.16 mW, 106.02 mW of it in the register files (1.4: 124.32) | sign-off `goals` and `power` |
| cell area | 18,200 um2 at most | 17,565 um2 (1.4: 17,713) | sign-off `goals` |
| die area | 43,567 um2 at most (the frozen outline) | 43,566 um2 | sign-off `goals` |
| pins, pin order and outline of 1.1 | unchanged | pass, 3 of 3; the abstract's 2,779 pins, size and obstructions those of 1.1 | sign-off `frozen`, `make flush-checks` |
| synthesized cells | - | 83,476 with clock gates (1.4: 84,223) | sign-off figures |
| line and branch coverage | 90% | 99.5% and 98.4% | sign-off `coverage` |
| mutants caught, all modules | 85% (26 of 30) | 26 of 30 | sign-off `mutants` |
| mutants caught, control logic | 70% (14 of 20) | 18 of 20 | sign-off `mutants` |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim` |
| netlist equal to the RTL | proved | `equiv` and `rtl` pass | sign-off |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36: setup +19.6 ps at SS, hold +2.5 ps at FF | sign-off `slack` |
| routed setup and hold, the flow's own, SS and FF | 0 or more | func +2.7 and +4.1 ps, shift +589.0 and +4.1 ps | final stage, `r47-flush` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13 | sign-off `electrical` |
| static IR drop per rail | 2.5% | 1.93% (13.5 mV) at the worst rail | sign-off `ir` |
| DRC, routing, LVS | clean | pass: drc 3 of 3, routing 6 of 6 with no router violation, lvs 7 of 7 | sign-off `drc`, `routing`, `lvs` |
| clock-domain crossings | every crossing listed and built as listed | pass, 7 of 7 | sign-off `crossings` |
| setup with the aging derate, SS | 0 or more | +2.7 ps (+63.3 ps without aging) | aging report |
| hold with the aging derate, SS and FF | 0 or more | +18.3 ps and +4.1 ps | aging report |
| clk skew over the registers at SS | 30 ps at most | 25.8 ps, as sign-off's clock check reads it; insertion 282.8 to 308.6 ps, `hclk` 8.0 ps; 31.4 ps before the longer clock trim (`r47-flush`) | clock report |
| register files ahead of the register mean | 0 to 80 ps | 24.6 to 32.5 ps at SS and 3.4 to 19.5 ps at FF, 0 of 38 pins after the mean; 6 hold cells on their inputs | clock report and `make flush-macro-clock` |
| SLVT share of cells | 25% at most | 6.0% | clock report |
| clock transition at SS | 80 ps at most | 64.3 ps, no clock pin over | transition report |
| clock trunks on M6 and M7 | all, pin access aside | 169 of 169, after the trunks stage routed 2 of them again; on a copy of the 1.4 database the stage put 1.4's one miss, `_024667_`, back on M6 and M7 | clock layer report; `r47-flush` |
| hold buffers | 3,000 at most | 2,644, run again after the sign-off had written its report | `make flush-checks` (its baseline step); `make flush-baseline` reads the 1.1 power report and fails, see Open |
| timing models against the block | within 2 ps (6 ps low for setup at outputs), the drivers' shift at the clock and input pins taken out, each input's shift within -0.5 to +5 ps | 8 of 8 comparisons pass, within 0.5 ps of the block but the outputs' setup (4.8 and 5.0 ps short); input shifts 0.0 to 3.3 ps (SS), 0.0 to 2.9 ps (FF); 2.2 ps short at `seq_kill_valid` before the input shift was taken out (`r49-flush-release`) | `make flush-check-models`, `r50-flush-models` |
| scan flush, four-state reset | pass | 23,483 flip-flops on 8 chains; 10 of 10 outputs known | `make flush-checks` |
| byte rotators, lowest-fault decision, read enables | 0 or more | +2.7 ps over 261.4 um (store rotator to the north row); fault decision +51.7 ps; drain gate +573.9 ps; read enables +499.1 to +735.5 ps | `make flush-known-risks` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 16 of 16 steps in 18 min 39 s with an empty home folder | rehearsal at commit dfeaba8 |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS with the release bars, 30 passed, goals 7 of 7, record 23 of 23, and every own check passing at 4e9b73e; `r49-flush-release` on the same layout gave the same verdict with the timing model check failing | `r51-flush-release` |

Release 1.4, the 1.3 RTL with stores held behind older loads, was signed off
by the sign-off command on `signoff/vmu_drain.toml` in `r46-drain-release`
(SIGNOFF PASS with the release bars, the record 23 of 23), but one of its
own checks failed: the clock layer report found the trunk net `_024667_`
below M6 and M7 beyond pin access, so 1.4 was never closed. The trunks stage
of 1.5 routes that net back onto M6 and M7 on a copy of the 1.4 database
(`r47-flush`); the 1.4 layout itself is kept as it was released. `make
drain` still builds it, and its figures are in `runs/r46-drain-release.rst`.

Release 1.3, the 1.1 RTL with the ten faults of 1.2 mended, was **signed
off** on `signoff/vmu_fix.toml` in `r39-fix-signoff` (`make signoff
SIGNOFF_FLAGS=--record` from a clean clone of 49c69ca: SIGNOFF PASS, 29
passed, every own check passing, register skew 29.8 ps) and released in
`r40-fix-release` at commit 8ca36b7 (SIGNOFF PASS with the release bars, the
record 23 of 23). `make fix` still builds it; its figures are in
`runs/r39-fix-signoff.rst`.

Release 1.2 lays the 1.1 function out again for power and area, with the
pins and outline of 1.1, and was **signed off** on its own configuration,
`signoff/vmu_lp.toml`, whose goals are 3% less power and cell area than 1.1:

- run `r33-lp-signoff`: `make signoff SIGNOFF_FLAGS=--record` from a clean
  clone of commit 9cbe99a with an empty `build/`. It rebuilt 1.0 and 1.1
  byte for byte, built 1.2 with its clock leaves trimmed (byte for byte
  `r32-lp-trim`), ran the whole sign-off command on its GDS and then the
  project's own checks, in 78 min. Verdict: SIGNOFF PASS, 29 passed, the
  goals 7 of 7 (123.3 mW, 16,491 um2 of cells, the page check at 7 cycles),
  the frozen pins and outline 3 of 3; the record was written (20 figures),
  not judged. Every own check passed, the clock report's register skew
  included (26.5 ps against 30 ps).
- run `r34-lp-release`: `signoff run signoff/vmu_lp.toml --release` on the
  same build at commit 0dc9984, which adds the renewed record. Verdict:
  SIGNOFF PASS, 30 passed, the record 22 of 22 and nothing open, in 65 min.

Release 1.1 (the micro-TLB change as an ECO on the 1.0 layout) is signed off
on `signoff/vmu_eco.toml` (`r24-eco-signoff`, `r25-eco-release`), and
release 1.0 on `signoff/vmu.toml` (`r15-signoff`, `r16-release`, again in
`r21-signoff`). Both still rebuild byte for byte and keep their own
targets, `make signoff-eco` and `make signoff-base`. The figures below are
those of 1.2 from `r33-lp-signoff` unless a row names another run; the
sections on each release below give the rest.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 on the 1.1 RTL, and both fault-injection runs | sign-off `bench`, `r33-lp-signoff`; `make eco-bench` |
| page check on a micro-TLB hit | 7 cycles at most | 7 at the ports in the sign-off bench; 7 in the probe over 39,502 hits, 249 of them after another page's refill; the 1.0 RTL fails with 8 in both | sign-off `goals`, `r33-lp-signoff`; `make eco-bench`, `make test-eco-bench` |
| unit-stride lines per 100 cycles | 90 or more | 97 | sign-off `goals`, `r33-lp-signoff` |
| strided elements per 100 cycles | 180 or more | 188 | sign-off `goals`, `r33-lp-signoff` |
| indexed elements per 100 cycles | 180 or more | 185 | sign-off `goals`, `r33-lp-signoff` |
| power on the workload, TT | 133.3 mW at most (1.1: 137.41) | 123.30 mW, of which 106.0 mW in the register files | sign-off `goals` and `power`, `r33-lp-signoff` |
| cell area | 18,200 um2 at most (1.1: 18,780.7) | 16,490.7 um2 | sign-off `goals`, `r33-lp-signoff` |
| hold buffers | 3,000 at most | 2,789 (1.1: 8,767), 201 of them on scan inputs | `make baseline`, `r33-lp-signoff` |
| pins, pin order and outline of 1.1 | unchanged | 0 changes; abstract size, 2,779 pins and their shapes the same | sign-off `frozen`, `make lp-checks`, `r33-lp-signoff` |
| line and branch coverage | 90% | 99.7% and 99.0% | sign-off `coverage`, `r33-lp-signoff` |
| mutants caught, all modules | 85% | 27 of 30 (90%) | sign-off `mutants`, `r33-lp-signoff` |
| mutants caught, control logic | 70% | 19 of 20 (95%) | sign-off `mutants`, `r33-lp-signoff` |
| surviving mutants | caught by a test | 7 of 7 of the 1.0 draw, four of them only by probes and unit benches outside the sign-off bench | `make test-survivors`, `v03-survivors`, `v04-units` |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim`, `r33-lp-signoff` |
| netlist equal to the RTL | proved | `equiv` and `rtl` pass, the 1,971 inferred clock gates proved as enables | sign-off, `r33-lp-signoff` |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 78,477 with clock gates (101,848 for 1.1; see Open) | synthesis, `r29-lp` |
| die area | 43,567 um2 at most (the frozen outline) | 43,566 um2, 170.748 x 255.150 um | sign-off `goals`, `r33-lp-signoff` |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36; setup +36.5 ps, hold +2.6 ps | sign-off `slack`, `r33-lp-signoff` |
| routed setup and hold, the flow's own | 0 or more | func +29.1 and +4.1 ps, shift +586.5 and +4.1 ps | final stage, `r32-lp-trim` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13; worst data slew 130.3 ps at a hold cell | sign-off `electrical`, `r33-lp-signoff` |
| static IR drop per rail | 2.5% | 1.93% VDD, 1.82% VSS | sign-off `ir`, `r33-lp-signoff` |
| DRC, routing, LVS | clean | pass, 0 router markers | sign-off `drc`, `routing`, `lvs`, `r33-lp-signoff` |
| clock-domain crossings | every crossing listed and built as listed | pass, 7 of 7 | sign-off `crossings`, `r33-lp-signoff` |
| setup with the aging derate, SS | 0 or more | +29.1 ps (+86.6 ps without aging) | aging report, `r33-lp-signoff` |
| hold with the aging derate, SS and FF | 0 or more | +18.9 ps and +4.1 ps | aging report, `r33-lp-signoff` |
| clock transition at SS | 80 ps at most | 63.0 ps (1.1: 73.9), no clock pin over | transition report, `r33-lp-signoff` |
| clock trunks on M6 and M7 | all, pin access aside | 115 of 115 | clock layer report, `r33-lp-signoff` |
| clk skew over the registers at SS | 30 ps at most | 26.5 ps (1.1: 33.3; 31.1 before the clock trim, `r30-lp-signoff`); insertion 304 to 331 ps; 17.5 ps at FF | clock report, `r33-lp-signoff` |
| SLVT share of cells | 25% at most | 3.5% | clock report, `r33-lp-signoff` |
| register files ahead of the register mean | about 40 ps (0 to 80) | 15.9 to 54.1 ps at SS, 8.3 to 32.4 ps at FF; 11 hold cells on their inputs | clock report and `make macro-clock`, `r33-lp-signoff` |
| byte rotators, worst path | 0 or more | +30.0 ps over 266.0 um of wire (store rotator to the north row) | `make known-risks`, `r33-lp-signoff` |
| lowest-fault decision, nine read enables | 0 or more, one cycle | +64.3 ps to the committed pointer; +449.3 to +705.9 ps at the nine read enables | `make known-risks`, `r33-lp-signoff` |
| timing models against the block | within 2 ps (6 ps low for setup at outputs), the clock drivers' shift taken out | 4 of 4 comparisons of each model within the margin | `make check-models`, `r33-lp-signoff` |
| post-route repair | runs in `make signoff`, both modes in 1.2 | two clock leaf buffers trimmed and 14 hold cells on the functional mode, nothing in shift | repair stage, `r32-lp-trim` |
| scan chains | 8, balanced, no clock crossed | 7 of 3,082 or 3,083, and 751 on `hclk`; flush passes on the 1.2 netlist | `make lp-checks`, `r33-lp-signoff` |
| control outputs after reset, four-state | never unknown | 10 of 10 known, 1.1 RTL and 1.2 netlist | `make lp-checks`, `r33-lp-signoff` |
| bench in the four-state simulator | all pass | 12 of 12 on the 1.0 RTL with the survivor phases | `make bench-poppy`, `v04-units` |
| 1.0 and 1.1 rebuilt | byte for byte | final DEFs and netlists of both equal to the released ones | `r32-lp-trim`, `r33-lp-signoff` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 12 of 12 steps in 13 min 35 s with an empty home folder, alone on the machine | rehearsal at commit e820edb |
| sign-off verdict | SIGNOFF PASS | 1.2: SIGNOFF PASS with the record written, then SIGNOFF PASS with the release bars and the record 22 of 22. 1.1 and 1.0: SIGNOFF PASS with the release bars | `r33-lp-signoff`, `r34-lp-release`; `r24-eco-signoff`, `r25-eco-release`; `r15-signoff`, `r16-release`, `r21-signoff` |

## Open

- **Input pins of the timing models.** A model lumps each input's load at
  its pin, so the specified BUFx4 reaches it up to 3.3 ps later (SS) than
  the block's pin, at inputs whose nets run far inside the block
  (`seq_issue_emul[1]`, `seq_kill_valid`). The model check takes that shift
  out and bounds it at 5 ps; the chip's timer reads that much more hold
  there than sign-off did, and the integration notes ask for 3.3 ps of hold
  margin at the inputs (`r50-flush-models`).
- **Mutants at the bar.** On 1.5 the sign-off bench catches 26 of the 30
  mutants drawn over all modules, exactly the 85% bar, and 18 of 20 in
  control logic. The draw follows the RTL's text, so each release draws
  anew. The four survivors are of the kinds that 1.3 and 1.4 left and change
  nothing that the interface states at the ports, so any later RTL change
  that moves one more such mutant into the draw fails the check
  (`v06-fix-survivors`, `v08-flush-cases`).
- **Register skew and setup of 1.5.** The clock trim of 1.5 takes the register skew to 25.8 ps, 4.2 ps below the limit, and costs
  setup: the flow's aged slack at SS is +2.7 ps (sign-off +19.6 ps), on the store rotator's path
  from the store aligner's head pointer to the north row of register files (`r47-flush`). A later
  change that lengthens that path or moves the trim has almost no room.
- **CI on 1.5 without its pins.** CI runs the sign-off function checks, the
  flow through global placement, the early checks and the equivalence proof
  on 1.5, but its flow places the pins anew, since the pins of 1.1 come from
  the 1.1 layout, which CI does not build (`signoff/pending`,
  `ci_release_pins`). `make flush` and sign-off's frozen check hold 1.5 to
  them. CI therefore checks 1.5 in part only; the whole layout and sign-off
  run outside it (Status).
- **`make flush-baseline` alone.** The target runs the baseline with its
  defaults, which name the sign-off folder of 1.1's power run, and fails
  with no power report there; `make flush-checks` passes the 1.5 build's
  database and sign-off folder, and its baseline step passes
  (`r50-flush-models`).
- **Left open by 1.4 and 1.5.** A load over more than 16 pages, such as vl 128 at
  stride 1024, takes the spare page slot, and every store made while it is
  in flight then waits for it; the throughput workloads do not measure that
  case. A store killed and issued again has its pages checked again, and if
  the second check faults where the first did not, the elements that the
  first run sent stay in memory; the interface's Kill assumes that
  performing a store again gives the same result. A kill of the trapped
  instruction during its trap flush is not described (review row G12). The
  bench cannot tell a killed instruction's element that was discarded from
  one sent just before the kill. The order unit's slots and the store
  buffer's waits add about 6,300 cells and 1,008 registers.
- **Left open by the 1.3 repairs.** The completion hold covers index rows
  and dropped reads; a store's data read or a mask read still on offer at a
  completion is not held by it, and no case drives one there
  (`v05-repair-cases`).

- **Hold inside the block at the chip.** Release 1.5 meets hold at FF with
  +2.5 ps at sign-off (1.4: +2.1 ps, 1.3: +3.0 ps, 1.2: +2.6 ps, 1.1: +3.9 ps), beyond the specification's 10 ps of
  hold uncertainty, timed alone with a BUFx4 on each clock pin. A slower
  edge at the clock pin or the chip's own derates on the block's tree move
  that by a few picoseconds, so the integration notes ask for a flat hold
  check inside the block at FF. The block keeps no hold margin beyond the
  4 ps of the post-route repair, which sign-off reads as 2.5 ps on 1.5.
- **Page check seen at the ports.** The sign-off bench times 90 lone loads
  at the ports, and only 6 of them meet another page's refill at P4, all at
  one answer offset. Without the probe, nothing in the sign-off bench shows
  that the sweep still reaches that case after a change to the pipeline.
  `make eco-bench` fails if fewer than 4 do.
- **Register-file reads during a write.** From 1.1 the micro-TLB uses data
  that its register file read in a cycle in which another row was written.
  The kit's register-file model gives the stored data there, and the
  specification and the integration notes require it of any register file
  that replaces it (review row E1). `make test-eco-regfile` shows the
  dependence: with a model that inverts such a read, the `tlb` run fails on
  the 1.1 RTL (a parity error and a walk) and passes on the 1.0 RTL.
- **Size.** Synthesis gives 102,882 cells in the released 1.0 netlist and
  101,848 for the 1.1 RTL, against the planned 50,000. With clock gates from
  register enables, 1.2 synthesises to 78,477 cells, 1.3 to 77,856, 1.4
  to 84,242 (`r42-drain-stopped`) and 1.5 to 83,476. The plan is corrected
  in the specification, and the locked limits file calls its ceiling of
  100,000 cells twice the planned size, while the sign-off size check allows
  1.5 times that.
- **Register-file clocks.** In 1.0 and 1.1 the branches clock the macros
  28 to 57 ps ahead, but the hold margin moved rather than vanished, and the
  bare tap wires loaded the tree: register skew 33.3 ps and the worst clock
  transition 73.9 ps. In 1.2 each segment driver stands halfway to its tap:
  the macros lead by 15.9 to 54.1 ps at SS and 8.3 to 32.4 ps at FF, 11 hold
  cells stand on their inputs, and the worst clock transition is 63.0 ps.
  In 1.3 the post-route repair also sizes the branch drivers after the
  clock trim: the macros lead by 6.2 to 50.6 ps at SS and 1.6 to 28.9 ps at
  FF, one hold cell stands on their inputs, and the worst clock transition
  is 72.7 ps.
  The west and east segments still differ by up to 38 ps, since a tap can
  only be a net of the tree's discrete levels.
- **Mutant survivors.** The whole run `r15-signoff` left seven. Three change what the
  ports see and are now caught there. The victim search that refills an entry
  a lane is reading once the micro-TLB is full fails the full micro-TLB phase
  of the `faults` run, `sb_drained` missing a retirement fails the kill sweep
  of the `ordering` run, and `vmu_csr` line 295, which lets the core take
  issue before the last PMP entry of its reload, fails the reload phase of the
  `reset_core` run and the configuration probe. The reset of the `core_seen`
  synchroniser moves the reset handshake by one cycle, which only the
  synchroniser probe of `make bench` sees. The other three change no output
  of the block, and tests of their own modules catch them. `vmu_order` line
  57 needs a store on lane 1 alone, which the address generator never makes,
  and fails the order unit bench of `make bench-units`. `vmu_ld_align` line
  214 changes a lane 1 byte that is never enabled, and fails the load aligner
  bench. Entry 25 of the victim search matters only when a parity error has
  left it the sole free entry and a lane holds the round-robin entry, and it
  fails the replacement probe in the `tlb_sole_free` run of the
  fault-injection bench. `make test-survivors` applies all seven, and the RTL
  form of the last, to a copy of the RTL. The sign-off mutant check still
  counts four survivors, 27 of 30 over all modules and 19 of 20 in control
  logic, because its bench can hold neither a unit bench nor a probe bound
  into the design (`v03-survivors`, `v04-units`). The repairs of 1.3 moved
  the draw: on the 1.3 RTL the bench caught 25 of 30, one short of the bar,
  until the `kill_reused_id` phase of the `ordering` run caught an inverted
  end handshake into the instruction table, which hangs the unit after a
  kill of a reissued load. It now catches 26 of 30 and 18 of 20, exactly
  the bar over all modules. Three of the four left are those of 1.0 above;
  the fourth, in the row reuse that 1.3 added to the store aligner, reads a
  second register for a word pair that never spans two (`v06-fix-survivors`).
- **Post-route repair.** It found nothing to repair on the 1.0 layout, and
  on the ECO'd layout it mended 8 slew misses at the slow corner by resizing
  two cells (`r17-eco`). Its path for a router that stops on a pin left
  without access, which routes every data net again, first ran in
  `r26-eco-router`, on a test copy. There it left setup at -14.7 ps and 21
  slew misses, since nothing repaired what the new wires missed, and it had
  routed the clock nets again. The stage now keeps the clock nets' wires
  and repairs in up to three rounds while misses remain. On the copy that
  ends at +3.7 ps setup and +2.1 ps hold, with one pin 1.85 ps over the
  150 ps slew limit, at a buffer that the last round inserted, which the
  stage leaves to sign-off. Both builds' final DEFs and netlists rebuild
  byte for byte with the change, which neither build takes. In 1.0 and 1.1
  the repair judges the functional mode only. In 1.2 it judges shift as well, on the same layout, and keeps 4 ps
  of hold in hand; on the 1.2 layout it inserted 14 hold cells and found
  nothing to repair in shift.
- **Timing models.** Release 1.0's models were written on the layout tool's
  own extraction, and against the block on sign-off's parasitics they read
  up to 7.3 ps more hold at an input and 15.9 ps less setup at an output.
  The views now read sign-off's parasitics, and `make check-models` holds
  each model's worst setup and hold at the ports to the block's within 2 ps,
  and within 6 ps for setup at the outputs, which the models read 4.5 to
  5.9 ps short on purpose. It first takes out the clock drivers' shift: a
  model's `hclk` pin is one lumped capacitance, so a driver reaches it 2.2
  to 2.5 ps later than the block's pin, whose wire to the first clock buffer
  hides part of that load. A top timed on the models therefore reads up to
  2.2 ps more hold at an `hclk` output than the block has, and the
  integration notes ask for 2.5 ps of hold margin on the `csr_*` ports. The
  models handed off with 1.0, 1.1 and 1.2 should be replaced by those of
  1.3, whose `hclk` shift is 2.0 to 2.4 ps.
- **ECO fill.** The fill and decoupling cells around the 26 new cells were
  placed again, which the frozen check does not count.
- **Flow timing against sign-off.** The flow reads the constraints before
  the parasitics and times both corners in one session, and sign-off one
  corner a session (review row F6). The input budgets stand on a reference
  register that the SDC picks near the mean clock arrival of every corner
  loaded, so with both corners loaded the fast corner's budgets are not
  sign-off's. On the layout of `r43-drain-signoff` the repair read +4.1 ps
  or more at the path from `scan_in[5]`, a session with the fast corner
  alone +2.3 ps, and sign-off -0.3 ps (`r44-drain-gates`). Release 1.4 runs
  the repair once more in a session of the fast corner alone (the `eco_fast`
  stage); on its own layout that pass read +4.1 ps and found nothing to
  repair, and sign-off reads +2.1 ps. Sign-off's extraction still reads up
  to about 2.6 ps less hold than the flow's, inside the 4 ps that the repair
  keeps. Releases 1.0 to 1.3 do not run that pass.
- **Hold cells at ports.** On some inputs a hold cell stands ahead of the
  port buffer, where its transition can reach about 130 ps at SS (review row
  F11). Sign-off's electrical check passes every pin.
- **Shift power.** The power of 1.2 in shift is an estimate at the typical
  corner with every input and register toggling on half the 100 MHz clocks:
  24.9 mW of cells and the register files' Liberty, and 21.6 mW that the
  limits state for the register files (`make lp-shift-power`). No shift
  workload was simulated.

## Release 1.5

- **What changed.** In 1.4 a flush took the trap's cut of the store buffer,
  which keeps every retired entry, whenever a fault had been reported inside
  the flushed range. A kill of a load with a younger faulting store behind
  it, or of that store, therefore kept the store's retired entries. An entry
  made on the load's page waited for the killed load, so
  `seq_stores_drained` stayed low for good, or, after a kill of the store,
  was written once the load completed. `eco/flush.patch` marks every flush
  that comes from a kill, and the commit unit takes the trap's cut only for
  the flush of an instruction that ended at a fault. The interface's Kill and
  Store drain state the rule. No feature was added.
- **Tests.** Two cases of the `ordering` run (`tb/vmu_flush_cases.svh`),
  each runnable alone: the kill names the load (`kill_load_store_fault`) or
  the store (`kill_store_fault`). Both fail alone on the 1.4 RTL under their
  own names (`make test-flush-on-drain`) and pass on 1.5 (`make
  flush-case-runs`, `v08-flush-cases`).
- **Build.** `make flush` builds 1.0 and 1.1 first, takes 1.1's signal pins
  from its final DEF, and builds 1.5 in `build/vmu_flush` with the settings
  of 1.4 (`flow/drain.tcl`), the longer clock trim of `flow/flush_trim.tcl`
  and the `trunks` stage after the fast-corner repair, whose database the
  final stage reads. On the 1.5 layout the trunks stage routed two trunks
  again. `make flush-checks` runs the own checks, and `make signoff` signs
  1.5 off on `signoff/vmu_flush.toml` and runs them.
- **Earlier releases.** 1.4 stays buildable with `make drain` (its layout is
  that of `r46-drain-release`, at 07ab83d), and its CI targets
  (`drain-ci-*`) remain in the tree outside CI. CI now checks 1.5, and the
  1.4 RTL only through the flush cases that must fail on it.
- **Runs.** `r47-flush`: the trunks stage on the 1.4 database, the first
  layouts of 1.5, the register skew miss of the second and the trim that
  mends it. `v08-flush-cases`: the fault, the mend and the cases.
  `r48-flush-record`: the record of 1.5's figures. `r49-flush-release`: the
  release bars from a clean clone, and the own checks with the timing
  model miss. `r50-flush-models`: the cause of that miss and the model
  check's mend; `r51-flush-release`: the release bars at 4e9b73e and the own
  checks, all passing.
- **Verdicts.** `r49-flush-release`: SIGNOFF PASS with the release bars, 30
  passed, the goals 7 of 7, the frozen pins and outline 3 of 3 and the
  record 23 of 23 (antenna, rebuilt, levels and faults not applicable). Its
  own checks passed but the timing model check, which failed by 0.2 ps
  before it took the input shift out (`r50-flush-models`).
  `r51-flush-release` at 4e9b73e: SIGNOFF PASS with the release bars and
  the same figures, and every own check passed.
- **Hand-off views.** `make flush` writes them to `build/vmu_flush/views`,
  with the same files as for 1.4, and the GDS is
  `build/vmu_flush/final/vmu_final.gds`. Take them after `make signoff`,
  which writes the timing models again on sign-off's parasitics. They
  replace every view of 1.4, and the abstract keeps 1.1's size, pins and pin
  shapes.
- **Misses.** None. The mutant check passes at its bar. The layout of 1.5
  is built by the flow of commit 5b31a89; dfeaba8 adds the record, 4e9b73e
  the model check's input shift, and the figures of 1.5 come from
  `r51-flush-release` at 4e9b73e.

## Release 1.4

- **What changed.** A load is killable until it completes, which can be
  long after it retired with its data. In 1.3 a younger store to its line
  could drain in that window, and the load, killed and issued again, read
  the store's data. `eco/drain.patch` holds such stores: the order unit
  keeps the physical page of every load that left P7 and has not completed
  (16 slots and a spare), a store entry made on such a page waits for the
  youngest load that left P7 before it, and a kill discards the killed
  instructions' store entries that have not been sent to the cache, with
  drains held from the kill until the flush cuts the store buffer. The
  specification's Stores, Ordering and Flush and the interface's Store
  drain, Kill and Requests that meet state the rule. The change was
  reviewed from the documents alone (review rows G1 to G12) and
  model-checked in the commit model. No feature was added.
- **Tests.** Six phases of the `ordering` run, each runnable alone
  (`tb/vmu_reissue_cases.svh`). Five fail alone on the 1.3 RTL under their
  own names (`make test-reissue-on-fix`), and all six pass on 1.4 (`make
  drain-case-runs`). `reissue_page_kept` also fails on the first form of the
  patch, whose page slot ended in the cycle of a flush, and
  `reissue_store_load` hangs on 1.4 without the flush's tie of a store's
  wait (`v07-drain-cases`). The bench's window of old PMP entries now stays
  open until completed stores are in memory, as the interface's Store drain
  allows a completed store to wait.
- **Build.** `make drain` builds 1.0 and 1.1 first, takes 1.1's signal
  pins from its final DEF, and builds 1.4 in `build/vmu_drain` with the flow
  of 1.3 and the settings of `flow/drain.tcl`: those of 1.2, with the tree
  builder kept to the single to triple drives of the clock gate, which each
  drive about eight registers (with every size it gave 1,500 of the 2,155
  gates the four- to eight-fold drives, 1,493 um2 against 603 um2). After
  the post-route repair the `eco_fast` stage runs the repair again with the
  fast corner timed alone, as sign-off times it, and the final stage reads
  its database. The post-route repair reads the constraints again after the
  clock trim, so that the port budgets stand on the trimmed tree, as
  sign-off's do (`r42-drain-stopped`). `make drain-checks` runs the own
  checks of 1.3 on it, and `make signoff` signs it off on
  `signoff/vmu_drain.toml` and runs them.
- **Earlier releases.** 1.3 was signed off at commit 49c69ca and released
  at 8ca36b7. `make fix` still builds it in `build/vmu_fix`, and its sources
  (`make fix-sources`) carry the reissue cases that must fail; its post-route
  repair now reads the constraints again after the clock trim, so its layout
  may no longer rebuild byte for byte, which was not tried. 1.4's own
  settings and stage do not reach it. 1.2 stays at commit 0dc9984 (`make
  lp`), and the ECO scripts of 1.1 stay in the tree as before; 1.0 and 1.1
  rebuild byte for byte with the flow of 1.4 (`r44-drain-gates`,
  `r46-drain-release`).
- **Runs.** `r41-drain`: the first form laid out in the working tree, its
  own checks and a partial sign-off. `v07-drain-cases`: the fault, the forms
  of the hold that were tried, the cases and the slot fault found on the
  way. `r42-drain-stopped`: a clean clone of 6adea26 whose sign-off failed
  on a -0.3 ps hold miss at `scan_in[5]`. `r43-drain-signoff`: the whole
  sign-off of that clone moved to 5d35aa0, failing on that hold path and on
  cell area, 18,647 um2. `r44-drain-gates`: the causes of both, the layout
  that meets both and its partial sign-off. `r45-drain-record`: the record
  renewed for it. `r46-drain-release`: the release bars from a clean clone
  of 31d373e moved to 07ab83d, and the own checks.
- **Verdicts.** `r46-drain-release`: SIGNOFF PASS with the release bars, 30
  passed, the goals 7 of 7, the frozen pins and outline 3 of 3 and the
  record 23 of 23 (antenna, rebuilt, levels and faults not applicable).
  Every own check passed but the clock layer report, which fails on one of
  185 trunk nets. `r43-drain-signoff` had failed on slack and goals.
- **Hand-off views.** `make drain` writes them to `build/vmu_drain/views`,
  with the same files as for 1.3, and the GDS is
  `build/vmu_drain/final/vmu_final.gds`. Take them after `make signoff`,
  which writes the timing models again on sign-off's parasitics. They
  replace every view of 1.3, and the abstract keeps 1.1's size, pins and
  pin shapes.
- **Misses.** None of the sign-off command's checks. One own check fails:
  the clock trunk net `_024667_` leaves M6 and M7 beyond pin access (Open),
  so the release is not closed. The mutant check passes at its bar. The
  figures of 1.4 come from commit 31d373e for the layout, whose flow is that
  of dad4f0e; the later commits add the renewed record and documents only.
- **Picture.** `doc/figures/vmu_drain_routed.png`, above, shows the routed
  1.4 (`make drain-picture PICTURE_RUN=r46-drain-release`). The order unit's
  registers, with the page slots, sit in the middle of the die, east of
  the commit unit.

## Release 1.3

- **What changed.** The RTL of 1.2 had ten functional faults at the ports:
  reissued loads that skipped rows after a kill, rows of a killed load
  offered after the kill, a store retiring between two flushes, kills of
  ended instructions that truncated nothing, a load passing an older store
  to its line, a PMP entry used torn, index rows read after completion,
  no `STERR` once `STERR_COUNT` saturated, indexed stores at 160 elements
  per 100 cycles, and AHB transfers at the end of the fabric reset completed
  OKAY without effect. `eco/fix.patch` mends each at its cause, in the load
  buffer, commit, sequencer interface, order unit, store buffer, PMP, index
  unit, store aligner and register slave. The interface states the `STERR`
  rule and the refusal at the end of the fabric reset. No feature was added.
- **Tests.** Eleven directed cases, phases of the existing runs since the
  design description is locked, each fail alone on the 1.2 RTL (`make
  test-kill-cases test-port-cases`) and pass alone on 1.3 (`make
  fix-case-runs`); `runs/v05-repair-cases.rst` records both.
- **Build.** `make fix` builds 1.0 and 1.1 first, takes 1.1's signal pins
  from its final DEF, and builds 1.3 in `build/vmu_fix` with the flow and
  settings of 1.2 (`flow/recovery.tcl`). After the clock trim the post-route
  repair sizes the register-file branch drivers until every macro leads the
  register mean, and it takes the port budgets on the extracted wires, as
  the routed timing and the aging report do. `make fix-checks` runs the own
  checks of 1.2 on it, and `make signoff` signs it off on
  `signoff/vmu_fix.toml` and runs them.
- **Earlier releases.** 1.2 was released at commit 0dc9984 and is built by
  `make lp`; its layout scripts have changed since, so that target no longer
  rebuilds it byte for byte and stands outside `make signoff` and CI. The
  ECO scripts of 1.1 (`eco/`, `flow/patch.tcl`, `flow/reroute.tcl`) stay in
  the tree, and `make eco` still rebuilds 1.1 byte for byte, as `make fix`
  needs its pins; 1.1 was signed off at commit de91ebb (`r24-eco-signoff`)
  and released at e3cf7cb (`r25-eco-release`).
- **Runs.** `v05-repair-cases`: the cases and benches. `r38-fix`: `make fix`
  and `make fix-checks` in the working tree at 8c68668.
  `v06-fix-survivors`: the mutant draw of the 1.3 RTL and the phase that
  catches its 26th mutant. `r39-fix-signoff`: `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of 49c69ca, 1 h 43 min in all,
  with the table against 1.2. `r40-fix-release`: the release bars on that
  build at commit 8ca36b7, which adds the renewed record.
- **Verdicts.** `r39-fix-signoff`: SIGNOFF PASS, 29 passed, the record
  written with its 21 figures, and every own check passed, the clock
  report's register skew at 29.8 ps against 30 ps. `r40-fix-release`:
  SIGNOFF PASS with the release bars, 30 passed, the record 23 of 23
  (frozen, goals and record included; antenna, rebuilt, levels and faults
  not applicable).
- **Hand-off views.** `make fix` writes them to `build/vmu_fix/views`, with
  the same files as for 1.2, and the GDS is
  `build/vmu_fix/final/vmu_final.gds`. Take them after `make signoff`,
  which writes the timing models again on sign-off's parasitics. They
  replace every view of 1.2, and the abstract keeps 1.1's size, pins and
  pin shapes.
- **Misses.** None of the release's checks; the mutant check passes at its
  bar, with the four survivors listed under Open. The figures of 1.3 come
  from commit 49c69ca; the later commits add the renewed record and
  documents only.
- **Picture.** `doc/figures/vmu_fix_routed.png` shows the routed
  1.3 (`r38-fix`, `make fix-picture PICTURE_RUN=r38-fix`). Most units keep
  their places of 1.2; the commit unit's registers moved from the
  north-east towards the middle, and the store buffer's sit higher on the
  east side.

## Release 1.2

- **What changed.** Release 1.2 is the 1.1 RTL synthesised and laid out
  again to give back power and area, with the pins and outline of 1.1. No
  RTL changed. Synthesis turns register enables shared by eight registers or
  more into clock gates (1,971 of them). Flip-flops start at RVT and setup
  repair takes those on late paths back to LVT. The scan chains are stitched
  again after the clock tree, leaf by leaf, with 1.1's lengths. Hold repair
  uses the kit's hold cells, pads only the ends that miss, and keeps the scan
  enable's case. The register-file segment drivers stand halfway to their
  taps. Power recovery follows the tree's setup repair, and the post-route
  repair judges shift as well and keeps 4 ps of hold. Before that repair,
  the clock cells that drive the earliest and the latest register are
  resized where the routed timing shows that this narrows the register
  skew, down to 27 ps (`flow/clock_trim.tcl`). The specification's
  section on power and area recovery gives the causes, the arithmetic and
  the fixes, and review rows F1 to F12 the faults that an independent read
  found in the plan.
- **Trials.** Eight trial layouts chose the fixes (`r28-lp-trials`). The
  fixes that the first closure's causes pointed to gave 135.35 mW, 2 mW
  short of the goal, and the clock gates took it to 123.30 mW. Asking the
  tree builder for the register files' lead doubled the clock tree and was
  dropped.
- **Build.** `make lp` builds 1.0 and 1.1 first, takes 1.1's signal pins
  from its final DEF, and builds 1.2 in `build/vmu_lp`, from synthesis to
  the views, with the settings of `flow/recovery.tcl` and the clock gates of
  `flow/recovery.mk`. `make signoff` then signs it off on
  `signoff/vmu_lp.toml` and runs the project's own checks (`make
  lp-checks`). 1.0 and 1.1 keep their own targets, `make signoff-base` and
  `make signoff-eco`, and their final DEFs and netlists rebuild byte for
  byte.
- **Hand-off views.** `make lp` writes them to `build/vmu_lp/views`, with
  the same files as for 1.0 and 1.1, and the GDS is
  `build/vmu_lp/final/vmu_final.gds`. They replace every view of 1.1. The
  abstract keeps 1.1's size, pins and pin shapes.
- **Runs.** `r27-baseline`: 1.1's power and area by class. `r28-lp-trials`:
  eight trial layouts. `r29-lp` and `r30-lp-signoff`: `make signoff
  SIGNOFF_FLAGS=--record` from a clean clone of f47c6df, 1 h 37 min in all.
  `r31-lp-release`: the release bars on the same build at commit 6255005,
  which adds the renewed record. The before-and-after table against 1.1 is
  in `runs/r30-lp-signoff.rst`. `r32-lp-trim`: the same layout with its
  clock leaves trimmed, in the working tree. `r33-lp-signoff`: `make signoff
  SIGNOFF_FLAGS=--record` on it from a clean clone of 9cbe99a, 78 min in
  all. `r34-lp-release`: the release bars on that build at commit 0dc9984,
  which adds the renewed record. The table before and after the trim is in
  `runs/r33-lp-signoff.rst`.
- **Verdicts.** `r33-lp-signoff`: SIGNOFF PASS, 29 passed, the record
  written with its 20 figures, and every own check passed, the clock
  report's register skew at 26.5 ps against 30 ps. `r34-lp-release`:
  SIGNOFF PASS with the release bars, 30 passed, the record 22 of 22
  (frozen, goals and record included; antenna, rebuilt, levels and faults
  not applicable).
  The first layout (`r30-lp-signoff`, `r31-lp-release`) passed the sign-off
  command too, but its register skew read 31.1 ps.
- **Misses.** None of the release's checks. The figures of 1.2 come from
  commit 9cbe99a; the later commits shorten the trim's comments, after
  which 1.2 rebuilt byte for byte, and add documents and the renewed
  record.

## Release 1.1

- **Change.** In 1.0 every lane at P4 read its micro-TLB entry again in the
  cycle after any refill, so a hit that reached P4 then took eight cycles.
  In 1.1 only a lane that takes the refilled page at P4 reads again
  (`u_utlb.fresh_q`'s next state). The ports see only the timing change.
  The RTL change is `eco/rtl.patch`, and the testbench change
  `eco/tb.patch`, which makes the page-check probe count the cycle after a
  refill and adds two phases to the `tlb` run: one in which 240 hits meet
  another page's refill, and one that times 90 lone loads at the ports
  while the walk of a killed load is answered, so that the sign-off bench
  itself prints the page-check figure. Make applies both to a copy in
  `build/vmu_eco/src`. The
  released RTL and layout scripts are unchanged, and `make route views`
  rebuilds the 1.0 layout byte for byte. The change was reviewed before it
  was written (review rows E1 to E3).
- **ECO.** `make eco` synthesizes the changed RTL, finds the registers whose
  next state changed by comparing the released layout's netlist with the new
  one, and carries their fan-in cones into the 1.0 final database, reusing
  every net that a proof shows equal. It then legalises the new cells alone,
  reroutes the touched nets, and runs the post-route repair, the final
  database, the GDS and the views. The patch is compared with the new
  netlist before it is routed. For 1.1 one register changed, and 26 cells
  and 62 nets carried it (`r17-eco`).
- **Runs.** `r17-eco`: `make eco` from a clean clone of 2054d2c, 11 minutes
  after the 16 minutes that rebuilt 1.0. `r18-eco-signoff`: `make
  signoff-eco` on that build, 2 h 47 min for the sign-off command.
  `r19-eco-function` and `r20-eco-record`: the function checks on the later
  bench, and the record renewed by a partial run. `r22-eco-signoff`: `make
  signoff-eco` from a clean clone of 12cb809, with the page check timed at
  the ports, 15 min for the ECO (byte for byte that of `r17-eco`) and 2 h
  24 min for the sign-off command. `r23-eco-record`: the whole sign-off
  command again with `--record` on that build, cut off when the machine
  shut down and lost with its build. `r24-eco-signoff`: `make signoff-eco
  SIGNOFF_FLAGS=--record` from a clean clone of de91ebb with an empty
  `build/`, 11 min for the 1.0 layout and the ECO and 1 h 31 min for the
  sign-off command. `r25-eco-release`: `signoff run signoff/vmu_eco.toml
  --release` on that build at commit e3cf7cb, which adds the renewed record.
- **Verdicts.** `r22-eco-signoff`: SIGNOFF FAIL, 29 passed, the record
  failing on its 14 missing figures and every other check passing, the
  goals 8 of 8 included (page check 7, 26 cells added, 0 removed, 67 nets
  rerouted). Every own check passed: scan flush, reset run, clock report,
  aging, transition and clock-layer reports, register-file clocks, known
  risks and timing models. The page check fails on the 1.0 RTL, in the
  probe and at the ports. `r24-eco-signoff`: SIGNOFF PASS, 29 passed, the
  record written with its 20 figures rather than judged, and every own
  check passed with the figures of `r22-eco-signoff`. `r25-eco-release`:
  SIGNOFF PASS with the release bars, 30 passed, the record 22 of 22
  (frozen, goals and record included; antenna, rebuilt, levels and faults
  not applicable).
- **Hand-off views.** `make eco` writes them to `build/vmu_eco/views`, with
  the same files as for 1.0, and the GDS is
  `build/vmu_eco/final/vmu_final.gds`. Take them after `make signoff-eco`,
  which writes the timing models again on sign-off's parasitics.
- **Misses.** Nothing stands on the sign-off pending list. No tag marks
  1.1. Its figures come from commit de91ebb (`r24-eco-signoff`), and the
  release commit e3cf7cb adds only the renewed record. The later commits
  change documents, and the post-route repair's path for a router that
  stops with its test (`r26-eco-router`); neither build takes that path,
  and both final DEFs and netlists rebuild byte for byte with it. The weaknesses of 1.1 are listed
  above under Open.

## Release 1.0

- **Commit.** The layout was built from a clean clone of commit 0e25e4d with an
  empty `build/` (14 minutes to the hand-off views on 8 threads). The release
  commit, 3c70de0, adds only the sign-off record renewed for this layout.
  No tag marks it in the repository.
- **Runs.** `r15-signoff`: `make signoff SIGNOFF_FLAGS=--record`, the whole
  sign-off command and the project's own checks, 2 h 50 min. `r16-release`:
  `signoff run signoff/vmu.toml --release` on the same build, 2 h 52 min. The
  sign-off command refuses `--record` together with `--release`, so the
  record was first renewed by `signoff run ... --only size,slack,power,routing
  --record` on the same build, and that file is the release commit.
- **Verdicts.** `r15-signoff`: SIGNOFF PASS (28 passed; frozen, antenna,
  rebuilt, levels, faults and record not applicable), and every own check
  passed. `r16-release`: SIGNOFF PASS (29 passed, record included; frozen,
  antenna, rebuilt, levels and faults not applicable).
- **Hand-off views.** `make views` writes them to `build/vmu/views`: the
  abstract (`vmu.lef`), the timing models at the aged slow and the fast corner
  (`vmu_slow.lib`, `vmu_fast.lib`), the netlist with and without physical
  cells (`vmu.v`, `vmu_logic.v`), the SPEF (`vmu.spef`) and an SDC for each
  mode (`vmu.sdc`, `vmu_shift.sdc`). The GDS is `build/vmu/final/vmu_final.gds`.
  The integration notes describe each one.
- **Misses.** Nothing stood on the sign-off pending list. The page check
  took 8 cycles on 4 of about 35,000 hits, in the cycle after another page's
  refill, which the probe of 1.0 left out and 1.1 mends. The other misses
  and weaknesses of 1.0 are listed above under Open.

## Using it

You need the tools listed in `tools/README.rst` and the sign-off command
`signoff` on the path, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command, on release 1.5: sign-off of lock, design, bench, coverage and mutants on `signoff/vmu_flush.toml`, the benches, each directed case alone, the unit benches, the bad inputs and the four-state runs on the 1.5 RTL, beside the 1.5 flow through global placement (pins placed anew) with its checks, the floorplan check, the checks' own tests, early sign-off and equivalence; then the page-check and register-file cases, the repair cases on the 1.2 RTL, the reissue cases on the 1.3 RTL and the flush cases on the 1.4 RTL |
| `make bench` | the twelve bench runs and the two fault-injection runs in the simulator, with their figures |
| `make bench-units` | the unit benches of the order unit and the load aligner, which drive inputs that the top never gives them |
| `make bench-units-two-state` | the same unit benches built two-state, as the sign-off bench is |
| `make bench-poppy` | the twelve bench runs in the four-state simulator (`tools/README.rst`) |
| `make test-index-reads`, `make test-page-check` | the bench on patched RTL from `tests/cases/`, which must fail the index read count and the page check assertion |
| `make test-survivors` | the benches on copies of the RTL with the surviving mutants from `tests/cases/`, each of which must fail |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make cts` | the clock trees, the register-file clock branches and hold repair, with timing in both modes (`make lp-cts` for 1.2) |
| `make route` | routing, fill, the post-route repair stage, extraction, the GDS and routed timing in both modes |
| `make test-eco` | the post-route repair on a copy with weak drivers and tighter margins, which must repair and reroute |
| `make test-eco-router` | the same copy with a router that stops once, which must route every data net again and repair again, and twice, which must fail the stage |
| `make views` | the hand-off views: GDS, LEF, Liberty at the aged slow and the fast corner, netlist, SPEF, SDC of each mode |
| `make check-models`, `make test-models` | each timing model's worst setup and hold at the ports against the block's on sign-off's parasitics, with the drivers' shift at the clock and input pins taken out and bounded, and the same check on a fast model with short hold checks and on one with four times the capacitance at an input, which must both fail |
| `make reports` | the aging, clock transition and clock layer reports of the routed design in both modes, each ending with its verdict (data transition is sign-off's `electrical` check) |
| `make macro-clock`, `make known-risks` | the register-file clock figures at SS and FF, and the known-risk paths at the aged slow corner |
| `make eco` | release 1.1: the ECO's patched sources, synthesis of the changed RTL, the patch carried into the 1.0 final database and checked against the new netlist, rerouting, the post-route repair, the final database, the GDS and the views, in `build/vmu_eco` |
| `make eco-bench`, `make test-eco-bench` | the release 1.1 bench on the patched RTL, and the same bench on the 1.0 RTL, which must fail the page check in the probe and at the ports |
| `make test-eco-regfile` | the `tlb` run with a register file that inverts a read during another row's write, which must fail on the 1.1 RTL and pass on the 1.0 RTL |
| `make test-eco-patch` | the patch comparison on a patched netlist with one carried cell's input moved, which must fail |
| `make lp` | release 1.2: 1.0 and 1.1 first, then the 1.1 RTL synthesised with clock gates and laid out again with 1.1's pins, to the GDS, routed timing in both modes and the views, in `build/vmu_lp` |
| `make lp-checks` | the project's own checks on 1.2: the views again with `check-models`, scan flush and reset run on its netlist, the clock report with the 30 ps register skew limit, the three target reports, the register-file clocks, the known risks, the baseline table with at most 3,000 hold buffers, and its abstract against 1.1's |
| `make baseline`, `make test-baseline` | the power and area table of a final netlist by class, hold buffers by endpoint and depth, leakage by threshold and register clock arrival (1.1 by default; `BASELINE_DB`, `BASELINE_POWER`), and the same on bad inputs, each of which must fail |
| `make test-abstract`, `make test-clock-skew` | the abstract comparison on a copy of 1.1's abstract with a pin moved, and the register skew limit on the 1.0 layout, each of which must fail |
| `make lp-shift-power` | the power of 1.2 in shift at the typical corner, every input and register toggling on half the clocks |
| `make fix` | release 1.3: 1.0 and 1.1 first, then the 1.3 RTL synthesised with clock gates and laid out with 1.1's pins, to the GDS, routed timing in both modes and the views, in `build/vmu_fix` |
| `make fix-bench`, `make fix-units`, `make fix-cases`, `make fix-poppy` | the benches, unit benches, bad inputs and four-state runs on the 1.3 RTL |
| `make test-kill-cases`, `make test-port-cases`, `make fix-case-runs` | each of the eleven directed cases alone: on the 1.2 RTL, where each must fail under its own name, and on the 1.3 RTL, where each must pass |
| `make fix-checks` | the own checks of `make lp-checks` on 1.3 |
| `make drain` | release 1.4: 1.0 and 1.1 first, then the 1.4 RTL synthesised with clock gates and laid out with 1.1's pins, to the GDS, routed timing in both modes and the views, in `build/vmu_drain` |
| `make drain-bench`, `make drain-units`, `make drain-cases`, `make drain-poppy` | the benches, unit benches, bad inputs and four-state runs on the 1.4 RTL |
| `make test-reissue-on-fix`, `make drain-case-runs` | the reissue cases alone on the 1.3 RTL, where five must fail under their own names, and every directed case alone on the 1.4 RTL, where each must pass |
| `make drain-checks` | the own checks of `make lp-checks` on 1.4 |
| `make flush` | release 1.5: 1.0 and 1.1 first, then the 1.5 RTL synthesised with clock gates and laid out with 1.1's pins, the trunks stage included, to the GDS, routed timing in both modes and the views, in `build/vmu_flush` |
| `make flush-bench`, `make flush-units`, `make flush-cases`, `make flush-poppy` | the benches, unit benches, bad inputs and four-state runs on the 1.5 RTL |
| `make test-flush-on-drain`, `make flush-case-runs` | the two flush cases alone on the 1.4 RTL, where each must fail under its own name, and every directed case alone on the 1.5 RTL, where each must pass |
| `make flush-checks` | the own checks of `make lp-checks` on 1.5 |
| `make signoff` | everything above from a clean checkout, the sign-off of 1.5 on `signoff/vmu_flush.toml`, and `make flush-checks` |
| `make signoff-base` | release 1.0: its layout, its sign-off on `signoff/vmu.toml` and the same own checks on it |
| `make signoff-eco` | release 1.1: the ECO, its sign-off on `signoff/vmu_eco.toml` and the same own checks on the ECO'd design (`make eco-checks`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`, the figures that the sign-off `record` check compares a run with |
| `make flush-picture PICTURE_RUN=r49-flush-release` | the layout picture above (`make drain-picture` draws 1.4, `make fix-picture` 1.3, `make lp-picture` 1.2, `make eco-picture` 1.1 with its ECO's cells, `make picture` a 1.0 layout) |
| `signoff run signoff/vmu.toml`, `signoff run signoff/vmu_eco.toml`, `signoff run signoff/vmu_lp.toml`, `signoff run signoff/vmu_fix.toml`, `signoff run signoff/vmu_drain.toml`, `signoff run signoff/vmu_flush.toml` | the sign-off of 1.0, of the 1.1 ECO, of 1.2, of 1.3, of 1.4 and of 1.5; only the verdict SIGNOFF PASS signs a design off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the known risks
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
