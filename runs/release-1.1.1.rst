release-1.1.1: the release run of release 1.1.1
================================================

Release 1.1 (run release-1.1, commit fe71ec5) signed off both revisions
but left one own check failing: ``make check-eco`` found the I/O ECO's
latest ``clk`` register 2.5 ps later at SS and 4.9 ps earlier at FF than
the base's, against a 2 ps tolerance. The held routing round of run
eco-held-1 met that comparison on release 1.1's base database and became
main's default at commit fc9858e. This run builds both revisions of main
from an empty folder in one command, so that the held round is part of a
release. The base revision's flow is release 1.1's; only the I/O ECO's
routing round differs.

Command
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
main at commit 7091c9b, with ``build/`` linked to an empty folder on a
machine whose ``/var/cache`` was empty, started at 19:31:50 and left alone
to its end at 22:57:25: **3 hours 25 minutes 35 seconds (12,335 s),
exit status 0**. The checkout did not move, and both sign-off runs are the
Makefile's own ``--release`` runs (base ``-j 6``, ECO ``-j 8``). Peak
memory was not measured. A continuous-integration run
(``.ci/run``, ``THREADS=4``, below) shared the machine for its first 19
minutes.

Stage times, 8 threads:

==============================================  ==========  =====================
Stage                                           Seconds     release 1.1 (seconds)
==============================================  ==========  =====================
``1_synth``                                     91          89
``2_floorplan`` to ``11_repair``                364         460
``12_cts``                                      1,856       2,006
``12_restitch`` to ``15_route_hold_shift``      454         506
``16_route``                                    1,751       2,077
``17_final``                                    17          20
``18_route_repair`` (one round)                 3,814       3,610
``18_route_repair_gds``                         14          9
base GDS written after                          8,362       8,690
``io_eco_pins`` (held round, 5 sessions)        1,811       2,033 (full round)
``io_eco`` (routed repair)                      463         3,331
``io_eco_gds``                                  13          9
whole command                                   12,335      15,643
==============================================  ==========  =====================

The ECO's GDS was written at 22:29:23; its sign-off, the cell-change
check and ``make check-eco`` took the remaining 28 minutes.

Base revision
-------------

The base revision rebuilt to release 1.1's. The routed repair's report
(``18_route_repair.rpt``) has every line that release 1.1's record
quotes: a first check at -1.3 ps on two endpoints at FF, one round of
102 hold buffers (1 at SS, 2 at TT, 99 at FF), and the second check
below. Its slew session at SS added one cell (``round 1 slew SS: cells
added 1``), where release 1.1's record, quoting the TT and FF sessions,
says the slew sessions changed no cell; both runs end with the same cell
counts (repair 1,949, placed 44,931), so that record was incomplete
there. The second check::

    check1 func FF before: hold worst 1.3 ps, 0 endpoints below zero; setup worst 436.3 ps
    check1 shift FF before: hold worst 0.6 ps, 0 endpoints below zero; setup worst 6729.4 ps
    check1 slew SS checked: max slew 315.7 ps against 320.0 ps (1.3% left), ... 0 slew and 0 capacitance violations; hold worst 10.8 ps
    check1: no hold slack below zero and no pin over its limit; the database of routing round 1 is the stage's

