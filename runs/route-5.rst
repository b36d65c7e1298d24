route-5: the routed-database repair over every corner and mode
==============================================================

The stages up to ``17_final`` are those of run route-4 (commit caa2405),
unchanged. This run replaces the routed-database repair
(``18_route_repair``, commit bb1ee85) and ran it on route-4's
``17_final.odb`` with ``THREADS=8``, then the GDS, the own checks and a
whole ``signoff run signoff/ansd.toml -j 8 --record`` on the result. It is
the base revision's signed-off database.

Why the repair did not see sign-off's misses
--------------------------------------------

Route-4's repair measured hold at FF in function mode only, and found
nothing to do (+2.5 ps), while sign-off found misses at SS, TT and FF in
both modes. Sessions of the new stage on route-4's database, one corner and
mode each, showed two causes. Each is fixed in the stage, and each was
checked against route-4's sign-off figures:

================================  ==================  ==================  ==========
Cause                             Flow, before        Flow, after         Sign-off
================================  ==================  ==================  ==========
SDC read before the SPEF: the     func SS -2.3 ps,    func SS -12.1 ps,   -12.1 ps,
port budgets' reference register  1 endpoint          3 endpoints         3
chosen without wires
ICG with its test enable held at  shift SS +39.7 ps   shift SS -11.5 ps,  -11.5 ps,
1 passes no clock in the flow's   (flop to flop; no   2 endpoints;        2;
timer: gated registers untimed    port path timed)    shift FF -8.9 ps,   -8.9 ps,
in shift mode                                         11 endpoints        11
Setup, same sessions              func SS +104.5 ps,  same                +104.5,
                                  TT +317.5, FF                           +317.5,
                                  +391.2                                  +391.2
================================  ==================  ==================  ==========

The "before" shift figure was read after the function-mode repair of an
earlier trial of the stage; the "after" figures are probes of one session
each on route-4's database, with the SDC read after the SPEF in both.
The first cause is in ``sdc.tcl``'s notes
(port budgets count from the mean arrival with the parasitics loaded when
the SDC is read); the second in the closing notes of ``signoff help
closing``. The stage also sets the platform's via resistances before its
extraction, as sign-off does. The same two faults are in every hold session
before routing (``14_hold`` to ``15_route_hold_shift``). They read as
the reason that shift-mode and port misses reached sign-off in runs route-1
to route-4, which no run has yet tested; they are not corrected there,
since that needs a new route.

Routing after a repair: trials
------------------------------

Each trial took route-4's ``17_final.odb``, made a small change and ran
``detailed_route`` by hand on 8 threads, stopped at the time given:

===========================================  ===========================  ==========================
Trial                                        Change                       Router's count
===========================================  ===========================  ==========================
1: extraction in the session, incremental    3 hold buffers (repair at    572,291 at 50% of pass 1
global route, all guides kept                SS)                          (stopped)
2: as 1, guides of unchanged nets cleared    3 hold buffers               572,291 at 40% of pass 1,
                                                                          track assignment of 24
                                                                          wires (stopped)
3: no extraction, guides of unchanged nets   5 buffers by insert_buffer   1,270 after pass 1 (18 min
cleared                                                                   54 s), 1,269 at 90% of
                                                                          pass 2 (time-out)
4: as 3, all guides kept                     5 buffers                    1,269 at 70% of pass 1
                                                                          (stopped)
===========================================  ===========================  ==========================

An extraction in the same session turns the kept wires into some 570,000
violations, as the DEF of run route-4 lost 13 M2 patches after one. Without
it, 1,270 metal-spacing markers on M1 and M2 (498 and 766) and six on M3
did not fall in the second pass, which covers the whole die again at about
17 minutes a pass. A round over kept wires therefore still does not
converge here, and the stage routes every signal wire again, as before.
The stage's own trial of keeping the unchanged nets' guides with every wire
removed stopped before routing: the incremental global route gave the nets
that earlier sessions had made no guides. The extraction now runs in a
session of its own that writes no database (``flow/extract_session.tcl``).

The stage
---------

