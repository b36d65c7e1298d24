release-1.2: both revisions laid out again with the parser's acceptance mended
==============================================================================

The bench's ``errors`` test failed on main with the corrected ``error_7``
and ``errors`` cases::

    FAIL  bench        12 of 13 items passed, 35 s
      fail run/test=errors,seed=6: BENCH FAIL errors: case errors, output beat 737 of the case
        (packet on tdest 3, beat 0 of 3): expected keep ffff last 0 data 5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a5a,
        got keep ffff last 0 data 01020500020102010201000004020500 (cycle 26535)

The substream is the last of its block and has no payload, so its last
count beat is the block's last beat. That beat came without TLAST, and the
parser's ``ACCEPT`` state raised code 7 without accepting the substream,
so it got no descriptor, build or packet, and the 40 bytes of 0x5A on
TDEST 3 never came out. The specification (Format errors) accepts a
substream once its last count beat has passed codes 2, 3 and 6; code 7 is
not one of them. Commit fdd8fe7 sets ``accept`` in that branch and gives
the reference model the same rule. The other codes raised on an accepting
beat are 2 (``COUNTS``) and 3 and 6 (``ACCEPT``), and all three refuse the
substream by the specification, so code 7 was the only one that dropped
an acceptance. With the mend the bench passes (13 of 13), ``gen_cases.py
--check`` matches all 57 case files, and the model's self-test passes and
fails with ``--inject-fault``.

