# Vicosa-VMU

Vicosa-VMU is the vector load/store unit of an application processor's vector
core. It takes decoded vector loads and stores from the sequencer, translates
and checks the page of every element, moves data between the vector register
file (512-bit rows) and the L1 data cache (64-byte lines), and retires up to
eight elements a cycle in order, so that exceptions are precise. The block is
one flat level, `vmu`, in ASAP7 at 800 MHz for automotive grade 2, with a
400 MHz AHB-Lite register slave and 19 register-file macros.

<img src="doc/figures/vmu_placed.png" width="300" alt="Placed vmu: store-buffer macros in the north row, load-buffer and TLB macros in the south row, standard cells coloured by unit">

The picture shows the placed design: the store buffer's nine macros in the
north row, the load buffer's eight and the micro-TLB's two in the south row,
the aging-monitor keep-out at the north-east corner, and the standard cells
coloured by unit (load buffer red, store buffer green, address generation
blue, cache requests orange, commit purple, micro-TLB cyan, CSR magenta).

## Status

The design is **not signed off**. The RTL, the testbench, the protocol models
and the flow through placement are complete, and placed timing meets the period
in both modes. The clock trees and hold repair at the fast corner run and
keep timing met with placement parasitics. Routing, the GDS, the hand-off
views and the whole sign-off run are the next work, and the RTL is not
frozen. Each figure below names its run (see `runs/`) and commit. `signoff/pending` lists every open item with its figure.

The design is 2.3 times its planned size. The load buffer keeps a written
flag for each of its 4,096 row bytes in flip-flops, about 20,000 cells, and
reading the mask register again when rows are sent is the first candidate to
remove them (see the specification, section "First synthesis").

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 | sign-off `bench`, commit 03686f2 |
| unit-stride lines per 100 cycles | 90 or more | 97 | workload run, commit 03686f2 |
| strided elements per 100 cycles | 180 or more | 188 | workload run, commit 03686f2 |
| indexed elements per 100 cycles | 180 or more | 170 (open) | workload run, commit 03686f2 |
| mutants caught, all modules | 85% | 73%, 22 of 30 (open) | `v02-mutants`, bench of commit fcca4c6 |
| mutants caught, control logic | 70% | 80%, 16 of 20 | same |
| line and branch coverage | 90% | 99.2% and 98.1% | `v02-mutants`, commit 03686f2 |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 121,738 (open, planned size corrected) | `r03-synth`, commit 03686f2 |
| placed setup WNS, func, slow aged corner | within 5% of 1.25 ns | +50.7 ps | `r04-place`, commit 03686f2 |
| placed setup WNS, shift | within 5% of 10 ns | +664.4 ps | `r04-place`, commit 03686f2 |
| placed hold WNS, slow corner | 0 or more | +6.1 ps | `r04-place`, commit 03686f2 |
| starting utilization | 48% | 48% (52.3% placed) | `r04-place`, commit 03686f2 |
| core outline | height 1.5 times width | 178.90 x 268.38 um | `r04-place`, commit 03686f2 |
| SLVT share of cells | 25% at most | 6.8% | `r04-place`, commit 03686f2 |
| equivalence, placed netlist against RTL | proved | equivalent | `r05-equiv` |
| setup WNS after clock trees, func | 0 or more | +46.0 ps (placement parasitics) | `r06-cts`, commit 6a649da |
| hold WNS after hold repair, SS and FF | 0 or more | +5.2 ps (placement parasitics) | `r06-cts`, commit 6a649da |
| register files clocked ahead of the register mean | about 40 ps | 29 to 41 ps | `r06-cts`, commit 6a649da |
| routed timing at SS and FF, IR drop, DRC, LVS | sign-off | not run | |

## Using it

You need the tools listed in `tools/README.rst` and the sign-off command
`signoff` on the path, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the bench and mutants, the flow through global placement with its checks, the floorplan check, early sign-off and equivalence (31 minutes on 8 cores in a clean checkout, the mutant check 15 of them) |
| `make bench` | all twelve bench runs in the simulator, with their figures |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make cts` | the clock trees and hold repair, with timing in both modes |
| `make picture` | the layout picture above |
| `signoff run signoff/vmu.toml` | the sign-off; only its verdict SIGNOFF PASS signs the block off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
