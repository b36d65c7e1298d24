route-6: hold sessions before routing on the sign-off timing set-up (trial, SIGNOFF FAIL on slew)
==================================================================================================

A trial of the fix for the two faults of the hold sessions before routing
that run route-5 found: the sessions ``14_hold`` to ``15_route_hold_shift``
read the kit's clock gate libraries, so in shift mode they timed no
register behind a gate, and they read the SDC before the parasitics, so
the port budgets took another reference register. The change is in
``route-6.patch`` beside this record (``git diff`` of the trial against
commit 745015c, written by that command): a shared session set-up
(``flow/timing_session.tcl``, taken out of ``flow/route_repair.tcl``) that
reads the run-time libraries of ``flow/icg_liberty.py`` and leaves the SDC to
the stage, which reads it once the parasitics are estimated and estimates
them again. The change is not in the flow: this run failed sign-off, and the
release flow stays that of runs route-5 and eco-2.

The trial ran in a folder of its own from commit 745015c with the patch,
``THREADS=8``, from the stored stages 1 to 13 (``make`` found 2 to 13 up to
date, and reran 1, 9 and 10, which came out byte for byte as before), then
``make gds`` and a whole ``signoff run signoff/ansd.toml -j 8`` without
``--record``. Its detailed routes ran beside other runs on 7 or 8 cores,
so their times are longer than alone.

Before routing
--------------

==========================  =============================  =============================
Stage report                route-4 (stages of route-5)    route-6
==========================  =============================  =============================
14_hold, FF                 -20.7 ps before, +3.2 after    -20.7 ps before, +3.2 after
14_hold_shift, SS           +32.2 ps before, no repair     -1.1 ps on 5 endpoints before,
                                                           +10.3 after
15_route_hold, FF           -19.7 before, +14.4 after      -19.7 before, +10.0 after
15_route_hold_shift, FF     -2.0 on 1 endpoint, +12.2      -7.7 on 10 endpoints, +10.5
                            after                          after
hold buffers at 15          4,200                          4,266
==========================  =============================  =============================

The shift-mode sessions now see the registers behind the clock gates. The
detailed route (``16_route``) ended with 0 violations at 315,155 um.

Routed repair
-------------

The check pass (commit 745015c) on ``17_final``::

    check func SS before: hold worst 0.8 ps, 0 endpoints below zero; setup worst 100.5 ps
    check func TT before: hold worst 7.8 ps, 0 endpoints below zero; setup worst 331.8 ps
    check func FF before: hold worst 0.3 ps, 0 endpoints below zero; setup worst 400.3 ps
    check shift SS before: hold worst 0.8 ps, 0 endpoints below zero; setup worst 6493.7 ps
    check shift TT before: hold worst 6.6 ps, 0 endpoints below zero; setup worst 6624.8 ps
    check shift FF before: hold worst -0.4 ps, 1 endpoints below zero; setup worst 6693.6 ps

On route-4's ``17_final`` the same check had read -12.1 ps at func SS and
-8.9 ps on 11 endpoints at shift FF. One endpoint at -0.4 ps still started a
repair: 34 hold buffers (func SS 2, TT 2, FF 30, none in shift mode) against
route-5's 72, and a route of every wire (18,798, 2,613, 1,967, 101, 10, 1,
1 and 0 violations; 1 hour 36 minutes beside another route, peak 20.8 GB).

Sign-off
--------

::

    FAIL  electrical   7 of 13 items passed, 156 s
      fail slew/func/SS: 13 pins over; worst _61561_/B 0.3261 ns (at most 0.32), _61562_/A1 0.326 ns (at most 0.32)
      fail slew/func/FF: 18 pins over; worst _61561_/B 0.333 ns (at most 0.32), _61562_/A1 0.3328 ns (at most 0.32)
    SIGNOFF FAIL ansd (not signed off): 28 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults

==========================  ====================  ====================
Figure                      route-5               route-6
==========================  ====================  ====================
setup func SS / TT / FF     +85.2 / +309.7 /      +90.5 / +341.5 /
                            +385.0 ps             +407.4 ps
hold func SS / TT / FF      +14.5 / +12.2 /       +7.3 / +6.1 / +3.5 ps
                            +4.3 ps
hold shift SS / TT / FF     +14.5 / +12.2 /       +7.9 / +7.3 / +3.5 ps
                            +4.3 ps
max slew (signal pins)      0.3045 ns at SS,      0.333 ns at FF, 18
                            met                   pins over 0.32
clock slew at TT            44.0 ps               47.5 ps
port skew, clock skew       50.3, 109.4 ps        46.9, 105.9 ps
IR drop                     0.54% (3.76 mV)       0.54% (3.77 mV)
DRC judged                  0                     0
placed cells, hold buffers  49,721, 4,272         49,749, 4,300
==========================  ====================  ====================

Setup at SS is +90.5 ps, above the +88.6 ps of run route-1, with the worst
path now ``parser.skid_head[10]`` into the enable of ``parser.head_gate``.
Hold is met everywhere, with less margin than route-5 since the routed
repair ran only once. The run fails on signal slew: 5 to 18 pins, led by
``_61561_/B`` and ``_61562_/A1``, end 1 to 13 ps over the 320 ps limit after
the route of every wire. No stage after ``15_route_global`` repairs slew.
In route-5 the same ``_61561_/B`` read 298.5 ps at FF and the worst pin
304.5 ps at SS, 15.5 ps inside the limit. This weakness is in the release
flow too: no stage after global routing holds a slew margin.

What follows from it: the routed repair's check pass should also read the
slew and capacitance limits and repair them (``repair_design``) in the
same round, and the change of this record can go in once a run with that
passes sign-off.

.. image:: img/route-6.png
   :width: 480