The RTL change gives a new netlist (42,508 cells after synthesis in
sign-off's count, against 42,768), so both revisions were laid out again from an empty folder,
rather than patched on release 1.1.1's routed database.

Command
-------

``make signoff THREADS=8 SIGNOFF_FLAGS="--release --record"`` in a clean
clone of main at commit fdd8fe7, with ``build/`` linked to an empty folder,
started at 13:12:49. The flow ran to both GDS files, but the command
refuses ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your
own``), so neither sign-off ran inside the Makefile and the target exited
with a failure. The sign-off runs below were then started by hand in the
same clone and build folder: first ``--record`` (the figures moved by more
than the record's 2%), then ``--release``. The Makefile's own checks of
the base ran inside the target and are quoted from its log.

Stage times, 8 threads, beside a 1 GHz build on 4 threads:

==============================================  ==========  =====================
Stage                                           Seconds     release 1.1.1
==============================================  ==========  =====================
``1_synth``                                     66          91
``2_floorplan`` to ``11_repair``                248         364
``12_cts``                                      1,262       1,856
``12_restitch`` to ``15_route_hold_shift``      389         454
``16_route``                                    1,513       1,751
``17_final``                                    11          17
``18_route_repair`` (three rounds)              8,194       3,814 (one round)
base GDS written after                          11,697      8,362
``io_eco_pins`` (held round, second build)      2,170       1,811
``io_eco`` (routed repair)                      313         463
==============================================  ==========  =====================

Base revision
-------------

After the detailed route, setup at SS was +35.9 ps on the lane 5 window
loop (``lanes[5].fifo.read_pointer[1]`` to ``lanes[5].decoder.window[17]``,
``scripts/path_mix.tcl`` on ``17_final``: 896 ps of cells, 128 ps of wire,
launch 356.0 ps against capture 267.7 ps), the path family of release
1.1.1's +104.4 ps. The routed repair needed all three of its rounds::

    check0 func FF before: hold worst -2.2 ps, 8 endpoints below zero; setup worst 426.3 ps
    check0 slew FF checked: max slew 337.5 ps against 320.0 ps ... 26 slew and 0 capacitance violations
    routing round: 268 nets changed, 1 detailed routes, 0 violations, 1146 clock nets kept, 18 of them moved
    check1 func FF before: hold worst -0.4 ps, 1 endpoints below zero; setup worst 426.7 ps
    routing round: 24 nets changed, 1 detailed routes, 0 violations, 1146 clock nets kept, 15 of them moved
    check2 slew SS checked: max slew 353.8 ps against 320.0 ps (-10.6% left), ... 59 slew and 0 capacitance violations
    routing round: 6 nets changed, 1 detailed routes, 0 violations, 1146 clock nets kept, 10 of them moved
    check3 func SS before: hold worst 7.1 ps, 0 endpoints below zero; setup worst 52.4 ps
    check3 slew SS checked: max slew 286.0 ps against 320.0 ps (10.6% left), ... 0 slew and 0 capacitance violations
    check3: no hold slack below zero and no pin over its limit; the database of routing round 3 is the stage's

Round 2 repaired one hold endpoint with 12 buffers, and its route of every
signal wire then put 59 pins of one net at SS over the slew limit
(353.8 ps at ``_52405_/A``), which round 3 repaired. The stage converged
on its last round: a fourth miss would have failed it. Each round routes
every signal wire again, so a small repair can move slew and hold
anywhere. The I/O ECO's held round, which routes only the changed nets,
avoids that, and would serve the base's rounds too; it is not the base's
default yet.

Sign-off by hand in the clone. The first run,
``signoff run signoff/ansd.toml --record -D flow=build/flow -j 4``, took
24 minutes and wrote the base's rows of ``runs/signoff.csv``; the second,
``signoff run signoff/ansd.toml --release -D flow=build/flow -j 4``, took
29 minutes beside the I/O ECO's build and a 1 GHz sign-off (run g1-4)::

    PASS  clocks       13 of 13 items passed, 1144 s
    PASS  rtl          7 of 7 items passed, 1731 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42508 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7392.4
      wire_length_um=3.0111e+05 power_mw=70.535 period_ns=1.176 setup_slack_ns=0.052394 hold_slack_ns=0.004749
      timed_endpoints=49004 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +52.4 ps at SS (``lanes[5].fifo.read_pointer[0]`` to
``lanes[5].decoder.window[16]`` D); hold +7.1, +6.5 and +4.7 ps in
function mode at SS, TT and FF and +4.8, +7.3 and +4.7 ps in shift mode,
the worst ``packer.staging[0].bytes[14].stored[4]`` to
``packer.staging[0].send_data_q[116]`` at FF; clock pin slew 46.9 ps at
TT; worst signal slew 286.0 ps at SS (``registers.status_busy`` D);
70.53 mW at TT on the workload (clock network 2.77 mW, leakage 1.72 mW;
estimates); static drop 0.59% (4.10 mV) on ``VDD`` and 0.44% on ``VSS``;
coverage 99.41% of lines and 98.78% of branches; mutants 30 of 30 and
20 of 20. The four lines that coverage misses are the parser's code 6
branches in ``ACCEPT`` and ``PAYLOAD``, as in release 1.1.1.

Own checks, from the Makefile: ``check-floorplan`` (all targets met),
``check-reset``, ``check-routed`` (43 of 45,028 cells SLVT, 0.10%), the cell
report (hold 1,719, tree 883, repair 1,962, logic 40,078; 45,028 placed)
and the scan shift of the final netlist (16 chains in 1,011 cycles) pass,
and ``make check-clock``::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        36    11384   299.8   345.6   375.5    75.7        72    330.3   345.3   354.3    24.0     40.2     74.3
    TT     pass        36    11384   224.6   258.2   288.1    63.5        72    250.7   260.1   266.5    15.8     26.3     54.7
    FF     pass        37    11384   181.6   209.0   240.6    59.0        72    205.1   211.6   216.5    11.4     19.0     43.9
    check_clock: pass

I/O ECO revision
----------------

The first build of the ECO, inside the Makefile at fdd8fe7, stopped in its
held routing round after 1,841 s::

    session 5: 0 violations, 7 markers; next session: 9 nets, ...
    session 6: 0 violations, 1 markers; next session: 2 nets, of them held until now: net5808; ...
    Error: io_eco.tcl, 270 0 violations and 1 markers left after 6 sessions

The markers had fallen in every session (4, 1, 16, 11, 7, 1; the first
two are the whole route's), and the cap of six had been set from release
1.1.1's five sessions. Commit 34f6486 raises it to ten. ``make -o ... -o
route_repair -o gds io_eco_gds THREADS=8`` at that commit, on the same
base database, built the ECO again; the seventh session routed the last
two nets with no marker::

    pins moved to the north edge: 155
    cells added 48, resized 47, moved 155; nets to route again: 408
    session 7: check of 2 new wires in 3 strips: 0 markers between new and held wires
    routing round: 436 nets changed, 7 detailed routes, 0 violations, 1146 clock nets kept, 0 of them moved
    check0 func FF before: hold worst 4.5 ps, 0 endpoints below zero; setup worst 325.5 ps
    check0 slew SS checked: max slew 286.0 ps against 320.0 ps (10.6% left), ... 0 slew and 0 capacitance violations
    check0: no hold slack below zero and no pin over its limit; no repair, the input is kept

The base's routed repair lists the held round's scripts among its inputs,
so a build at 34f6486 would run that stage again. At 850 MHz its rounds
are full routes, which do not use the held round, so the base should come
out the same. It was not rebuilt at 34f6486.

Sign-off by hand in the clone, as for the base. The first run,
``signoff run signoff/ansd_eco.toml --record -D flow=build/flow -D
base=build/flow/18_route_repair.odb -D eco=build/eco -j 8``, took 12
minutes 25 seconds and wrote the ECO's rows::

    PASS  frozen       4 of 4 items passed, 102 s
    PASS  rtl          7 of 7 items passed, 745 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    figures: bench_sustained_pct=86.55 synth_cells=42508 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7398.7
      wire_length_um=3.0952e+05 power_mw=70.584 period_ns=1.176 setup_slack_ns=0.052368 hold_slack_ns=0.004527
      timed_endpoints=49004 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The second, the same command with ``--release`` in place of
``--record``::

    PASS  frozen       4 of 4 items passed, 96 s
    PASS  clocks       13 of 13 items passed, 224 s
    PASS  rtl          7 of 7 items passed, 764 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: ... cell_area_um2=7398.7 wire_length_um=3.0952e+05 power_mw=70.584 period_ns=1.176 setup_slack_ns=0.052368 hold_slack_ns=0.004527 ...
    SIGNOFF PASS ansd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 18 minutes beside CI and the views.

Setup +52.4 ps at SS on the base's lane 5 path; output setup at SS
+181.4 ps (``m_axis_tdata[50]``), setup at TT and FF +276.7 ps and more.
Hold +8.5, +6.0 and +4.5 ps in function mode at SS, TT and FF and +6.6,
+6.7 and +4.5 ps in shift mode, the worst on the base's path. Clock pin
slew 46.9 ps at TT and worst signal slew 286.0 ps at SS, as in the base;
70.58 mW at TT (clock network 2.77 mW; estimates); static drop 0.59% and
0.44%, as in the base. ``frozen`` passes on ports, clock tree, outline
and logic.

Own checks of the ECO, at commit e8cee60 in the same clone and build
folder (the Makefile of fdd8fe7 had no ``check-eco-frozen``):

* ``make check-eco-changes``::

    added        48, first wire6672, wire6673, wire6674
    removed       0
    resized      47, first _39992_, _39993_, _39994_
    moved       155, first hold6043, output4313, output4314
    pass  250 of 44729 standard cells changed, 0.56%, limit 4.0%

* ``make check-eco``, 3 min 43 s: routed (49 of 45,076 cells SLVT,
  0.11%), the cell report (hold 1,719, tree 883, repair 2,010, logic
  40,078; 45,076 placed), the scan shift of the ECO netlist (16 chains in
  1,011 cycles), the clock check with its comparison with the base, and
  the new frozen check pass::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        35    11384   299.8   345.8   376.5    76.7        72    330.3   345.3   354.3    24.0     40.5     74.5
    TT     pass        36    11384   224.6   258.4   288.1    63.5        72    250.7   260.1   266.5    15.8     26.4     54.9
    FF     pass        36    11384   181.6   209.1   240.6    59.0        72    205.1   211.6   216.5    11.4     19.2     44.1
    against build/check_clock/summary.txt, tolerance 2 ps
    SS  clk_max      376.5   375.5
    SS  clk_skew      76.7    75.7
    check_clock: pass
    pass  macros: 13 compared, 0 differ
    pass  supply: VDD 31619 boxes, VSS 32099 boxes, 0 differ
    pass  stream pins: 155 of 155 on the north edge, 0 out of the base's order
    pass  other pins: 277 compared, 0 differ

  The latest ``clk`` register at SS is 1.0 ps later than the base's and
  the skew 1.0 ps larger; every other figure is within 0.2 ps.

* ``tests/eco_frozen/run.sh`` on this base and ECO: the good pair passes
  and each of the seven bad copies fails on its item (``macro_site``,
  ``macro_orient``, ``vdd_removed``, ``vdd_shifted``, ``swap``, ``east``,
  ``other_pin``), so the frozen check was seen to fail on real routed
  data as well as on the placed test pair of commit 845b3c8.

Against release 1.1.1
---------------------

=========================================  =================  =================  =================  =================
Figure                                     1.1.1 base         1.2 base           1.1.1 I/O ECO      1.2 I/O ECO
=========================================  =================  =================  =================  =================
sign-off under the release bars            PASS (28)          PASS (29)          PASS (29)          PASS (30)
setup at SS, function mode                 +104.4 ps          +52.4 ps           +104.7 ps          +52.4 ps
hold, worst                                +0.6 ps            +4.7 ps            +1.1 ps            +4.5 ps
power at TT on the workload                70.56 mW           70.53 mW           70.61 mW           70.58 mW
cell area                                  7,377.2 um2        7,392.4 um2        7,383.9 um2        7,398.7 um2
wire length                                301,214 um         301,106 um         309,607 um         309,517 um
register skew of clk at SS (check-clock)   70.3 ps            75.7 ps            71.8 ps            76.7 ps
hold buffers (cell-report)                 1,434              1,719              1,434              1,719
placed cells, taps and fill left out       44,931             45,028             44,983             45,076
ECO cell changes                           none               none               252, 0.56%         250, 0.56%
routed repair rounds                       1                  3                  0                  0
held routing sessions                                                            5                  7
=========================================  =================  =================  =================  =================

The base passes 29 checks where release 1.1.1 passed 28: ``lock`` ran in
this clone and passed, and was not applicable in release 1.1.1's.

Layout pictures, drawn by ``scripts/image.py`` from each revision's DEF:
``runs/img/release-1.2-base.png`` and ``runs/img/release-1.2-eco.png``.

.. image:: img/release-1.2-eco.png
   :width: 480

Decision
--------

Both revisions pass sign-off under the release bars on one build of the
base from an empty folder, and every own check passes. These are hand
runs, though. The base comes from commit fdd8fe7 and the I/O ECO from
commit 34f6486, and the sign-off runs and the ECO's own checks were
started by hand, so no single ``make signoff`` covers them and they are
not the release's sign-off. The figures were recorded here (commit 7465210). Run
release-1.2-2 is the release run: one ``make signoff`` at one commit.

Hand-off views
--------------

``make views VIEW_THREADS=4 THREADS=4`` in the clone at e8cee60 wrote
both revisions' views in 219 seconds (base 110 s, ECO 109 s). Every
corner's model matched the timer on 387 ports (41 have no path), and the
read-back at TT gave the sign-off slacks::

    views: read back TT function mode, worst setup 338.4 ps, worst hold 6.5 ps     (base)
    views: read back TT function mode, worst setup 276.7 ps, worst hold 6.0 ps     (ECO)

Clock tree paths to the port registers and the spread of the outputs:
base SS 236.6 to 341.9 ps (spread 39.1 ps), TT 179.0 to 264.4 ps (23.3),
FF 146.5 to 222.3 ps (17.5); ECO SS 236.6 to 342.8 ps (46.7), TT 179.0
to 264.4 ps (24.8), FF 146.5 to 222.3 ps (20.3).

Continuous integration
----------------------

``.ci/run`` in a clean clone of e8cee60 (the ECO's commit with the frozen
check and its bad-input builder) with an empty environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/ci-home THREADS=4``)
ran for 9 minutes 47 seconds beside the ECO's sign-off and the views, and
ended with ``CI PASS``.

Weaknesses
----------

* The base's routed repair needed all three of its rounds: each round
  routes every signal wire again, and round 2's 24 changed nets came back
  with 59 pins over the slew limit on one net. A fourth miss would have
  failed the stage.
* The held routing round of the ECO took seven sessions; its cap is now
  ten. In the 1 GHz build g1-4 the same round left one marker on the same
  two nets in two sessions running (run g1-4).
* ``registers.transfer_bytes[1]``'s next state rests on 64 random runs of
  20,000 cycles in sign-off's ``rtl`` check of both revisions, not on a
  proof (run rtl-1).
* Coverage misses the parser's code 6 branches in ``ACCEPT`` (TLAST on a
  last count beat that is not the block's last) and in ``PAYLOAD``.
* ``make signoff`` cannot pass ``--release`` and ``--record`` together,
  so a release after a change that moves the figures takes sign-off runs
  outside the Makefile, as here.
* The frozen check compares macros, supply wires and pins; the keep-out
  is held by ``check-routed`` on the ECO, not compared with the base.
