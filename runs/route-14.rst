route-14: the routed repair in rounds, with the clock nets' rules kept, on route-13's result
========================================================================================

``flow/route_repair.sh`` of commit 1eeaa6f (rounds, each judged by a check
of its route; the reroute keeps the clock nets' wires, guides and
non-default rules), run by hand on 6 threads on a copy of run route-13's
result (route-12's tree, with hold at -7.7 ps at SS and two test enables
at 320.8 ps at FF). Two files were replaced while it ran, between
sessions: ``flow/route_slew.tcl`` of commit 743c37e (a net still over
its limit after the resizer is split) before round 2's slew sessions, and
``flow/reroute.tcl`` with 20% margins (commit 642a003) as round 2's
routing session started; which of the two reroute files that session read
was not recorded.

Rounds
------

::

    check0 func SS before: hold worst -7.7 ps, 1 endpoints below zero
    check0 func FF before: hold worst -5.2 ps, 4 endpoints below zero
    check0 slew FF checked: max slew 320.8 ps against 320.0 ps (-0.2% left), 2 slew ... violations
    round 1: hold buffers 1 at SS and 32 at FF; slew sessions changed no cell
    routing round: 66 nets changed, 1 detailed routes, 0 violations, 1013 clock nets kept, 13 of them moved
    check1 hold worst 13.8 / 9.8 / 4.3 ps at SS / TT / FF in both modes, 0 below zero
    check1 slew FF checked: max slew 324.6 ps against 320.0 ps (-1.4% left), 26 slew ... violations
    round 2: hold buffers 5 at FF, 1 in shift mode at TT, 3 in shift mode at FF; slew session at SS 1 cell
    check2 hold worst 14.4 / 9.8 / 4.4 ps; slew max 284.1 / 276.7 / 284.6 ps at SS / TT / FF
    check2: no hold slack below zero and no pin over its limit; the database of routing round 2 is the stage's

The first round's slew sessions left the two test enables over the limit,
since the resizer, which times its repair on its own wire estimate, found
nothing to do at FF; its route then put 26 logic inputs on a few nets at
320.2 to 324.6 ps at FF, although the reroute's own repair on the global
route had passed them at a 10% margin. In round 2 the resizer's session
at SS buffered the net, and FF read 292.1 ps before the route. These two
findings gave commits 743c37e (split a net still over its limit) and
642a003 (20% margins on the reroute's global route).

Clock wires kept
----------------

``make check-clock`` (``scripts/check_clock.sh``) on the result, with
route-12's ``17_final.odb`` as reference (tolerance 2 ps)::

    SS  clk_min      293.6   292.2
    SS  clk_mean     339.3   338.6
    SS  clk_max      377.7   378.0
    SS  clk_skew      84.1    85.8
    FF  clk_max      248.8   247.0
    ...
    check_clock: clk register skew at SS is 84.1 ps, over 80 ps

Every insertion and skew figure of both clocks at SS, TT and FF is within
2 ps of route-12's routed database, after three routing rounds of every
signal wire (route-13's, with the root's rule off, had moved them by 10
to 13 ps). The check fails only on route-12's skew, the old tree's.
