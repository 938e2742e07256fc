r50-flush-models: the timing model check of release 1.5, its cause and its mend
===============================================================================

Release 1.5 failed one own check in ``r49-flush-release``: the fast timing
model read setup at the inputs 271.8 ps at ``seq_kill_valid`` against the
block's 274.0 ps, 2.2 ps below it, where the check allows 2 ps. This record
finds the cause, records the attempt that did not mend it and the mend that
did, and gives the release run of the commit that holds the mend.

Build
-----

The build folder was empty at the start (a link to a new folder under
/var/cache). ``make flush CPUS=0-7`` built 1.0, 1.1 and 1.5 from the
committed files of de60e0f. The flow files were those of de60e0f; only the
view scripts (``flow/views.tcl``, ``flow/views.mk``) differed while the
views of 1.1 and 1.5 were written. ``signoff run signoff/vmu_flush.toml
--only parasitics,slack -j 4`` then extracted the layout (22 min) and gave
setup +19.649 ps at SS and hold +2.462 ps at FF, the figures of
``r49-flush-release`` to the last digit.

The miss again
--------------

``make flush-check-models`` in a second work tree at de60e0f, with views
and scratch files in folders of their own, on the same layout and
parasitics:

::

  views: fast model, setup at the inputs: model 271.8 ps at seq_kill_valid (block 274.0),
         block 274.0 ps at seq_kill_valid (model 271.8), driver shift +0.1/+0.1 ps, margin +2/-2 ps FAIL
  views: slow model, setup at the inputs: model 68.9 ps at seq_kill_valid (block 70.8),
         block 70.8 ps at seq_kill_valid (model 68.9), driver shift +0.1/+0.1 ps, margin +2/-2 ps PASS

The other six comparisons passed with the figures of ``r49-flush-release``.
The slow model reads 1.9 ps below the block at the same port, 0.1 ps inside
the margin.

First attempt: the drivers' transitions at the ports
----------------------------------------------------

The models are written from the functional constraints without their
driving cells, so the model writer's session sees every port switch in no
time. The first reading was that the writer then timed the clock tree's
first buffer and the gates behind each input faster than the block, and
that each setup check of the model carried the difference. The attempt
wrote the transitions that the specified BUFx4 gives at each input in the
block (a session of its own per corner, with the driving cells: up to
22.8 ps at FF and 45.6 ps at SS) and read them into the model's session as
``set_input_transition``.

The fast model came out byte for byte the same, and the check's figures of
both models did not move. The writer does not time the checks at the
ports' own transitions: it tabulates every setup and hold check of an input
over both the clock pin's and the input pin's transition (8 by 8 points,
0 to 149 ps), and the timer at the top looks the tables up at its own
transitions. The attempt was taken out again before the commit.

Cause
-----

