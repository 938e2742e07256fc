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

The design is **not signed off**. It is routed, streamed to GDS and its
hand-off views build, and the whole sign-off command has run on it once (run
`r09-signoff`, on the layout of `r08-route`, stopped before its clock,
constraint and goal checks reported). That run passed 18 checks,
among them bench, coverage, both netlist simulations, equivalence with the
synthesized netlist and with the RTL, routing, LVS and slack in both modes at
every corner. It failed crossings (a configuration entry), electrical (the scan enable
tree), IR drop (6.07% against 2.5%) and DRC (79 V1 corner-spacing markers in
the sampled windows). The layout was built again with
the fixes (run `r10-fix`) and checked in part: crossings and electrical now
pass, and wider straps over the register files cut the drop only to 5.59%
while the router left markers, so they were taken back. A whole run on the
layout of the committed flow has not been made. The RTL
is frozen at commit ab70fee: from there on an RTL change names its reason (a
report, a review finding or a failing test) in its commit message. Every miss
stands in `signoff/pending` with its figure, and the table below names the
run of each figure.

| target | limit | measured | run |
|---|---|---|---|
| bench runs on the RTL | all pass | 12 of 12, and the fault-injection run | sign-off `bench`, `r09-signoff`, CI at f1f0146 |
| unit-stride lines per 100 cycles | 90 or more | 97 | workload run, RTL ab70fee |
| strided elements per 100 cycles | 180 or more | 188 | workload run, RTL ab70fee |
| indexed elements per 100 cycles | 180 or more | 171 (open) | workload run, RTL ab70fee |
| line and branch coverage | 90% | pass | sign-off `coverage`, `r09-signoff`, CI at f1f0146 |
| mutants caught, all modules | 85% (26 of 30) | 26 of 30 | sign-off `mutants`, bench of 9cfb095, CI at f1f0146 |
| mutants caught, control logic | 70% (14 of 20) | 16 of 20 | same |
| bench on synthesized and final netlists | all pass | 24 of 24 | sign-off `gatesim`, `r09-signoff` |
| protocol models | no error, progress proved | both pass | `make model`, commit de76a95 |
| synthesized cells | about 50,000 planned | 103,112 (open, planned size corrected) | `r08-route` |
| setup and hold, both modes, SS TT FF | 0 or more | pass, 36 of 36 | sign-off `slack`, `r09-signoff` |
| routed setup WNS, func, aged slow corner | 0 or more | +43.9 ps (flow's own) | `r08-route` |
| routed hold WNS, SS and FF | 0 or more | +7.1 ps (flow's own) | `r08-route` |
| slew, capacitance and fanout | Liberty's and 150 ps | pass, 13 of 13 (378 pins over on the scan enable tree before the fix, `r09-signoff`) | sign-off `electrical`, `r10-fix` |
| static IR drop per rail | 2.5% | 6.07% VDD, 5.52% VSS (open; 5.59% and 5.01% with wider macro straps, `r10-fix`) | sign-off `ir`, `r09-signoff` |
| DRC | nothing beyond a stock block | 79 V1.S.3 markers in 94 of 468 windows (open) | sign-off `drc`, `r09-signoff` |
| routing, LVS | clean | pass | sign-off `routing`, `lvs`, `r09-signoff` |
| router markers | none | 0 (`r08-route`, and with the committed flow); 4 with wider macro straps, which were taken back | `r10-fix` |
| clock-domain crossings | every crossing listed and built as listed | pass after the configuration fix | sign-off `crossings`, `r10-fix` |
| clock transition at SS | 80 ps at most | 58.1 ps | clock report, `r08-route` |
| clock trunks on M6 and M7 | all, pin access aside | 102 of 102 | clock report, `r08-route` |
| SLVT share of cells | 25% at most | 7.4% | clock report, `r08-route` |
| register files ahead of the register mean | about 40 ps | -9.2 to +1.0 ps (open) | clock report, `r07-route`, `r08-route` |
| clk skew over the registers | none set | 19.6 ps (insertion 264 to 284 ps) | clock report, `r08-route` |
| scan chains | 8, balanced, no clock crossed | 7 of 3,080 or 3,081, and 751 on `hclk`; flush passes | `make scan-sim`, `r08-route` |
| control outputs after reset, four-state | never unknown | 10 of 10 known, RTL and final netlist | `make reset-sim`, `r08-route` |
| starting utilization | 48% | 48% (52.2% placed) | `r08-route` |
| die outline | height 1.5 times width | 170.748 x 255.150 um | `r08-route` |
| test command (`make ci`) in a clean clone | passes, about 20 min | 7 of 7 steps in 14 min 41 s | rehearsal at commit 8a00cfe |
| sign-off verdict | SIGNOFF PASS | SIGNOFF FAIL | `r09-signoff` |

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
| `make route` | routing, fill, extraction, the GDS and routed timing in both modes |
| `make views` | the hand-off views: LEF, Liberty at the aged slow and the fast corner, netlist, SPEF, SDC |
| `make signoff` | everything above from a clean checkout, the sign-off command, and the project's own checks (`scan-sim`, `reset-sim`, `clock-report`) |
| `make picture` | the layout picture above |
| `signoff run signoff/vmu.toml` | the sign-off; only its verdict SIGNOFF PASS signs the block off |

## Documents

- `doc/specification.rst`: the specification, with floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers and ordering rules, enough to verify from
- `doc/integration.rst`: notes for the chip integrator
- `doc/design_review.rst`: the review findings and the run that covers each
- `runs/`: the table of runs and a record of each run that decided something
- `tools/README.rst`: the tools, their versions and the step each one runs
