# Vicosa-VMU

Vicosa-VMU is the vector load/store unit of an application processor's vector
core. It takes decoded vector loads and stores from the sequencer, translates
and checks the page of every element, moves data between the vector register
file (512-bit rows) and the L1 data cache (64-byte lines), and retires up to
eight elements a cycle in order, so that exceptions are precise. The block is
one flat level, `vmu`, in ASAP7 at 800 MHz for automotive grade 2, with a
400 MHz AHB-Lite register slave and 19 register-file macros.

<img src="doc/figures/vmu_routed.png" width="300" alt="Routed vmu: store-buffer macros in the north row, load-buffer and TLB macros in the south row, registers coloured by unit">

The picture shows the routed design of run `r15-signoff` without its fill.
The store buffer's nine macros form the north row, the load buffer's eight and
the micro-TLB's two the south row, and the aging-monitor keep-out is hatched
at the north-east corner. Only registers keep their unit's name after
synthesis, so the colours mark each unit's registers, and the legend below the
die names every colour. All logic, repair and clock buffers are grey.

## Status

The design is **signed off** and released as 1.0. Both runs were made from a
clean clone at commit 0e25e4d (release commit 3c70de0):

- run `r15-signoff`: `make signoff SIGNOFF_FLAGS=--record`, the whole
  sign-off command on the routed GDS in both modes at every corner, then the
  project's own checks. Verdict: SIGNOFF PASS, and every own check passed.
- run `r16-release`: `signoff run signoff/vmu.toml --release` on the same
  layout. Verdict: SIGNOFF PASS, 29 checks passed, the record among them.

