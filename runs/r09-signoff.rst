r09-signoff: first whole sign-off run
=====================================

The whole sign-off command ran once on the routed design of ``r08-route``
(flow of commit bf73c30, RTL of ab70fee, bench of that commit), in both modes
at every corner, with three jobs on seven cores, beside other work. It used at
most 24 GB.

Results by check (from the run's report):

==============  ======  =============================================================
check           result  figure or cause
==============  ======  =============================================================
lock            pass
design          pass    14 of 14
bench           pass    12 runs, 16 of 16 items
coverage        pass    lines and branches above 90%
mutants         open    22 of 30 with that bench, listed in the pending file then
gatesim         pass    24 of 24: synthesized and final netlists, four starts each
size            pass    103,112 cells, under 1.5 times the limit file's 100,000
equiv           pass    final netlist against synthesis, scan_en held at 0
rtl             pass    final netlist against the RTL
structure       pass    12 unread input bits listed
crossings       fail    the handshake synchronisers' resets (link state) were not
                        listed under gated_by; fixed in the configuration
placement       pass
macros          pass
grid            pass
routing         pass    no marker, open or short
antenna         n/a     the kit has no antenna rules
power           pass    138 mW at TT on the workload (register files by their
                        Liberty and the limit file's figures, an estimate)
ir              fail    VDD 6.07% (42.5 mV), VSS 5.52%, against 2.5%, at the
                        register files
lvs             pass    metal and vias traced to the cells' pins (no LVS deck)
corners         pass
parasitics      pass
slack           pass    36 of 36: setup, hold, recovery, removal, gating and pulse
                        width in both modes at SS, TT and FF
electrical      fail    378 pins over 150 ps at SS, all on the scan enable tree
                        (worst 277 ps)
drc             fail    79 markers of V1.S.3 (corner-to-corner V1 spacing) in the
                        94 of 468 windows that the deck sampled; stock blocks have
                        none
==============  ======  =============================================================

The mutant check, last to report among these, found 22 of 30 with the bench of
that commit (open, as the pending file then said); the later bench catches 26
(CI at f1f0146). The clock, constraint (sdc, constrained,
exceptions), goal and record checks had not reported when the run was stopped,
after 2 h 20 min, to free the machine for a CI rehearsal; they were not judged
on this layout. The early sign-off in CI judges the constraint checks on the
placed design, and passes.

Diagnosis and fixes
-------------------

The scan enable is held constant in both modes, so the timer shows its tree no
transition, and the routing stage's repair left one inverter driving nine
others (287 ps at the graded slow corner, found by freeing the enable in a
session of its own). The routing stage now frees the enable while it repairs
slew (commit 51386a9, and before it f37f0d5, whose option alone changed
nothing). The flow's own check then found no pin over the limit.

The static drop sits over both macro rows (30 to 42 mV) while the core area
stays under 17 mV. Widening the M5 straps over the register files was tried
in ``r10-fix`` and taken back.

The crossings entry for the request and acknowledge toggles now names the link
state under gated_by.

The V1 corner-spacing markers come from vias that the router places by rules
that the technology LEF does not hold. The flow routes signals from M1 up,
where the stock flow starts at M2, which is the first thing to try. It was not
tried in this session.
