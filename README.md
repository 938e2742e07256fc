# Vicosa-VMU

Vicosa-VMU is the vector load/store unit of an application processor's vector
core. It takes decoded vector loads and stores from the sequencer, translates
and checks the page of every element, moves data between the vector register
file (512-bit rows) and the L1 data cache (64-byte lines), and retires up to
eight elements a cycle in order, so that exceptions are precise. The block is
one flat level, `vmu`, in ASAP7 at 800 MHz for automotive grade 2, with a
400 MHz AHB-Lite register slave and 19 register-file macros.

<img src="doc/figures/vmu_routed.png" width="300" alt="Routed vmu: store-buffer macros in the north row, load-buffer and TLB macros in the south row, standard cells coloured by unit">

The picture shows the routed design without its fill: the store buffer's nine
macros in the north row, the load buffer's eight and the micro-TLB's two in
the south row, the aging-monitor keep-out at the north-east corner, and the
standard cells coloured by unit (load buffer red, store buffer green, address
generation blue, cache requests orange, commit purple, micro-TLB cyan, CSR
magenta, repair and clock buffers grey).

## Status

The design is **signed off**: the whole sign-off command gave `SIGNOFF PASS`
(28 checks passed; frozen, antenna, rebuilt, levels, faults and record not
applicable) on the routed GDS of run `r12-signoff`, in both modes at every
corner. One of the project's own checks stays open: the clock report finds
the register files clocked at the register mean, not about 40 ps ahead of
it. The figures below come from that run, made at commit fdd1b58, unless the
table says otherwise. Later commits change documents, report lines of the
flow's timing reports and one testbench check, not the layout.

The layout of run `r12-signoff` is the RTL of commit f86c0ab with the flow of
commit d010d52: signals routed from M2, M1 and M2 rails, and M6 to M9 straps
at half the pitch of the first layouts. The whole sign-off command ran on it
(`make signoff SIGNOFF_FLAGS=--record` at fdd1b58, the same flow with its
pending list) and passed every check, among them bench,
coverage, mutants, both netlist simulations, equivalence with the synthesized
netlist and with the RTL, routing, LVS, DRC, IR drop, electrical and slack in
both modes at every corner. RTL freeze was declared at ab70fee; the one RTL
change since, the index read-ahead, names its reason (the indexed throughput
goal) in its commit message. The core outline stays that of the freeze. Every
miss stands in `signoff/pending` with its figure, and the table below names
the run of each figure.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12, and the fault-injection run | sign-off `bench`, `r12-signoff` |
| unit-stride lines per 100 cycles | 90 or more | 97 | workload run, `r12-signoff` |
| strided elements per 100 cycles | 180 or more | 188 | workload run, `r12-signoff` |
| indexed elements per 100 cycles | 180 or more | 185 (171 before the index read-ahead) | workload run, `r12-signoff` |
| line and branch coverage | 90% | 99.7% and 99.0% | sign-off `coverage`, RTL f86c0ab |
| mutants caught, all modules | 85% (26 of 30) | 26 of 30 | sign-off `mutants`, bench of dda75be, CI rehearsal at dda75be |
| mutants caught, control logic | 70% (14 of 20) | 16 of 20 (15 with the bench of `r12-signoff`) | same |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim`, `r12-signoff` |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 102,882 (open, planned size corrected) | `r12-signoff` |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36 | sign-off `slack`, `r12-signoff` |
| routed setup WNS, func, aged slow corner | 0 or more | +27.4 ps (flow's own) | `r12-signoff` |
| routed hold WNS, SS and FF | 0 or more | +5.7 ps (flow's own) | `r12-signoff` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13 | sign-off `electrical`, `r12-signoff` |
| static IR drop per rail | 2.5% | 1.94% VDD, 1.82% VSS (6.07% and 5.52% on the first grid, `r09-signoff`) | sign-off `ir`, `r12-signoff` |
| DRC | nothing beyond a stock block | pass (69 V1.S.3 markers without the M2 rails, `r11-grid`) | sign-off `drc`, `r12-signoff` |
| routing, LVS | clean | pass | sign-off `routing`, `lvs`, `r12-signoff` |
| router markers | none | 0 | `r12-signoff` |
| clock-domain crossings | every crossing listed and built as listed | pass, 7 of 7 | sign-off `crossings`, `r12-signoff` |
| setup with the aging derate, SS | 0 or more | +27.4 ps (+84.4 ps without aging) | aging report, `r12-signoff` |
| hold with the aging derate, SS and FF | 0 or more | +26.2 ps and +5.7 ps (+28.6 and +7.0 without aging) | aging report, `r12-signoff` |
| data transition at SS | 150 ps at most | 109.8 ps, no pin over | transition report, `r12-signoff` |
| clock transition at SS | 80 ps at most | 52.7 ps, no pin over | transition report, `r12-signoff` |
| clock trunks on M6 and M7 | all, pin access aside | 100 of 100 | clock layer report, `r12-signoff` |
| SLVT share of cells | 25% at most | 5.3% | clock report, `r12-signoff` |
| register files ahead of the register mean | about 40 ps | -5.5 to +6.8 ps (open) | clock report, `r12-signoff`; tries in `r07-route` |
| clk skew over the registers | none set | 21.0 ps (insertion 265 to 286 ps) | clock report, `r12-signoff` |
| scan chains | 8, balanced, no clock crossed | 7 of 3,082 or 3,083, and 751 on `hclk`; flush passes | `make scan-sim`, `r12-signoff` |
| control outputs after reset, four-state | never unknown | 10 of 10 known, RTL and final netlist | `make reset-sim`, `r12-signoff` |
| starting utilization | 48% | 47.9% in the frozen outline (52.6% placed) | `r12-signoff` |
| die outline | height 1.5 times width | 170.748 x 255.150 um, frozen with the RTL | `r12-signoff` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 7 of 7 steps in 13 min 56 s | rehearsal at commit dda75be |
| sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | `r12-signoff` |

## Using it

You need the tools listed in `tools/README.rst` and the sign-off command
`signoff` on the path, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`. `build/` may be a link to a scratch folder.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off of lock, design, bench, coverage and mutants beside the flow through global placement with its checks, the floorplan check, the checks' own tests, early sign-off and equivalence, then the fault-injection bench |
| `make bench` | the twelve bench runs and the fault-injection run in the simulator, with their figures |
| `make model` | both protocol models (needs Debian's `rumur`) |
| `make place` | synthesis, floorplan, grid, scan, placement and placed timing |
| `make cts` | the clock trees and hold repair, with timing in both modes |
| `make route` | routing, fill, the post-route repair, extraction, the GDS and routed timing in both modes |
| `make views` | the hand-off views: LEF, Liberty at the aged slow and the fast corner, netlist, SPEF, SDC |
| `make reports` | the aging, transition and clock layer reports of the routed design in both modes |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks (`scan-sim`, `reset-sim`, `clock-report`, `reports`) |
| `make signoff SIGNOFF_FLAGS=--record` | the same, renewing `runs/signoff.csv`, the figures that the sign-off `record` check compares a run with |
| `make picture` | the layout picture above |
| `signoff run signoff/vmu.toml` | the sign-off; only its verdict SIGNOFF PASS signs the block off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
