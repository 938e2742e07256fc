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
and the flow through placement are complete. Clock tree, routing, the GDS and
the whole sign-off run are the next work. Figures below come from the commit
named in each row. `signoff/pending` lists every open item with its figure.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12 | `signoff --only lock,design,bench`, commit STATUS_COMMIT |
| unit-stride lines per 100 cycles | 90 or more | 97 | workload run, same |
| strided elements per 100 cycles | 180 or more | 188 | workload run, same |
| indexed elements per 100 cycles | 180 or more | 170 (open) | workload run, same |
| protocol models | no error, progress | both pass | `make model` |
| synthesized cells | about 50,000 planned | SYNTH_CELLS (open) | `make synth` |
| placed setup WNS, func, slow aged corner | within 5% of 1.25 ns | PLACED_WNS_FUNC | `make place` |
| placed setup WNS, shift | within 5% of 10 ns | PLACED_WNS_SHIFT | `make place` |
| starting utilization | 48% | 48% (52.4% placed) | `make floorplan` |
| core outline | height 1.5 times width | CORE_OUTLINE | `make floorplan` |
| SLVT share of cells | 25% at most | SLVT_SHARE | `make place` |
| routed timing, IR drop, DRC, LVS | sign-off | not run | |

## Using it

You need the tools listed in `tools/README.rst` and the sign-off command
`signoff` on the path, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of the bench and mutants, the flow through global placement with its checks, the floorplan check, early sign-off and equivalence |
| `make bench` | all twelve bench runs in the simulator, with their figures |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make picture` | the layout picture above |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
