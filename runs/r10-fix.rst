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

Routing and IR drop on this layout had not reported when this record was
written; ``signoff/pending`` keeps the drop of ``r09-signoff`` and the
router's four markers.