``flow/route_repair.sh`` runs six sessions, function then shift mode, each
at SS, TT and FF, on parasitics extracted again whenever the session before
changed the database. A session repairs every endpoint below 10 ps while
the tree is held, and only when one is. The margin allows for the full
route that any repair costs: on ``scan_in[6]``, -12.1 ps became -19.0 ps
after the ECO's route (run eco-1). The routing round then routes every
signal wire again and fills. The stage's report (``18_route_repair.rpt``)::

    func SS before: hold worst -12.1 ps, 3 endpoints below zero; setup worst 104.5 ps
    func SS: cells added 4, resized 0, moved 0; nets to route again 8
    func TT before: hold worst 8.1 ps, 0 endpoints below zero; setup worst 317.5 ps
    func TT: cells added 2, resized 0, moved 0; nets to route again 4
    func FF before: hold worst 1.4 ps, 0 endpoints below zero; setup worst 391.2 ps
    func FF: cells added 29, resized 0, moved 0; nets to route again 58
    shift SS before: hold worst 6.4 ps, 0 endpoints below zero; setup worst 6487.6 ps
    shift SS: cells added 2, resized 0, moved 0; nets to route again 4
    shift TT before: hold worst -1.9 ps, 1 endpoints below zero; setup worst 6611.6 ps
    shift TT: cells added 7, resized 0, moved 0; nets to route again 14
    shift FF before: hold worst 1.4 ps, 0 endpoints below zero; setup worst 6683.9 ps
    shift FF: cells added 28, resized 0, moved 0; nets to route again 56
    routing round: 137 nets, 1 attempts, 0 violations

Each "before" line is read after the sessions ahead of it, so the later
sessions start from the earlier repairs. 72 hold buffers went in, and
setup did not move at any session. Every session changed the database, so
each had an extraction of its own. The stage took 80 minutes on 8 threads,
69 of them in the detailed route (peak 20.9 GB), from 18,722 violations
after the first pass to 0 after the sixth; the six sessions, the global
route and fill took the rest.

Sign-off
--------

The whole run took 19 minutes on 8 cores and ended::

    SIGNOFF PASS ansd: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

A first run of it found every hold item met and failed only because the
pending rows of route-4's misses had nothing left under them; it was
stopped, the rows were removed, and the run above is the second.

================================  ===================  ===================
Figure (whole run)                Route-4              Route-5
================================  ===================  ===================
setup slack, func SS              +104.5 ps            +85.2 ps
setup slack, func TT, FF          +317.5, +391.2 ps    +309.7, +385.0 ps
hold slack, func SS, TT, FF       -12.1, -2.8, +0.9    +14.5, +12.2, +4.3
hold slack, shift SS, TT, FF      -11.5, -2.6, -8.9    +14.5, +12.2, +4.3
endpoints missing hold            20                   0
clock slew at TT                  46.7 ps              44.0 ps
clock skew (sign-off)             103.4 ps             109.4 ps
port skew                         48.9 ps              50.3 ps
placed cells                      49,649               49,721
hold buffers                      4,200                4,272
cell area                         7,904 um2            7,909 um2
utilization                       59.8%                59.8%
wire length, vias                 315,173 um, 504,080  315,180 um, 500,775
router violations, DRC            0, 0 (28,904 stock)  0, 0 (29,064 stock)
IR drop                           0.54% (3.8 mV)       0.54% (3.76 mV)
power (workload, TT)              71.0 mW              70.9 mW
================================  ===================  ===================

Setup at SS lost 19.3 ps to the new route of every wire, with only 72
cells added. The worst path is now ``parser.track[2].oldest`` into the
enable of ``parser.head_gate``'s clock gate. It is met, but below the
+88.6 ps of run route-1 that the closure asked to keep. The fresh global
route of the routing round is the likely cause, which no run has tested.

Equivalence, LVS, gate-level simulation, crossings, coverage and mutants
pass. The own checks on this database pass: floorplan, routed (SLVT 1.18%,
every net routed, fill present), reset, scan shift on the final netlist
(16 chains in 1,011 cycles), and clock (register skew 119.5 ps at SS,
99.0 at TT and 85.8 at FF; AXI4-Lite mean 0.3 ps after the main mean at
SS; macro leads 34.5 to 74.7 ps at SS). ``make cell-report``: 49,721
placed, 45,449 without hold buffers, 40,709 also without tree, port and
repair cells.

.. image:: img/route-5.png
   :width: 480
