Held route 01: rounds of route and check on the flow's gcd example
==================================================================

The top's timing ECO routes its nets with every other net held as special wiring
(``flow/dgb_top/held_route.py``). On ``runs/top_eco_02.rst`` that router reported 0 violations, and sign-off's
routing check then found 10 markers between the new wires and held neighbours. The router does not apply the
corner, end-of-line and some spacing rules against special shapes.

The held route now runs in rounds. After each route, ``flow/dgb_top/held_check.tcl`` runs sign-off's
checker (``drt::check_drc``) on the written database around the listed nets. Each marker that names a listed
net becomes a routing obstruction in the next round's scratch copy, one pitch wider than the marker on each
side. Where a marker lies within a pitch of a listed net's port or partition pin, it gets no obstruction, and
its other signal nets join the route instead. Every listed net is routed again from the same input.

This record is of the rounds on a small design, before they have run on the top. ``make
held-route-example`` (commit of this record, 2 threads) builds the flow's own ``gcd`` design on asap7 into
``build/held_gcd`` and routes four of its nets (``_018_``, ``_024_``, ``_025_`` and ``_030_``) in rounds.

Result
------

The first round reproduces the fault, and the second clears it::

    held route: detailed route left 0 violations (11 s)
    held route: round 1: 4 nets, 0 obstructions, 1 markers on listed nets (17 s)
    held route:   Corner Spacing on M2 at 5.6570 5.0220 5.6740 5.0400 um: _030_ _071_
    held route: 1 routing obstructions added in the scratch copy
    held route: round 2: 4 nets, 1 obstructions, 0 markers on listed nets (35 s)
    held route: clean after round 2

=============================================  ===========  ===========
Figure                                         Round 1      Round 2
=============================================  ===========  ===========
Held router's own violations                   0            0
Checker's markers on the four nets             1            0
Checker's report entries over the four boxes   7            3
=============================================  ===========  ===========

The entries left in round 2 are one corner spacing marker between ``_126_`` and ``_128_``, which the flow's
full route of ``gcd`` left and which the boxes of three listed nets overlap. Neither net is listed, so the
rounds leave it.

The same target with one round (``make held-route-example HELD_GCD_ROUNDS=1``) ends with the warning and
fails, as it must::

    [WARNING FLW-0967] held route: 1 markers on listed nets after round 1; the last round's database is kept
    for sign-off to judge
    make: *** [Makefile:142: held-route-example] Error 1

A separate run of one round with an obstruction laid over the port pin of a listed net (``clk``) left that
obstruction out and wrote it to ``held_unplaced_1.txt``, as designed. The joining of a neighbour's net was
not reached on this design, since its one marker lay clear of any port.

Not run
-------

- The rounds on the top. ``make top-final`` from this commit on reruns the top's timing ECO stage with
  them, so it no longer rebuilds the final database of ``runs/top_eco_02.rst`` byte for byte. That record
  remains the delivered layout until the top has been routed and signed off this way.
- The joining of a neighbour's net into the route, on any design.
