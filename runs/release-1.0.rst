release-1.0: ``make signoff`` from a clean checkout of commit 9b8e15e
=====================================================================

The release run of both revisions. Commit 9b8e15e has the flow of runs
route-5 and eco-2: against commit 745015c it changes only the records, the
README and the Makefile's ``signoff`` target, which takes
``SIGNOFF_FLAGS`` so that both sign-off runs can apply the release bars.

What was run
------------

::

    git clone <main at 9b8e15e> src
    mkdir -p <empty folder>; ln -s <empty folder> src/build
    make signoff THREADS=8 SIGNOFF_FLAGS=--release

The build folder was empty, so every stage ran, from synthesis on. The
run started at 20:58 UTC and ended at 02:57 UTC with exit status 0, after
5 hours 59 minutes (21,556 s). Beside it, run route-7
ran on 4 other cores, at the lowest CPU priority from its third hour, so
the stage times below are longer than alone.

``signoff run --release`` applies the release bars, under which nothing
may be open; ``signoff/pending`` is empty. Neither sign-off run had
``--record``, so the ``record`` check compared the main figures with
``runs/signoff.csv`` (those of runs route-5 and eco-2). The ``lock`` check
reads N/A in the clone, which has no locked copy beside it; ``signoff
lock`` in the working checkout of the same commit reads LOCK PASS.

Stage times
-----------

=============================  ============  ==================================
Stage                          Time          Against the stored run
=============================  ============  ==================================
1_synth to 11_repair           5 min 26 s    equal (``cmp``)
12_cts to 15_route_hold_shift  15 min 7 s    equal, except ``13_cts_repair.odb``
                                             (3 bytes of 28 MB differ; the
                                             next stage's database is equal)
16_route                       1 h 40 min    equal (route-4)
17_final                       17 s          equal: database, DEF, netlist
18_route_repair                1 h 50 min    equal to run route-5: database,
                                             DEF, netlist
18_route_repair_gds            9 s           equal apart from the dates in the
                                             library and structure headers
io_eco_pins                    1 h 44 min    equal to run eco-2: database
io_eco                         5 min 35 s    the check pass kept the input,
                                             as in eco-2; database, DEF,
                                             netlist equal
io_eco_gds                     10 s          equal apart from the dates
=============================  ============  ==================================

"Equal" means ``cmp`` found the files byte for byte equal to those of the
stored runs in the working build (stages 1 to 17 of route-4, the routed
repair of route-5, the ECO of eco-2). The GDS files were compared record
by record with the date fields of their BGNLIB and BGNSTR records left out
(``scripts/gds_compare.py``, which was seen to fail on a copy with one bit
changed). The routed repair repaired as in route-5 (4, 2, 29, 2, 7 and 28
hold buffers at func SS, TT, FF and shift SS, TT, FF, 72 in all) and routed every wire again,
with 18,722, 2,588, 1,873, 105, 10 and 0 violations after its passes.

Base revision
-------------

::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42768 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7909.1 wire_length_um=3.1518e+05 power_mw=70.947 period_ns=1.176 setup_slack_ns=0.085176 hold_slack_ns=0.004333 timed_endpoints=47778 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``report.json`` says ``"release": true``. Its 86 figures equal those of
run route-5's sign-off, except the RTL simulation's time (17.5 s against
14.7 s). So every base figure of the README holds for this run: setup
+85.2 ps at SS, hold +14.5, +12.2 and +4.3 ps at SS, TT and FF in both
modes, IR drop 0.54%, 70.9 mW.

The own checks in the same target pass: floorplan, reset, routed (SLVT
585 of 49,721 cells, 1.18%), clock (register skew 119.5, 99.0 and 85.8 ps
at SS, TT and FF, macro leads 34.5 to 74.7 ps at SS), the cell report
(49,721 placed, 45,449 without the 4,272 hold buffers, 40,709 also without
tree and repair cells) and the scan shift on the final netlist (16 chains
passed in 1,011 cycles, 175 s).

``make views-base``, run in the clone once the base's sign-off had
ended, wrote the base's views in 184 s; each corner's model matched
the timer (387 ports, 41 without a path), and the read-back gave the
sign-off's TT slacks (setup +309.7 ps, hold +12.2 ps).

I/O ECO revision
----------------

Built in the background while the base was signed off, then signed off::

    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42768 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7915.7 wire_length_um=3.2335e+05 power_mw=70.997 period_ns=1.176 setup_slack_ns=0.088205 hold_slack_ns=0.00456 timed_endpoints=47778 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

``report.json`` says ``"release": true``, and its 91 figures equal those
of run eco-2 except the RTL simulation's time: setup +88.2 ps at SS, hold
+4.6 ps at worst, 70.997 mW. ``make check-eco-changes`` then read::

    pass  250 of 49422 standard cells changed, 0.51%, limit 4.0%

The ECO's routed, clock and scan checks are not part of ``make signoff``
and were not run in the clone; they passed on the database of run eco-2,
which this one equals byte for byte. ``make views-eco`` was not run in the
clone.

Picture
-------

The databases are those of runs route-5 and eco-2, so their pictures
(``img/route-5.png``, ``img/eco-2.png``) are those of this run.