The worst setup path from ``seq_kill_valid`` at FF, timed in the block
(sign-off's parasitics, the check's constraints) and through the model (the
check's wrapper):

===================================  =====================  =====================
                                     block                  model in the wrapper
===================================  =====================  =====================
edge at the port                     rise                   fall (rise: 272.2 ps)
BUFx4 to the port's pin              6.39 ps, 22.0 ps slew  8.69 ps fall, 8.84 ps
                                                            rise, 18.0 and 20.2
                                                            ps slew
BUFx4 to the ``clk`` pin             1.93 ps                2.01 ps
pin to the register file's           207.60 ps through 15   -
``ren_in`` (``u_ldb.g_macro[7]``)    cells
``clk`` pin to its ``rclk``          143.87 ps through 6    -
                                     buffers
setup of the check                   50.0 ps (macro)        113.12 ps rise, 113.74
                                                            ps fall (model's table)
slack                                273.99 ps              272.23 ps rise,
                                                            271.76 ps fall
===================================  =====================  =====================

The block's own margin at the pin is 207.60 - 143.87 + 50.0 = 113.73 ps,
and the model's table gives 113.12 ps for the rising edge at the wrapper's
transitions: the model's arc is 0.6 ps optimistic there. The rest of the
1.8 ps between the two rising-edge slacks is the driver: the same BUFx4
takes 8.84 ps to the model's pin and 6.39 ps to the block's, 2.45 ps more.
``seq_kill_valid`` loads 11.5 fF spread over a long net inside the block.
The model lumps all of it at its pin, while the block's driver sees part
of it behind the wire's resistance. That is the shift that the check
already measured and took out at the clock pins (2.1 to 2.5 ps at ``hclk``),
but not at the data inputs. It belongs to the top's timing of the pin, not
to the model's arcs. The same check passed on 1.4, whose figure at this
input was not kept, so the shift there is not known.

Mend
----

The model check (``flow/views.tcl``, step ``models``) now measures the
shift at every input pin as it did at the clock pins. The reference step
writes, for each input, the arrival at the block's pin on the worst path
from each edge, driver included; the model step reads the arrival at the
model's pin on the edge of the model's worst path and takes the difference
out of the model's slack (later takes setup and adds hold). The shift is
bounded: the check fails when any input's lies outside -0.5 to +5 ps, since
a lumped pin is never reached earlier and a larger shift would be a wrong
pin capacitance in the model. The models themselves are unchanged.

``make flush-check-models`` at 4e9b73e on the same layout and parasitics
(2 min):

::

  views: slow model, inputs: a driver reaches the model's pin from 0.0 ps (csr_hwdata[5], min)
         to 3.3 ps (seq_issue_emul[1], max) later than the block's, bounds -0.5/+5.0 ps PASS
  views: slow model, setup at the inputs: model 68.9 ps at seq_kill_valid (block 70.8), ...,
         clock driver shift +0.1/+0.1 ps, input driver shift -2.5/-2.5 ps, margin +2/-2 ps PASS
  views: slow model, hold at the inputs: model 14.8 ps at seq_issue_store (block 15.0), ...,
         input driver shift +0.0/+0.0 ps PASS
  views: fast model, inputs: a driver reaches the model's pin from 0.0 ps (csr_hwdata[5], min)
         to 2.9 ps (seq_issue_emul[1], max) later than the block's, bounds -0.5/+5.0 ps PASS
  views: fast model, setup at the inputs: model 271.8 ps at seq_kill_valid (block 274.0), ...,
         clock driver shift +0.1/+0.1 ps, input driver shift -2.6/-2.6 ps, margin +2/-2 ps PASS
  views: fast model, hold at the inputs: model 2.7 ps at seq_issue_stride[20] (block 2.7),
         block 2.4 ps at seq_kill_tag[1] (model 3.8), clock driver shift -0.1/-0.1 ps,
         input driver shift +0.1/+1.4 ps, margin +2/-2 ps PASS
  views: models PASS

With both shifts taken out the models agree with the block within 0.5 ps
at every compared port: fast setup at the inputs 274.3 against 274.0 ps,
slow 71.3 against 70.8 ps, fast hold at ``seq_kill_tag[1]`` 2.5 against
2.4 ps. The outputs' comparisons are unchanged (setup at the outputs 4.8
and 5.0 ps short from the top's derate on the whole arc, within the 6 ps
allowed).

``make flush-test-models``: the check fails on a fast model whose hold
checks read 5 ps short (hold at the inputs 8.8 ps in the model against
2.4 ps, FAIL), and on one whose ``seq_kill_valid`` pin has four times its
capacitance (``tests/cases/models_pin_cap.tcl``: the input shift reaches
22.2 ps, beyond the 5 ps bound, FAIL, and setup at the inputs fails too).

For the top, the shift means that its timer reads up to 3.3 ps less setup
and more hold at an input whose net runs far inside the block than sign-off
did; the integration notes ask for that hold margin at the inputs.

Noticed
-------

- While the work tree at de60e0f ran its model check beside this one, the
  layout tool stopped with a bus error as it read the fast parasitics for
  the first attempt's transitions; run again alone, the step passed. No
  later run met it.

r51-flush-release
-----------------

``signoff run signoff/vmu_flush.toml --release -j 6`` at 4e9b73e on the
build above, on cores 0 to 9, with ``make flush-checks CPUS=10-14`` beside
it once the run had written its parasitics. It took 151 min, against 60 in
``r49-flush-release``: the drop analysis alone took 7,781 s (2,028 s
there), and the exception audits at the slow corner ran about 80 min a
mode on one thread each.

::

  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  lock         1 of 1 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 148 s
  PASS  size         2 of 2 items passed, 156 s
  PASS  structure    7 of 7 items passed, 207 s
  PASS  grid         7 of 7 items passed, 236 s
  PASS  design       14 of 14 items passed, 290 s
  PASS  equiv        6 of 6 items passed, 814 s
  PASS  crossings    7 of 7 items passed, 826 s
  PASS  frozen       3 of 3 items passed, 894 s
  PASS  lvs          7 of 7 items passed, 1284 s
  PASS  bench        16 of 16 items passed, 1404 s
  PASS  parasitics   3 of 3 items passed, 1496 s
  PASS  electrical   13 of 13 items passed, 1497 s
  PASS  slack        36 of 36 items passed, 1512 s
  PASS  corners      11 of 11 items passed, 1512 s
  PASS  macros       11 of 11 items passed, 1725 s
  PASS  rtl          7 of 7 items passed, 2893 s
  PASS  coverage     3 of 3 items passed, 3110 s
  PASS  power        4 of 4 items passed, 3861 s
  PASS  ir           2 of 2 items passed, 7781 s
  PASS  routing      6 of 6 items passed, 8048 s
  PASS  exceptions   3 of 3 items passed, 8125 s
  PASS  constrained  19 of 19 items passed, 8129 s
  PASS  clocks       16 of 16 items passed, 8129 s
  PASS  sdc          23 of 23 items passed, 8135 s
  PASS  gatesim      24 of 24 items passed, 8281 s
  PASS  drc          3 of 3 items passed, 8479 s
  PASS  mutants      2 of 2 items passed, 9026 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  PASS  goals        7 of 7 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  PASS  record       23 of 23 items passed, 0 s
  figures: ... synth_cells=83476 die_area_um2=43566 cell_area_um2=17565
    wire_length_um=9.0835e+05 power_mw=124.16 setup_slack_ns=0.019649
    hold_slack_ns=0.002462 bench_page_check_hit_cycles=7 ...
  SIGNOFF PASS vmu_flush: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals that of ``r49-flush-release``.

Own checks
~~~~~~~~~~

===============================================  =========================================================
check                                            result
===============================================  =========================================================
views                                            pass
timing models against the block                  pass, 8 of 8 comparisons (figures above)
scan flush                                       pass, 23,483 flip-flops on 8 chains
four-state reset                                 pass, 10 of 10 outputs known, RTL and final netlist
clock report                                     pass: ``clk`` insertion 282.8 to 308.6 ps (25.8 ps),
                                                 ``hclk`` 186.0 to 194.0 ps; register files 24.6 to 32.5
                                                 ps ahead at SS; SLVT 6.0%
aging, transition, clock layers                  pass: setup +2.7 ps aged at SS, hold +18.3 ps SS and
                                                 +4.1 ps FF; clock transition 64.3 ps; 169 of 169 trunks
                                                 on M6 and M7
known risks                                      pass, store rotator +2.7 ps over 261.4 um
baseline table and hold buffers                  failed first, before sign-off had written its report;
                                                 run again after the run with the 1.5 build's database
                                                 and sign-off folder: pass, 2,644 hold buffers
abstract against 1.1                             pass, 2,779 pins, size and obstructions of 1.1
===============================================  =========================================================

Release 1.5 is signed off: SIGNOFF PASS with the release bars, and every
own check passing. ``make flush-baseline`` alone fails, because it runs
the baseline with its defaults, which name 1.1's power run; the baseline
step of ``make flush-checks`` names the 1.5 folders.
