route-13: the routed repair with extracted slew and kept clock wires, on route-12's database
==========================================================================================

The routed repair of commit f18c331 (``flow/route_repair.sh``,
``flow/route_slew.tcl`` and ``flow/reroute.tcl``: one check pass, one
repair, one routing round with the clock wires kept, then a final slew
check), run by hand on a copy of run route-12's ``17_final.odb`` (the old
tree, with the hold margins of commit 357e2c8) on 7 threads. A first try,
before the slew session's hold list was corrected in that commit, stopped
with route-12's error (``[ERROR RSZ-3006] Failed to insert buffer before
loads for net net4653``: the session held the clock gates as well as the
tree's buffers); the second try ran to the end.

Check pass on route-12's database
---------------------------------

::

    check func FF before: hold worst -2.8 ps, 3 endpoints below zero; setup worst 419.0 ps
    slew_check SS checked: max slew 330.8 ps against 320.0 ps (-3.4% left), ..., 9 slew and 0 capacitance violations
    slew_check TT checked: max slew 328.8 ps against 320.0 ps (-2.7% left), ..., 7 slew and 0 capacitance violations
    slew_check FF checked: max slew 341.0 ps against 320.0 ps (-6.6% left), ..., 10 slew and 0 capacitance violations

The pins over the limit were the test enables of ten gate copies
(``clock_gate_copy_526/SE`` at 341.0 ps at FF), which commit 1ef564b's
repair in the tree stage had seen inside the limit on placement
parasitics. Hold elsewhere: +6.7 ps at SS and +2.8 ps at TT in both modes.

Repair and routing round
------------------------

The hold sessions added 2 buffers at TT and 106 at FF; the slew session at
SS added one buffer, after which TT read 287.3 ps and FF 299.5 ps. The
routing round removed 44,510 signal wires, kept the wires of 1,013 clock
nets and took the non-default rule off 10 of them (the root nets), routed
in 30 min 3 s (elapsed, 7 threads, 19.5 GB peak) and ended with::

    detailed route: 0 violations; clock nets kept 1013, whose wires or guides moved 10: gated_clock_copy_405 ...

Final check on the extracted wires of the round's database
----------------------------------------------------------

::

    slew_final SS checked: max slew 306.8 ps against 320.0 ps (4.1% left), ... 0 slew ...; hold worst -7.7 ps
    slew_final TT checked: max slew 307.2 ps against 320.0 ps (4.0% left), ... 0 slew ...; hold worst -0.9 ps
    Error: route_slew.tcl, 85 2 slew or capacitance violations, see build/flow/18_route_repair_slew_final_FF.slew

Two test enables (``clock_gate_copy_550/SE`` at 320.8 ps, ``_551/SE`` at
320.4 ps) were over the limit at FF, and hold had become negative at SS
and TT.

``make check-clock`` (``scripts/check_clock.sh``) on the input and on the
result, with the input as reference:

=========================  ==================  ==================
Figure (clk registers)     17_final (input)    after the round
=========================  ==================  ==================
SS min / mean / max        292.2/338.6/378.0   306.5/351.4/392.4
SS skew                    85.8 ps             85.9 ps
TT mean, skew              251.8, 75.6 ps      262.1, 78.4 ps
FF mean, skew              202.8, 71.7 ps      211.7, 73.9 ps
=========================  ==================  ==================

Diagnosis
---------

Both faults were read on the worst hold path at SS before and after
(``report_checks -from scan_in[9]`` on each database's extraction):

* Every register's clock came 10 to 13 ps later. The root buffer
  ``clkbuf_0_clk`` drove 19.7 fF before and 27.3 fF after, and its slew
  rose from 32.9 to 41.1 ps, which slowed the two levels below it as well.
  The root nets are the ones with a non-default rule (``CTS_NDR_2`` on
  ``clknet_0_clk``), which the round had taken off so that the router
  would not mark the kept wires' pins; the new signal wires then ran at
  the default spacing beside the root.
* ``scan_in[9]`` to ``lanes[4].fifo.g_entry[7].value[97]`` SI went from
  +8.2 to -7.7 ps at SS. Its clocks moved together (launch reference 287.1
  to 298.1 ps, capture 339.4 to 351.1 ps), but the new route of the input
  buffer's net was shorter (22.6 to 17.8 fF) and the data came 14.4 ps
  sooner. One routing round of every signal wire can move a path by that
  much.

Changes that follow
-------------------

* ``flow/reroute.tcl`` keeps the clock nets' non-default rules through
  the round.
* ``flow/route_repair.sh`` works in rounds: a check pass on the extraction
  of each round's result decides, and a failing check starts another
  repair and routing round, up to three.

Run route-14 tries both on this run's database.
