r10-fix: the layout with the first sign-off fixes
=================================================

The layout was built again from synthesis with the flow of commit 0f7c417,
which holds the fixes that ``r09-signoff`` called for: the routing stage
frees the scan enable while it repairs slew, and the M5 straps over the
register files are 0.312 um wide instead of 0.12 um. The crossings entry now
names the link state under gated_by.

::

    place: 124436 cells, 5.9% SLVT, utilisation 52.6%, die 170.75 x 255.15 um
    route: after repair, worst setup slack 27.3 ps, worst hold slack 7.2 ps
    route: 4 router markers left
    timing: final func: worst setup slack 44.2 ps, TNS 0.0 ps, worst hold slack 6.5 ps
    timing: final shift: worst setup slack 541.8 ps, TNS 0.0 ps, worst hold slack 6.2 ps

With the scan enable freed, the flow's own slew check at the graded slow
corner finds no pin over 150 ps (the same tree showed 287 ps before). The
wider straps cost routing room over the north macro row: the router left four
M6 end-of-line markers at the pin edges of the third and fourth north-row
macros (x 32.9 and 45.9 um, y 227.7 to 230.9 um), where the first layout had
none.

A partial sign-off run (``--only power,ir,electrical,routing,crossings``,
three jobs) judged this layout:

::

    PASS  crossings    7 of 7 items passed, 302 s
    PASS  electrical   13 of 13 items passed, 1926 s
    PASS  power        4 of 4 items passed, 2002 s

    FAIL  routing      5 of 6 items passed, 2397 s
            fail rules/Lef58EolKeepOut/M6: 6 in .../routing/violations.txt: _022426_ and net13886 at 32.896 227.712 um ...
    FAIL  ir           0 of 2 items passed, 2467 s
            fail drop/VDD: 5.5857 % (at most 2.5), 39.1 mV at u_utlb.u_ram[1].u_macro (126.928, 9.648)
            fail drop/VSS: 5.0117 % (at most 2.5), 35.1 mV at u_utlb.u_ram[1].u_macro (126.928, 8.88)

==================  ==============  ==============
figure              r09-signoff     r10-fix
==================  ==============  ==============
macro M5 straps     0.12 um         0.312 um
drop VDD / VSS      6.07% / 5.52%   5.59% / 5.01%
routing markers     0               6 (4 by the router)
slew over 150 ps    378 pins        0
==================  ==============  ==============

The wider straps took a tenth off the drop and cost routing, so the drop's
cause is not the M5 straps along the macros. The worst point stays at the
centre of the east TLB macro, which the drop analysis takes as the macro's
single load point. The flow went back to 0.12 um straps (commit 7a6ce80); with those and the freed scan enable, the routing stage leaves no
marker (the same flow otherwise, a routing run of commit 51386a9). The next
attempts are a denser M6 and M7 grid over the macro rows and more vias
between M5 and M6 at each macro.
