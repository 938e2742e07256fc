# Vicosa-VMU

Vicosa-VMU is the vector load/store unit of an application processor's vector
core. It takes decoded vector loads and stores from the sequencer, translates
and checks the page of every element, moves data between the vector register
file (512-bit rows) and the L1 data cache (64-byte lines), and retires up to
eight elements a cycle in order, so that exceptions are precise. The block is
one flat level, `vmu`, in ASAP7 at 800 MHz for automotive grade 2, with a
400 MHz AHB-Lite register slave and 19 register-file macros.

<img src="doc/figures/vmu_routed.png" width="300" alt="Routed vmu: store-buffer macros in the north row, load-buffer and TLB macros in the south row, registers coloured by unit, ECO cells marked">

The picture shows the routed design of release 1.1 (run `r18-eco-signoff`,
rebuilt byte for byte in `r22-eco-signoff` and with the same figures in
`r24-eco-signoff`) without its fill. The 26 cells that its ECO added are marked red at the
micro-TLB's east edge. The store buffer's nine macros form the north row, the load buffer's eight and
the micro-TLB's two the south row, and the aging-monitor keep-out is hatched
at the north-east corner. Only registers keep their unit's name after
synthesis, so the colours mark each unit's registers, and the legend below the
die names every colour. All logic, repair and clock buffers are grey.

## Status

Release 1.0 is **signed off** (runs `r15-signoff` and `r16-release`, layout
of commit 0e25e4d, release commit 3c70de0), and again on the current bench
in `r21-signoff` (clean clone of 9a0fe4d, SIGNOFF PASS, 29 passed, the
record 21 of 21). Release 1.1 changes the micro-TLB so that every hit takes
seven cycles, and was built as a functional ECO on the routed database of
1.0. It is **signed off** on its own configuration, `signoff/vmu_eco.toml`:

- run `r24-eco-signoff`: `make signoff-eco SIGNOFF_FLAGS=--record` from a
  clean clone of commit de91ebb with an empty `build/`. It rebuilt the 1.0
  layout and the ECO with the figures of `r17-eco`, ran the whole sign-off
  command on the ECO'd GDS and then the project's own checks. Verdict:
  SIGNOFF PASS, 29 passed, the goals 8 of 8 with the page check at 7
  cycles, the frozen layout 4 of 4; the record was written (20 figures),
  not judged. Every own check passed, the timing-model check included.
- run `r25-eco-release`: `signoff run signoff/vmu_eco.toml --release` on the
  same build at commit e3cf7cb, which adds the renewed record. Verdict:
  SIGNOFF PASS, 30 passed, the record 22 of 22 and nothing open, in 1 h
  40 min.

