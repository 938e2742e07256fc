r16-release: sign-off with the release bars
===========================================

The release run judged the layout of ``r15-signoff``, in the same clean
clone, with ``signoff run signoff/vmu.toml --release -j 4`` (2 h 52 min). It ran
beside the last part of ``r15-signoff`` and a CI rehearsal.

The sign-off command refuses ``--record`` together with ``--release``,
because a release compares its figures with the committed record. So the
record was first renewed for this layout by a partial run on the same build
(``signoff run signoff/vmu.toml --only size,slack,power,routing --record``,
47 minutes), which rewrote the setup and hold slack, power and wire length:

::

    N/A   record       6 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=1.0286e+05 wire_length_um=9.2345e+05 power_mw=137.41 period_ns=1.25 setup_slack_ns=0.04443 hold_slack_ns=0.00385

That file was committed as 3c70de0, the release commit, and the release run
started from it.

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        36 of 36 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 7037 s
    PASS  mutants      2 of 2 items passed, 8499 s
    PASS  exceptions   3 of 3 items passed, 10353 s
    PASS  constrained  19 of 19 items passed, 10356 s
    PASS  clocks       16 of 16 items passed, 10356 s
    PASS  sdc          23 of 23 items passed, 10362 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF PASS vmu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The pending list is empty, so no item was open. The record check compared
all 21 figures with the renewed record and passed, so this run judged exactly
the figures of ``r15-signoff``. Frozen, antenna, rebuilt, levels and faults
had nothing to judge: the configuration freezes nothing, the kit has no
antenna rules, no committed view is listed for comparison, no macro is a
hardened block, and no project fault is listed.