Sign-off (the Makefile's ``signoff run signoff/ansd.toml --release -j 6``)::

    PASS  clocks       13 of 13 items passed, 521 s
    PASS  rtl          7 of 7 items passed, 1634 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42768 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7377.2
      wire_length_um=3.0121e+05 power_mw=70.559 period_ns=1.176 setup_slack_ns=0.1044 hold_slack_ns=0.000567
      timed_endpoints=48974 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone; ``signoff lock`` in the
project's working checkout passes. Every figure equals release 1.1's
base: setup +104.4 ps at SS (``lanes[5].fifo.read_pointer[0]`` to
``lanes[5].decoder.window[28]`` D), hold +0.6 ps in shift mode at FF
(``scan_in[14]`` to ``builder.table_write_enable[10]`` SI), 70.56 mW
(clock network 2.71 mW), 44,931 placed cells, 301,214 um of wire, clock
pin slew 45.0 ps at TT, worst signal slew 315.7 ps at SS, static drop
0.58% on ``VDD`` and 0.43% on ``VSS``. The layout picture drawn from this
run's DEF by ``scripts/image.py`` is byte for byte release 1.1's
``runs/img/release-1.1-base.png``.

Own checks, from the Makefile: ``check-floorplan`` (all targets met),
``check-reset``, ``check-routed`` (24 of 44,931 cells SLVT), the cell
report (hold 1,434, tree 840, repair 1,949, logic 40,322) and the scan
shift of the final netlist (16 chains in 1,011 cycles) pass, and
``make check-clock``::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        60    11384   298.4   338.8   368.8    70.3        72    320.2   335.5   344.5    24.3     49.7     81.4
    TT     pass        57    11384   224.8   252.4   282.4    57.6        72    243.3   252.9   259.0    15.7     30.9     58.7
    FF     pass        52    11384   181.3   203.6   237.3    56.0        72    199.1   205.6   210.3    11.2     20.8     45.9
    check_clock: pass

I/O ECO revision
----------------

The pin stage moved 155 pins, added 52 cells and resized 45
(``cells added 52 resized 45 moved 155``), and its held routing round
routed the changed nets with every other wire held::

    session 1: 1 violations, 1 markers; next session: 409 nets, of them held until now: _05173_; ...
    session 2: check of 409 new wires in 5 strips: 13 markers between new and held wires
    session 3: check of 26 new wires in 5 strips: 9 markers between new and held wires
    session 4: check of 13 new wires in 5 strips: 4 markers between new and held wires
    session 5: check of 6 new wires in 2 strips: 0 markers between new and held wires
    routing round: 433 nets changed, 5 detailed routes, 0 violations, 1103 clock nets kept, 0 of them moved

The routed repair's first check found nothing to repair, so the stage kept
its input::

    check0 func FF before: hold worst 1.2 ps, 0 endpoints below zero; setup worst 327.8 ps
    check0 shift FF before: hold worst 1.1 ps, 0 endpoints below zero; setup worst 6736.5 ps
    check0 slew SS checked: max slew 315.7 ps against 320.0 ps (1.3% left), ... 0 slew and 0 capacitance violations; hold worst 9.5 ps
    check0: no hold slack below zero and no pin over its limit; no repair, the input is kept

Sign-off (the Makefile's ``signoff run signoff/ansd_eco.toml --release -j 8``)::

    PASS  clocks       13 of 13 items passed, 323 s
    PASS  rtl          7 of 7 items passed, 1240 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42768 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7383.9
      wire_length_um=3.0961e+05 power_mw=70.608 period_ns=1.176 setup_slack_ns=0.10468 hold_slack_ns=0.001071
      timed_endpoints=48974 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Worst setup at SS: ``lanes[5].fifo.read_pointer[0]`` to
``lanes[5].decoder.window[28]`` D, +104.7 ps. Hold: +9.5, +7.9 and +1.2 ps
in function mode at SS, TT and FF, +10.6, +7.9 and +1.1 ps in shift mode;
the worst is ``scan_in[14]`` to ``builder.table_write_enable[10]`` SI in
shift mode at FF, as in the base. Output setup at SS +181.2 ps
(``m_axis_tdata[61]``), setup at TT and FF +279.2 ps and more. Clock pin
slew at TT 45.0 ps; worst signal slew 315.7 ps at SS, the base's pin
``builder.table_write_enable[11]`` D, whose wires the held round keeps
(release 1.1's full round had moved it, to 272.6 ps). Power 70.61 mW,
clock network 2.72 mW; static drop 0.58% and 0.43%, as in the base.

Then the Makefile's own checks of the ECO:

* ``make check-eco-changes``::

    added        52, first load_slew6358, wire6359, wire6360
    removed       0
    resized      45, first _40251_, _40252_, _40253_
    moved       155, first hold6225, output4300, output4301
    pass  252 of 44632 standard cells changed, 0.56%, limit 4.0%

* ``make check-eco``: routed (33 of 44,983 cells SLVT, 0.07%; every one of
  45,681 signal nets wired), the cell report (hold 1,434, tree 840, repair
  2,001, 44,983 placed), the scan shift of the ECO netlist (16 chains in
  1,011 cycles) and the clock check pass, the comparison with the base
  included::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        62    11384   298.4   339.2   370.2    71.8        72    320.2   335.5   344.5    24.3     50.0     81.7
    TT     pass        60    11384   224.8   252.6   282.4    57.6        72    243.3   252.9   259.0    15.7     31.2     58.9
    FF     pass        66    11384   181.3   203.8   237.3    56.0        72    199.1   205.6   210.3    11.2     21.0     46.1

    against build/check_clock/summary.txt, tolerance 2 ps
    SS  clk_max      370.2   368.8
    SS  clk_skew      71.8    70.3
    check_clock: pass

  Every other figure of both clocks at SS, TT and FF is within 0.4 ps of
  the base's; the latest ``clk`` register at SS is 1.4 ps later and the
  skew 1.5 ps larger. Release 1.1's ECO moved them by 2.5 ps at SS and
  4.9 ps at FF.

These are run eco-held-1's figures for the held round on release 1.1's
base, to the last digit that the tools print: the same markers per
session (13, 9, 4, 0), the same 433 nets, the same sign-off figures and
cell counts, and the same clock table. Its layout picture drawn by
``scripts/image.py`` from ``io_eco.def`` is byte for byte
``runs/img/eco-held-1.png``; it is committed as
``runs/img/release-1.1.1-eco.png``.

Content of the final files, for later rebuilds to compare with (SHA-256;
the GDS files carry dates)::

    a6edbb4488c2f4de7436d902fa39e6acbfb2c1e77c523d507a8a1f3ab383f918 flow/18_route_repair.def
    c1aff643c1ba27496e326c278367e61bea86002765e52bfba46a0ff9f7e86d69 flow/18_route_repair.v
    8b1c147362fc0f2201f8bef1d4ed1d6aab46abf6574cceed4f8659f77163f366 eco/io_eco.def
    5ca237a374cb5cde41dcbc7e8f138798e19fa197fa5a73e117432908f378c493 eco/io_eco.v

Non-default rule spacing
~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/ndr_spacing.py`` (run ndr-1) on this run's ECO against its
base, one thread, 40 s::

    ndr spacing: DB build/eco/io_eco.odb: NDR nets 10, shapes 462606 (NDR 533, nets read 45681), pairs below rule 23 (of them touching re-routed nets 0, on tapered NDR shapes 23), closest 18 nm
    ndr spacing: nets of DB whose shapes differ from BASE or are not in it 433 (in NETS 6 of 6)
    ndr spacing: pairs in DB not in BASE 0 (other net changed 0, in NETS 0), pairs in BASE not in DB 0

The held round adds no wire closer to a clock root net than its rule
allows; the 23 pairs are the base's, at the root nets' tapered pin access.

Against release 1.1
-------------------

=========================================  =================  =================  =================  =================
Figure                                     1.1 base           1.1.1 base         1.1 I/O ECO        1.1.1 I/O ECO
=========================================  =================  =================  =================  =================
sign-off under the release bars            PASS (28)          PASS (28)          PASS (29)          PASS (29)
setup at SS, function mode                 +104.4 ps          +104.4 ps          +104.3 ps          +104.7 ps
hold, worst                                +0.6 ps            +0.6 ps            +3.4 ps            +1.1 ps
power at TT on the workload                70.56 mW           70.56 mW           70.60 mW           70.61 mW
cell area                                  7,377.2 um2        7,377.2 um2        7,387.9 um2        7,383.9 um2
wire length                                301,214 um         301,214 um         309,221 um         309,607 um
register skew of clk at SS (check-clock)   70.3 ps            70.3 ps            73.3 ps            71.8 ps
latest clk register against the base       base               base               +2.5 ps SS,        +1.4 ps SS,
                                                                                 -4.9 ps FF         0.0 ps FF
hold buffers (cell-report)                 1,434              1,434              1,482              1,434
placed cells, taps and fill left out       44,931             44,931             45,032             44,983
ECO cell changes                           none               none               301, 0.67%         252, 0.56%
worst signal slew (sign-off)               315.7 ps SS        315.7 ps SS        272.6 ps SS        315.7 ps SS
own checks                                 pass               pass               clock comparison   pass
                                                                                 fails
ECO pins and routed repair                                                       5,364 s            2,274 s
whole command, 8 threads                   4 h 21 min         3 h 26 min
=========================================  =================  =================  =================  =================

Decision
--------

Both revisions sign off under the release bars from one command on an
empty folder, every own check passes, and the command's exit status is 0.
This run is release 1.1.1. Its base revision is release 1.1's, figure for
figure; its I/O ECO revision is the held round's, whose clock stays within
2 ps of the base's. Release 1.1 (``v1.1``) and release 1.0 (``v1.0``)
stay buildable from their own checkouts.

Hand-off views and record
-------------------------

After the release run, in the release run's clone, ``make views
VIEW_THREADS=4 THREADS=4`` wrote both revisions' views in 6 minutes 53
seconds (base 205 s, ECO 208 s; 1.4 GB peak). Every corner's model
matched the timer on 387 ports (41 ports have no path), and the read-back
at TT gave the sign-off slacks::

    views: read back TT function mode, worst setup 341.2 ps, worst hold 8.4 ps     (base)
    views: read back TT function mode, worst setup 279.2 ps, worst hold 7.9 ps     (ECO)

Clock tree paths to the port registers and the spread of the outputs:
base SS 227.1 to 338.1 ps (spread 40.0 ps), TT 172.2 to 260.6 ps (23.2),
FF 141.1 to 220.2 ps (18.3), release 1.1's figures; ECO SS 227.1 to
339.5 ps (48.0), TT 172.2 to 260.6 ps (24.6), FF 141.1 to 220.2 ps
(19.3).

The ECO's rows of ``runs/signoff.csv`` were renewed from this run's ECO
database by ``signoff run signoff/ansd_eco.toml --record -D
base=build/flow/18_route_repair.odb -D eco=build/eco -j 6``, in a second
clone of 7091c9b linked to the same build folder, started once the ECO's
GDS was written and run beside the Makefile's ECO sign-off (27 minutes
48 seconds, 8.3 GB peak)::

    figures: ... cell_area_um2=7383.9 wire_length_um=3.0961e+05 power_mw=70.608 ... setup_slack_ns=0.10468 hold_slack_ns=0.001071 ...
    SIGNOFF PASS ansd_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Its figures equal the release run's own ECO sign-off. The base's rows stay
release 1.1's, which this run's base sign-off reproduced to the digits
that it prints. The release run's own ``record`` checks compared both
revisions with the rows before this renewal (the ECO's from release 1.1)
and passed.

Continuous integration
----------------------

``.ci/run`` in a clean clone of 7091c9b with an empty environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/ci-home THREADS=4``)
ran from 19:32:01 to 19:50:53, 18 minutes 52 seconds, beside this run's
first stages, and ended with ``CI PASS``.

Weaknesses
----------

* The worst signal slew of both revisions is 315.7 ps at SS, 1.3% under
  the limit, on ``builder.table_write_enable[11]`` D. The routed repair
  starts a round only on a miss, and the held ECO round keeps that wire.
* The worst hold of both revisions is about +1 ps at FF, from
  ``scan_in[14]`` into the first flop of chain 14 (+0.6 ps base, +1.1 ps
  ECO, shift mode): the routed repair's 5 ps margin applies to the paths
  it repairs, not to every path.
* ``registers.transfer_bytes[1]``'s next state rests on 64 random runs of
  20,000 cycles in sign-off's ``rtl`` check of both revisions, not on a
  proof (run rtl-1).
* The held round's checks and ``scripts/ndr_spacing.py`` compare routed
  wires only; the sign-off deck ran on 59 of the die's 294 windows.