The sign-off bench times the page check at the ports, in a phase of the
`tlb` run in which lone hits meet the refill of another page, so the
command reads the page-check figure itself. The probe bound into the
pipeline, which the sign-off bench may not hold, still counts every hit in
`make eco-bench`. The figures below come from `r24-eco-signoff` and
`r17-eco` unless a row names another run.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 on the 1.1 RTL, and both fault-injection runs | sign-off `bench`, `r24-eco-signoff`; `make eco-bench` |
| page check on a micro-TLB hit | 7 cycles at most | 7 at the ports in the sign-off bench (90 lone loads, 6 of them after another page's refill); 7 in the probe over 39,502 hits, 249 of them after another page's refill; the 1.0 RTL fails with 8 in both | sign-off `goals`, `r24-eco-signoff`; `make eco-bench`, `make test-eco-bench` |
| unit-stride lines per 100 cycles | 90 or more | 97 | sign-off `goals`, `r24-eco-signoff` |
| strided elements per 100 cycles | 180 or more | 188 | sign-off `goals`, `r24-eco-signoff` |
| indexed elements per 100 cycles | 180 or more | 185 | sign-off `goals`, `r24-eco-signoff` |
| line and branch coverage | 90% | 99.7% and 99.0% | sign-off `coverage`, `r24-eco-signoff` |
| mutants caught, all modules | 85% | 27 of 30 (90%) | sign-off `mutants`, `r24-eco-signoff` |
| mutants caught, control logic | 70% | 19 of 20 (95%) | sign-off `mutants`, `r24-eco-signoff` |
| surviving mutants | caught by a test | 7 of 7 of the 1.0 draw, four of them only by probes and unit benches outside the sign-off bench | `make test-survivors`, `v03-survivors`, `v04-units` |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim`, `r24-eco-signoff` |
| ECO equal to the changed RTL | proved | the patched netlist equals the resynthesized one; sign-off `equiv` and `rtl` pass | `r17-eco`, `r24-eco-signoff` |
| ECO kept the released layout | pins, pin order, outline, clock tree unchanged | 0 changes in each | sign-off `frozen`, `r24-eco-signoff` |
| ECO size | 30 cells added, 0 removed, 80 nets rerouted at most | 26 added, 0 removed, 2 resized, 67 nets rerouted | sign-off `goals`, `r24-eco-signoff` |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 102,882 in the released netlist, 101,848 resynthesized for 1.1 (see Open) | synthesis, `r15-signoff`, `r17-eco` |
| die area | 43,567 um2 at most (the frozen outline) | 43,566 um2, 170.748 x 255.150 um | sign-off `goals`, `r24-eco-signoff` |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36; setup +44.4 ps, hold +3.9 ps | sign-off `slack`, `r24-eco-signoff` |
| routed setup and hold, the flow's own | 0 or more | func +32.6 and +6.0 ps, shift +647.1 and +6.0 ps | final stage, `r17-eco` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13 | sign-off `electrical`, `r24-eco-signoff` |
| static IR drop per rail | 2.5% | 1.93% VDD, 1.82% VSS | sign-off `ir`, `r24-eco-signoff` |
| DRC, routing, LVS | clean | pass | sign-off `drc`, `routing`, `lvs`, `r24-eco-signoff` |
| router markers | none | 0 | ECO routing stage, `r17-eco` |
| clock-domain crossings | every crossing listed and built as listed | pass, 7 of 7 | sign-off `crossings`, `r24-eco-signoff` |
| setup with the aging derate, SS | 0 or more | +32.6 ps (+90.9 ps without aging) | aging report, `r24-eco-signoff` |
| hold with the aging derate, SS and FF | 0 or more | +25.4 ps and +6.0 ps | aging report, `r24-eco-signoff` |
| data transition at SS | 150 ps at most | 121.1 ps at an input of an ECO cell (106.8 ps in 1.0), no pin over | sign-off `electrical`, `r24-eco-signoff` |
| clock transition at SS | 80 ps at most | 73.9 ps, no clock pin over | transition report, `r24-eco-signoff` |
| clock trunks on M6 and M7 | all, pin access aside | 114 of 114 | clock layer report, `r24-eco-signoff` |
| SLVT share of cells | 25% at most | 4.7% | clock report, `r24-eco-signoff` |
| register files ahead of the register mean | about 40 ps (0 to 80) | 28.4 to 56.5 ps at SS, 12.7 to 35.7 ps at FF | clock report and `make macro-clock`, `r24-eco-signoff` |
| hold buffers on register-file inputs | budgeted in the pin channels | 33 (329 in `r12-signoff`) | `make macro-clock`, `r15-signoff` |
| clk skew over the registers | 30 ps planned, no limit | 33.3 ps (insertion 275 to 308 ps); sign-off `clocks` 34.4 ps | clock report, `r24-eco-signoff` |
| byte rotators, worst path | 0 or more | +59.1 ps over 288.9 um of wire (store rotator to the north row) | `make known-risks`, `r24-eco-signoff` |
| lowest-fault decision, nine read enables | 0 or more, one cycle | +100.0 ps to the committed pointer; +501.6 to +788.0 ps at the nine read enables from one flip-flop | `make known-risks`, `r24-eco-signoff` |
| timing models against the block | within 2 ps (6 ps low for setup at outputs), the clock drivers' shift taken out | 8 of 8 figures of each model within the margin; a driver reaches the models' `hclk` pin 2.2 to 2.5 ps later than the block's | `make check-models`, `r24-eco-signoff`, `r21-signoff` |
| post-route repair | runs in `make signoff` | on the ECO, 8 slew misses at SS mended by resizing 2 cells; after a router stop on a test copy, +3.7 ps setup and one pin 1.85 ps over the slew limit after three rounds | repair stage, `r17-eco`; `make test-eco-router`, `r26-eco-router` |
| scan chains | 8, balanced, no clock crossed | 7 of 3,082 or 3,083, and 751 on `hclk`; flush passes on the ECO'd netlist | `make scan-sim`, `r24-eco-signoff` |
| control outputs after reset, four-state | never unknown | 10 of 10 known, 1.1 RTL and ECO'd netlist | `make reset-sim`, `r24-eco-signoff` |
| bench in the four-state simulator | all pass | 12 of 12 on the 1.0 RTL with the survivor phases | `make bench-poppy`, `v04-units` |
| starting utilization | 48% | 47.9% in the frozen outline (52.6% placed) | `r15-signoff` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 12 of 12 steps in 17 min 42 s with an empty home folder, alone on the machine (24 min 42 s at 5c67e55 beside two whole sign-off runs) | rehearsal at commit 1852615 |
| sign-off verdict | SIGNOFF PASS | 1.0: SIGNOFF PASS, again on the current bench; 1.1: SIGNOFF PASS with the record written, then SIGNOFF PASS with the release bars and the record 22 of 22 | `r15-signoff`, `r16-release`, `r21-signoff`; `r24-eco-signoff`, `r25-eco-release` |

## Open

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
- **Size.** Synthesis gives 102,882 cells in the released netlist, and
  101,848 for the 1.1 RTL, against the planned 50,000. The plan is corrected
  in the specification, and the locked limits file calls its ceiling of
  100,000 cells twice the planned size, while the sign-off size check allows
  1.5 times that.
- **Register-file clocks.** The branches clock the macros 28 to 57 ps ahead,
  but the hold margin moved rather than vanished: the macro inputs lost 296
  of their 329 hold buffers, the reads lost the same margin, and the design
  holds 492 more (8,767). The unbuffered tap wires load the tree's second
  level, so register skew rose from 21.0 to 33.3 ps, over the planned 30 ps,
  and the north-west tap wire carries the worst clock transition, 73.9 ps
  against 80 ps. The west and east segments differ by about 20 ps. A tap
  buffer beside each tap was tried and dropped (`r13-regfile-clock`).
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
  into the design (`v03-survivors`, `v04-units`).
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
  byte for byte with the change, which neither build takes. The repair still judges the functional mode
  only.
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
  models handed off with 1.0 should be replaced by those of 1.1.
- **ECO fill.** The fill and decoupling cells around the 26 new cells were
  placed again, which the frozen check does not count.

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
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants beside the flow through global placement with its checks, the floorplan check, the checks' own tests, early sign-off and equivalence, then the fault-injection bench, the unit benches in both simulators, the bench's bad inputs, the release 1.1 bench with its bad inputs, and the twelve runs in the four-state simulator |
| `make bench` | the twelve bench runs and the two fault-injection runs in the simulator, with their figures |
| `make bench-units` | the unit benches of the order unit and the load aligner, which drive inputs that the top never gives them |
| `make bench-units-two-state` | the same unit benches built two-state, as the sign-off bench is |
| `make bench-poppy` | the twelve bench runs in the four-state simulator (`tools/README.rst`) |
| `make test-index-reads`, `make test-page-check` | the bench on patched RTL from `tests/cases/`, which must fail the index read count and the page check assertion |
| `make test-survivors` | the benches on copies of the RTL with the surviving mutants from `tests/cases/`, each of which must fail |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make cts` | the clock trees, the register-file clock branches and hold repair, with timing in both modes |
| `make route` | routing, fill, the post-route repair stage, extraction, the GDS and routed timing in both modes |
| `make test-eco` | the post-route repair on a copy with weak drivers and tighter margins, which must repair and reroute |
| `make test-eco-router` | the same copy with a router that stops once, which must route every data net again and repair again, and twice, which must fail the stage |
| `make views` | the hand-off views: GDS, LEF, Liberty at the aged slow and the fast corner, netlist, SPEF, SDC of each mode |
| `make check-models`, `make test-models` | each timing model's worst setup and hold at the ports against the block's on sign-off's parasitics, and the same check on a fast model with short hold checks, which must fail |
| `make reports` | the aging, clock transition and clock layer reports of the routed design in both modes, each ending with its verdict (data transition is sign-off's `electrical` check) |
| `make macro-clock`, `make known-risks` | the register-file clock figures at SS and FF, and the known-risk paths at the aged slow corner |
| `make eco` | release 1.1: the ECO's patched sources, synthesis of the changed RTL, the patch carried into the 1.0 final database and checked against the new netlist, rerouting, the post-route repair, the final database, the GDS and the views, in `build/vmu_eco` |
| `make eco-bench`, `make test-eco-bench` | the release 1.1 bench on the patched RTL, and the same bench on the 1.0 RTL, which must fail the page check in the probe and at the ports |
| `make test-eco-regfile` | the `tlb` run with a register file that inverts a read during another row's write, which must fail on the 1.1 RTL and pass on the 1.0 RTL |
| `make test-eco-patch` | the patch comparison on a patched netlist with one carried cell's input moved, which must fail |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks (`views` again with `check-models`, `scan-sim`, `reset-sim`, `clock-report`, `reports`, `macro-clock`, `known-risks`), then `make signoff-eco` |
| `make signoff-eco` | the ECO, its sign-off on `signoff/vmu_eco.toml` and the same own checks on the ECO'd design (`make eco-checks`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`, the figures that the sign-off `record` check compares a run with |
| `make eco-picture PICTURE_RUN=r18-eco-signoff` | the layout picture above, with the ECO's cells marked (`make picture` draws a 1.0 layout) |
| `signoff run signoff/vmu.toml`, `signoff run signoff/vmu_eco.toml` | the sign-off of 1.0 and of the 1.1 ECO; only the verdict SIGNOFF PASS signs a design off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the known risks
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
