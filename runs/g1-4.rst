g1-4: the 1 GHz grade on the mended RTL, register skew met, routed repair stopped in its floor round
====================================================================================================

A build of the 1 GHz grade from an empty folder with the parser's mended
acceptance rule (commit fdd8fe7) and every grade setting of run g1-1,
the tree stage's separate quotas for early and late leaf drivers
included. It asks whether the quotas bring the routed register skew under
80 ps and whether g1-2's clock pin slew on a clock-net repeater comes back.

Command
-------

``make cts GRADE=1g BUILD=build/g1 THREADS=4`` at commit fdd8fe7, then
``make signoff GRADE=1g BUILD=build/g1 THREADS=4 SIGNOFF_FLAGS=--release``
at commit 4affd1c, whose flow files are fdd8fe7's (every stage up to
``12_cts`` kept its stamp), beside release 1.2's build on 8 threads.

Stage figures (SS, 1000 ps):

===========================================  ======================  =====================
Stage                                        g1-4                    g1-2 (run g1-1)
===========================================  ======================  =====================
``12_cts``, register arrivals, placement     328.5 to 393.0 ps       110 ps spread
                                             (64.5 ps spread)
``13_cts_repair``, setup / hold              +18.2 / +2.7 ps
``15_route_global``, setup / hold            +20.0 / +10.1 ps        +20.1 ps
``16_route`` (Vt stage's input)              +16.9 ps                -2.8 ps
``17_vt``, setup and SLVT share              +20.3 ps, 147 cells     +26.4 ps, 1.15%
                                             (0.33%)
``17_vt``, leakage at SS before, after       2.0804, 2.0809 mW       2.097, 2.103 mW
``16_route``, 4 threads                      3,094 s
===========================================  ======================  =====================

The tree stage's log has no clock-net repeater among the leaf drivers:
the two repeaters that ``repair_clock_nets`` put in during the tree build
(``wire4976`` and ``wire4977``, BUFx6f) sit on the root net ahead of
``clkbuf_0_clk`` and drive no flop, and the largest clock pin slew at TT
on placement parasitics is 39.4 ps (an ICGx5 copy with 16 flops). So
g1-2's case, a repeater with 12 flops that the tree stage then delayed,
did not arise in this build; the tree stage has no guard against it.

Routed repair
-------------

The first check found 6 hold misses at FF (-2.2 ps) and 18 pins over the
slew limit (361.2 ps at FF), and round 1 repaired them (106 hold buffers at
FF, 7 at SS and TT, 6 slew cells) and routed every signal wire again
(``routing round: 236 nets changed``). The second check::

    check1 func SS before: hold worst 12.8 ps, 0 endpoints below zero; setup worst 17.1 ps
    check1 func FF before: hold worst 3.1 ps, 0 endpoints below zero; setup worst 253.1 ps
    check1 func FF: 18 endpoints under 5 ps
    check1 slew SS checked: max slew 290.3 ps against 320.0 ps (9.3% left), ... 0 slew and 0 capacitance violations
    check1 slew FF checked: max slew 294.5 ps against 320.0 ps (8.0% left), ... 0 slew and 0 capacitance violations

No hold slack was below zero and no pin over its limit, so only the
grade's floors (5 ps of hold at FF, 10% of slew) started round 2. Its held
routing round (20 hold cells and one slew cell) left one marker after the
cap of six sessions, on the same two nets in the last two::

    session 5: 0 violations, 1 markers; next session: 2 nets, of them held until now: net3838; ...
    session 6: 0 violations, 1 markers; next session: 2 nets, of them held until now: ; ...
    Error: route_repair_route.tcl, 48 0 violations and 1 markers left after 6 sessions
    18_route_repair: failed after 7123 s

The stage failed, so the build has no final database and the Makefile
stopped before GDS, sign-off and the I/O ECO. Commit 34f6486 raises the
cap to ten sessions for release 1.2's ECO, whose markers were still
falling (16, 11, 7, 1); here the marker count did not fall in the last
session, so more sessions may not end it. Not tried.

Round 1's database, signed off by hand
--------------------------------------

Round 1's routed database (``18_route_repair_round1.odb`` with its DEF and
netlist) passed every check but the floors. It was copied to a folder of
its own as ``18_route_repair``, streamed by ``flow/gds.sh``, and judged by
``signoff run signoff/ansd_1g.toml -D flow=build/g1r1 -j 4``. This is not
the flow's product.

Its verdict, at ``-j 4`` beside release 1.2's sign-off, in 28 minutes::

    PASS  slack        36 of 36 items passed, 319 s
    PASS  clocks       13 of 13 items passed, 1063 s
    PASS  power        3 of 3 items passed, 598 s
    figures: bench_sustained_pct=86.55 synth_cells=42451 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7388.4
      wire_length_um=3.005e+05 power_mw=82.792 period_ns=1 setup_slack_ns=0.017083 hold_slack_ns=0.003103
      timed_endpoints=49002 exceptions=2 excepted_endpoints=0
    SIGNOFF FAIL ansd_1g (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check but ``record`` passes at 1000 ps: setup +17.1 ps at SS
(``lanes[2].fifo.read_pointer[1]`` to ``lanes[2].decoder.window[19]``),
hold +3.1 ps at FF (a FIFO entry's scan input), clock pin slew 44.8 ps at
TT (g1-2: 91.1 ps), worst signal slew 294.5 ps at FF, static drop 0.63%
(4.41 mV) on ``VDD`` and 0.60% on ``VSS``, 82.79 mW at TT on the workload
at 1 ns (estimate), and ``rtl`` proves all 11,404 registers. ``record``
fails because ``runs/signoff.csv`` has no row for ``ansd_1g`` (``run once
with --record, and commit it``); no row was written, since this database
is not the flow's product. The 850 MHz configuration was not run on it.

The layout of round 1's database (``runs/img/g1-4.png``, drawn by
``scripts/image.py`` from its DEF):

.. image:: img/g1-4.png
   :width: 480

``make check-clock`` on it::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        63    11384   307.6   351.7   382.7    75.1        72    337.0   352.1   360.8    23.9     53.8     83.5
    TT     pass        59    11384   229.7   264.1   288.1    58.4        72    258.6   268.1   274.0    15.5     33.5     61.1
    FF     pass        59    11384   186.0   214.9   235.5    49.5        72    213.8   220.2   224.7    11.0     22.2     49.2
    check_clock: pass

The register skew at SS is 75.1 ps, under the 80 ps bar that g1-2 missed
at 85.9 ps: the separate quotas of the tree stage hold after routing.

Not run
-------

The I/O ECO of the grade, the 850 MHz configuration on this database,
``make check-eco`` and the grade's release run. The workload power before
the Vt stage was not measured.
