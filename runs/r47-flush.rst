r47-flush: release 1.5 laid out, with the clock trunks routed again and a longer clock trim
============================================================================================

Four parts, each on eight threads on cores 0 to 7 unless named:

- the ``trunks`` stage (``flow/trunks.tcl``) on a copy of the routed 1.4
  database of ``r46-drain-release`` (its ``eco_fast`` stage), working tree
  after 3295dde, and the clock layer report on the result;
- ``make flush`` at bd0c52a, which stopped in the post-route repair;
- ``make flush`` at fd806b9 with bd0c52a's RTL, the first whole layout of
  1.5, with its own checks;
- ``make flush`` at 5b31a89, the layout that is signed off.

The clock trunk of 1.4
----------------------

In the final DEF of 1.4 the trunk ``_024667_`` (the clock gate of load
buffer slot 5 to its two leaf buffers, 27 um) runs on M7 up to y = 128.016
um at x = 24.592 um, and goes on at x = 24.656 um, one track over, from
y = 128.144 um. Between the two it drops through M6 and M5 to M4, crosses on
M4 and climbs back, 4 um from the gate's pin. A jog on M6 alone would put two
V6 cuts 64 nm apart. The trunk's double spacing on M6 and M7 leaves the
router no other room there, and below M6 the trunk has the single spacing of
those layers.

The ``trunks`` stage finds each trunk with a piece below M6 that is longer
than 1 um or farther than 1 um from its pins (the clock layer report's
reading of pin access), takes its wires off and routes it again with the
router's first-nets option, so that it is routed ahead of every other net
and the others make way for it. On the copy of 1.4:

::

  trunks: _024667_ leaves M6 and M7 up to 4.01 um from its pins
  trunks: 1 of 185 trunk nets off M6 and M7 beyond pin access
  trunks: round 1 routes _024667_ again, first
  trunks: round 1: 0 router markers left
  trunks: round 1: 0 trunk nets off their layers

The stage took 14 s, and the clock layer report then read 185 of 185 trunks
on M6 and M7 in both modes. The layout of 1.4 is kept as it was released;
the stage runs in 1.5 only.

The first layouts of 1.5
------------------------

The first run stopped in the post-route repair. The shift mode's repair had
inserted one hold cell, so the functional mode was to be judged once more,
and naming that mode again gave the router session's warning that a mode
with several scenes takes the first for commands that name none (STA-1556),
which the run does not let pass. The repair's reports name each corner, and
its repairs take both, as in the mode's first pass, so that one wording now
passes (fd806b9). No earlier release took that path.

The second run completed. Its trunks stage found no trunk off its layers
(170 trunk nets), and the clock layer report passed, but the clock report
read 31.4 ps of register skew against the limit of 30 ps (insertion 283.2
to 314.6 ps). The clock trim had stopped at its 30th round at 27.2 ps, above
its 27 ps target, and the repair's new wires added 4.2 ps by the final
extraction (1.4: 26.6 ps after the trim, 28.1 ps in the report). Release
1.5 therefore gives the trim 60 rounds and a target of 25 ps
(``flow/flush_trim.tcl``). This run's final database was kept in
``build/vmu_flush_pre`` for the record of its constraint figures
(``r48-flush-record``).

The layout of 1.5
-----------------

============================================  ==================  ==================
figure                                        second run          signed-off layout
============================================  ==================  ==================
trim rounds, register skew after the trim     30, 27.2 ps         32, 24.8 ps
post-route repair, slow corner setup          +10.8 ps            +2.6 ps
post-route repair, fast corner hold           +4.2 ps             +2.4 ps, then +4.1
trunks off M6 and M7 at the trunks stage      0 of 170            2 of 169, mended
final stage, func setup and hold              +10.8 and +4.3 ps   +2.7 and +4.1 ps
final stage, shift setup and hold             +589.0 and +4.3 ps  +589.0 and +4.1 ps
register skew, clock report                   31.4 ps (FAIL)      25.8 ps
clk insertion                                 283.2 to 314.6 ps   282.8 to 308.6 ps
============================================  ==================  ==================

The trunks stage of the signed-off layout:

::

  trunks: clknet_0__024693_ leaves M6 and M7 up to 1.16 um from its pins
  trunks: clknet_0__024692_ leaves M6 and M7 up to 1.17 um from its pins
  trunks: 2 of 169 trunk nets off M6 and M7 beyond pin access
  trunks: round 1 routes clknet_0__024693_ clknet_0__024692_ again, first
  trunks: round 1: 0 trunk nets off their layers

The longer trim costs setup: the flow's own slack at SS falls from +10.8 to
+2.7 ps, and the aging report, which times the same aged corner, reads +2.7
ps (+63.3 ps without aging). The aging, transition and clock layer reports
pass in both modes (``make flush-reports``): hold with aging +18.3 ps at SS
and +4.1 ps at FF, the worst clock transition 64.3 ps, 169 of 169 trunks on
M6 and M7.