Nothing is on the pending list, and every limit of the sign-off command and
of the project's own checks is met. Three figures miss what the plan aimed at
without being bounds: the cell count, the page check read strictly, and the
register skew. They are listed under "Open" with the other weaknesses. The
figures come from the runs named in the table, most of them from
`r15-signoff` at commit 0e25e4d.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12, and the fault-injection run | sign-off `bench`, `r15-signoff` |
| unit-stride lines per 100 cycles | 90 or more | 97 | sign-off `goals`, `r15-signoff` |
| strided elements per 100 cycles | 180 or more | 188 | sign-off `goals`, `r15-signoff` |
| indexed elements per 100 cycles | 180 or more | 185 | sign-off `goals`, `r15-signoff` |
| line and branch coverage | 90% | 99.7% and 99.0% | sign-off `coverage`, `r15-signoff` |
| mutants caught, all modules | 85% | 26 of 30 (86.7%) | sign-off `mutants`, `r15-signoff` |
| mutants caught, control logic | 70% | 17 of 20 (85%), the `index_want` mutant among them | sign-off `mutants`, `r15-signoff` |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim`, `r15-signoff` |
| page check on a micro-TLB hit | 7 cycles at most | 7, with the cycle that re-reads an entry after a refill left out (see Open) | testbench assertion, `make bench` at commit 6533410 |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 102,882 (see Open) | synthesis, `r15-signoff` |
| die area | 43,567 um2 at most (the frozen outline) | 43,566 um2, 170.748 x 255.150 um | sign-off `goals`, `r15-signoff` |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36; setup +44.4 ps, hold +3.9 ps | sign-off `slack`, `r15-signoff` |
| routed setup and hold, the flow's own | 0 or more | func +32.6 and +6.0 ps, shift +647.1 and +6.0 ps | final stage, `r15-signoff` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13 | sign-off `electrical`, `r15-signoff` |
| static IR drop per rail | 2.5% | 1.93% VDD, 1.82% VSS | sign-off `ir`, `r15-signoff` |
| DRC, routing, LVS | clean | pass | sign-off `drc`, `routing`, `lvs`, `r15-signoff` |
| router markers | none | 0 | routing stage, `r15-signoff` |
| clock-domain crossings | every crossing listed and built as listed | pass, 7 of 7 | sign-off `crossings`, `r15-signoff` |
| setup with the aging derate, SS | 0 or more | +32.6 ps (+90.9 ps without aging) | aging report, `r15-signoff` |
| hold with the aging derate, SS and FF | 0 or more | +25.4 ps and +6.0 ps (+27.8 and +7.2 without aging) | aging report, `r15-signoff` |
| data transition at SS | 150 ps at most | 106.8 ps, no pin over | sign-off `electrical`, `r15-signoff` |
| clock transition at SS | 80 ps at most | 73.9 ps, no pin over | transition report, `r15-signoff` |
| clock trunks on M6 and M7 | all, pin access aside | 114 of 114 | clock layer report, `r15-signoff` |
| SLVT share of cells | 25% at most | 4.7% | clock report, `r15-signoff` |
| register files ahead of the register mean | about 40 ps (0 to 80) | 28.4 to 56.5 ps at SS, 12.7 to 35.7 ps at FF | clock report and `make macro-clock`, `r15-signoff` |
| hold buffers on register-file inputs | budgeted in the pin channels | 33 (329 in `r12-signoff`) | `make macro-clock`, `r15-signoff` |
| clk skew over the registers | 30 ps planned, no limit | 33.3 ps (insertion 275 to 308 ps); sign-off `clocks` 34.4 ps | clock report, `r15-signoff` |
| byte rotators, worst path | 0 or more | +59.1 ps over 288.9 um of wire (store rotator to the north row) | `make known-risks`, `r15-signoff` |
| lowest-fault decision, nine read enables | 0 or more, one cycle | +100.0 ps to the committed pointer; +501.6 to +788.0 ps at the nine read enables from one flip-flop | `make known-risks`, `r15-signoff` |
| post-route repair | runs in `make signoff` | found nothing to repair | repair stage, `r15-signoff` |
| scan chains | 8, balanced, no clock crossed | 7 of 3,082 or 3,083, and 751 on `hclk`; flush passes | `make scan-sim`, `r15-signoff` |
| control outputs after reset, four-state | never unknown | 10 of 10 known, RTL and final netlist | `make reset-sim`, `r15-signoff` |
| bench in the four-state simulator | all pass | 12 of 12 | `make bench-poppy`, commit 7ff4e11 |
| starting utilization | 48% | 47.9% in the frozen outline (52.6% placed) | `r15-signoff` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 9 of 9 steps in 19 min 6 s, beside a whole sign-off run | rehearsal at commit 45b14ec |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `r15-signoff`, and with the release bars `r16-release` |

## Open

- **Size.** Synthesis gives 102,882 cells against the planned 50,000. The
  plan is corrected in the specification, and the locked limits file calls
  its ceiling of 100,000 cells twice the planned size, while the sign-off
  size check allows 1.5 times that.
- **Page check on a refill.** Over the twelve runs the longest micro-TLB hit
  took 7 cycles. Four of about 35,000 hits reached P4 in the cycle after the
  refill of a walk that had outlived a flush, read the entry data again and
  took 8 cycles. The assertion leaves that cycle out, and the specification
  says so. Read strictly, this corner misses the 7 cycles, and only an RTL
  change would clear it.
- **Register-file clocks.** The branches clock the macros 28 to 57 ps ahead,
  but the hold margin moved rather than vanished: the macro inputs lost 296
  of their 329 hold buffers, the reads lost the same margin, and the design
  holds 492 more (8,767). The unbuffered tap wires load the tree's second
  level, so register skew rose from 21.0 to 33.3 ps, over the planned 30 ps,
  and the north-west tap wire carries the worst clock transition, 73.9 ps
  against 80 ps. The west and east segments differ by about 20 ps. A tap
  buffer beside each tap was tried and dropped (`r13-regfile-clock`).
- **Mutant survivors.** The last whole run left seven. Three change what the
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
- **Post-route repair.** It found nothing to repair on the final layout. Its
  repair path ran on a copy with weak drivers and tighter margins
  (`r14-eco`). Its fallback for a pin that the router leaves without
  access has never run, it judges the functional mode only, and it leaves
  any hold endpoint that one round of repair leaves.
- **Timing models.** Release 1.0's models were written on the layout tool's
  own extraction. Timed on an instance against the block on sign-off's
  parasitics, the fast model read 8.8 ps of hold at `scan_in[1]` where the
  block has 4.0 ps (sign-off 3.9 ps), and the slow model up to 15.9 ps less
  setup at an output. The 0.0 ps of hold that the fast model's session
  reported was the block timed without its input drivers, which are worth
  9.0 ps at `seq_issue_ieew[1]`. The views now read sign-off's parasitics,
  and `make check-models` holds each model's worst setup and hold at the
  ports to the block's within 2 ps, and within 6 ps for setup at the
  outputs, which the models read 4.5 to 5.9 ps short on purpose. `make
  signoff` still writes the views before the sign-off command runs, on the
  own extraction, so run `make views` and `make check-models` after it. The
  models tagged `v1.0` fail the check and should be replaced.

## Release 1.0

- **Commit.** The layout was built from a clean clone of commit 0e25e4d with an
  empty `build/` (14 minutes to the hand-off views on 8 threads). The release
  commit, 3c70de0, adds only the sign-off record renewed for this layout,
  and is tagged `v1.0`.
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
- **Misses.** Every miss and weakness still open is listed above under Open,
  with its figure and cause. Nothing stands on the sign-off pending list.

## Using it

You need the tools listed in `tools/README.rst` and the sign-off command
`signoff` on the path, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants beside the flow through global placement with its checks, the floorplan check, the checks' own tests, early sign-off and equivalence, then the fault-injection bench, the unit benches, the bench's bad inputs and the twelve runs in the four-state simulator |
| `make bench` | the twelve bench runs and the two fault-injection runs in the simulator, with their figures |
| `make bench-units` | the unit benches of the order unit and the load aligner, which drive inputs that the top never gives them |
| `make bench-poppy` | the twelve bench runs in the four-state simulator (`tools/README.rst`) |
| `make test-index-reads`, `make test-page-check` | the bench on patched RTL from `tests/cases/`, which must fail the index read count and the page check assertion |
| `make test-survivors` | the benches on copies of the RTL with the surviving mutants from `tests/cases/`, each of which must fail |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make cts` | the clock trees, the register-file clock branches and hold repair, with timing in both modes |
| `make route` | routing, fill, the post-route repair stage, extraction, the GDS and routed timing in both modes |
| `make test-eco` | the post-route repair on a copy with weak drivers and tighter margins, which must repair and reroute |
| `make views` | the hand-off views: GDS, LEF, Liberty at the aged slow and the fast corner, netlist, SPEF, SDC of each mode |
| `make check-models`, `make test-models` | each timing model's worst setup and hold at the ports against the block's on sign-off's parasitics, and the same check on a fast model with short hold checks, which must fail |
| `make reports` | the aging, clock transition and clock layer reports of the routed design in both modes, each ending with its verdict (data transition is sign-off's `electrical` check) |
| `make macro-clock`, `make known-risks` | the register-file clock figures at SS and FF, and the known-risk paths at the aged slow corner |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks (`scan-sim`, `reset-sim`, `clock-report`, `reports`, `macro-clock`, `known-risks`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`, the figures that the sign-off `record` check compares a run with |
| `make picture PICTURE_RUN=r15-signoff` | the layout picture above |
| `signoff run signoff/vmu.toml` | the sign-off; only its verdict SIGNOFF PASS signs the block off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking, budgets and the known risks
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator, with the hand-off views
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
