r26-eco-router: the post-route repair after a router stop
==========================================================

The post-route repair stage reroutes only the nets that its repair touched.
A router can stop there on a pin of an untouched net that the new cells left
without access point, and the stage then takes the wires off
every net and routes them all again. Until this run that path had never
run, and the stage repaired once, whatever the routing of its new cells
left.

The test
--------

``make test-eco-router`` runs the stage on a copy of the routed 1.0 layout
with the misses of ``make test-eco`` (six long nets driven by the weakest
buffer or inverter, and the core clock's margins tightened by 40 ps for
setup and 10 ps for hold) and a router that stops on its first call with
that error (``tests/cases/eco_router_stops.tcl``, through a hook in
``tools/``). The stage must route
every net again, leave no router marker and repair again what the new
wires missed. With a router that stops on its first two calls, the stage
must fail.

What the first try showed
-------------------------

On the stage of e3cf7cb, the path ran and the router left no marker, but
the routing of every net undid much of the repair, and nothing repaired it
again:

===============================  ==================  ==================  ==================
figure, slow corner              before the repair   no stop             one stop, e3cf7cb
===============================  ==================  ==================  ==================
worst setup slack                -7.4 ps             +1.9 ps             -14.7 ps
pins over the slew limit         18                  0                   21
worst hold slack, fast corner    -4.0 ps             +2.4 ps             +1.5 ps
===============================  ==================  ==================  ==================

A first fix added rounds of repair after the path. They took setup to
+3.6 ps, but one pin stayed over its limit, which no round mended: the input
of a register-file clock segment driver, at 83.0 ps against the 80 ps
clock limit. The path had routed the clock nets again too, and the repair
does not mend a clock net.

Fix
---

- The path keeps the wires of the clock nets and routes every other signal
  net again. The tree was built and timed on those wires.
- A round that leaves a miss is followed by another, up to three in all,
  each on the extraction of the last. A later round repairs slew with a
  20 ps margin, since its new wires missed the estimate of the last.
- A second stop of the router still ends the stage.

Neither build takes these paths: the repair finds nothing to repair on the
1.0 layout, and the ECO's one round ends without a miss. ``make eco`` after
the change rebuilt the 1.0 final DEF and netlist and the 1.1 final DEF and
netlist byte for byte as in ``r24-eco-signoff``, and the 1.1 GDS with the
same content (its header's date aside). ``make test-eco`` gives the figures
above unchanged.

Result
------

The stage printed that the router stopped and that every signal net but
the clock nets was routed again (the tool's message is in the log
excerpts of ``tools/``), and then:

::

    eco: 0 markers left after the router's mending
    eco: after: slow corner, worst setup slack -24.1 ps, worst hold slack 25.5 ps, 16 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: every data net was routed again and misses remain, so round 2 repairs them
    eco: after round 2: slow corner, worst setup slack -15.8 ps, worst hold slack 25.5 ps, 1 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: misses remain, so round 3 repairs them
    eco: after round 3: slow corner, worst setup slack 3.7 ps, worst hold slack 25.5 ps, 1 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: after round 3: fast corner, worst setup slack 307.7 ps, worst hold slack 2.1 ps, 0 pins over the slew limit, 0 over the load limit, 0 over the fanout limit
    eco: misses remain after round 3, the last: sign-off judges them
    eco_router_stops: call 2 of the router stops
    test: the post-route repair routed every data net again after one stop and repaired again, and failed on two stops

After three rounds setup and hold are met, and one pin remains 1.85 ps over
the 150 ps slew limit: the input of a buffer that round 3 inserted, whose
own new wire came out longer than the repair estimated. The stage ends
there and leaves that pin to sign-off's ``electrical`` check. The copy's
misses are far larger than any that a real ECO has met (one round mended
the 1.1 ECO's eight slew misses), but a layout that needs every net routed
again can still leave a miss after the stage.

On the stage of e3cf7cb the test fails, as it should:

::

    test: no second round followed the routing of every data net

The test runs on cores 12 to 14 in about 4 minutes, and needs a routed
layout, so it is not part of ``make ci``.
