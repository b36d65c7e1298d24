release-1.2-2: the release run of release 1.2
=============================================

The requirements (Verification and sign-off) call a design signed off
when one ``make signoff`` from a clean checkout rebuilds every level to
GDS, ECOs included, and gives SIGNOFF PASS at every level with the own
scripts passing. Release 1.2's figures (run release-1.2) came from hand
runs: the base was built at commit fdd8fe7 and the I/O ECO at 34f6486,
the sign-off runs were started outside the Makefile, and ``make check-eco``
was run by hand. This run is the one command at one commit. It changes
no RTL, constraint or flow file.

Command
-------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
main at commit 4a05da9, with ``build/`` linked to an empty folder
(``/var/cache/rel12-build``, made for this run), started at 19:03:49 and
left alone to its end at 22:56:49: **3 hours 53 minutes (13,980 s),
exit status 0**. The checkout did not move, and both sign-off runs are
the Makefile's own ``--release`` runs (base ``-j 6``, ECO ``-j 6``).
``runs/signoff.csv`` was not changed before the run, since its rows
(commit 7465210) came from the same RTL and a flow that differs only in
the held round's session cap. A continuous-integration run
(``.ci/run``, ``THREADS=4``) shared the machine for the first 10 minutes.

Stage times, 8 threads:

==============================================  ==========  ==========================
Stage                                           Seconds     release-1.2 (seconds)
==============================================  ==========  ==========================
``1_synth``                                     54          66
``2_floorplan`` to ``11_repair``                224         248
``12_cts``                                      1,059       1,262
``12_restitch`` to ``15_route_hold_shift``      327         389
``16_route``                                    1,387       1,513
``17_final``                                    10          11
``18_route_repair`` (three rounds)              7,195       8,194
``18_route_repair_gds``                         7           n/a
base GDS written after                          10,257      11,697
``io_eco_pins`` (held round, seven sessions)    1,961       2,170
``io_eco`` (routed repair)                      343         313
==============================================  ==========  ==========================

Release-1.2's times were taken beside a 1 GHz build on 4 threads.

Same databases as run release-1.2
---------------------------------

The flow gave the same result as the hand runs at every stage. Every
stage report from ``1_synth`` to ``17_final`` equals run release-1.2's
byte for byte, and so do the base's final DEF and netlist
(``18_route_repair.def`` and ``.v``, MD5 90d18790... and 583b5bf3...)
and the ECO's (``io_eco.def`` and ``.v``, MD5 08983d96... and
17e4b990...). The base's routed repair again took three rounds (268, 24
and 6 nets changed), and the ECO's held round again took seven sessions
(4, 1, 16, 11, 7, 1 and 0 markers). The held round's scripts, which are
inputs of the base's routed repair, changed at 34f6486, so that stage
ran again here; at 850 MHz its rounds are full routes and do not use the
held round, and the result is the same.

Sign-off
--------

Base, ``signoff run signoff/ansd.toml --release -D flow=build/flow -j 6``
inside the Makefile, 17 minutes beside the ECO's build::

    PASS  drc          3 of 3 items passed, 962 s
            note: 28452 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  rtl          7 of 7 items passed, 1032 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42508 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7392.4
      wire_length_um=3.0111e+05 power_mw=70.535 period_ns=1.176 setup_slack_ns=0.052394 hold_slack_ns=0.004749
      timed_endpoints=49004 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

I/O ECO::

    PASS  frozen       4 of 4 items passed, 142 s
    PASS  clocks       13 of 13 items passed, 327 s
    PASS  drc          3 of 3 items passed, 1087 s
    PASS  rtl          7 of 7 items passed, 1157 s
            note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])
    PASS  record       15 of 15 items passed, 0 s
    figures: bench_sustained_pct=86.55 synth_cells=42508 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7398.7
      wire_length_um=3.0952e+05 power_mw=70.584 period_ns=1.176 setup_slack_ns=0.052368 hold_slack_ns=0.004527
      timed_endpoints=49004 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run release-1.2's, so the ``record`` check passes on
the rows of commit 7465210 in both revisions.

Own checks
----------

From the Makefile's log, on the base: ``check-floorplan`` (all targets
met), ``check-reset``, ``check-routed`` (43 of 45,028 cells SLVT, 0.10%),
``check-clock``, the cell report (hold 1,719, tree 883, repair 1,962,
logic 40,078; 45,028 placed) and the scan shift of the final netlist
(16 chains in 1,011 cycles)::

    clock clk corner SS registers 11384 insertion_min 299.8 mean 345.6 max 375.5 skew 75.7
    check_clock: pass
    scan_shift: PASS

On the ECO, ``make check-eco-changes`` and ``make check-eco`` with its
frozen check::

    pass  250 of 44729 standard cells changed, 0.56%, limit 4.0%
    pass  slvt_share: 49 of 45076 standard cells are SLVT, 0.11%, limit 28%
    check_routed: all targets met
    SS  clk_max      376.5   375.5
    SS  clk_skew      76.7    75.7
    check_clock: pass
    scan_shift: PASS
    pass  macros: 13 compared, 0 differ
    pass  supply: VDD 31619 boxes, VSS 32099 boxes, 0 differ
    pass  stream pins: 155 of 155 on the north edge, 0 out of the base's order
    pass  other pins: 277 compared, 0 differ

Closing lines
-------------

The last lines of the command's output::

    pass  macros: 13 compared, 0 differ
    pass  supply: VDD 31619 boxes, VSS 32099 boxes, 0 differ
    pass  stream pins: 155 of 155 on the north edge, 0 out of the base's order
    pass  other pins: 277 compared, 0 differ

    real	232m59.679s
    EXIT 0

``EXIT`` is the exit status of ``make``, printed by the shell that
started it.

Hand-off views and CI
---------------------

``make views VIEW_THREADS=4`` in the same clone after the run wrote the
base revision's views in 114 s and the ECO revision's in 111 s (3 min
45 s in all). Every corner's model matched the timer on 387 ports (41
have no path), and the read-back at TT gave the sign-off slacks::

    views: read back TT function mode, worst setup 338.4 ps, worst hold 6.5 ps     (base)
    views: read back TT function mode, worst setup 276.7 ps, worst hold 6.0 ps     (ECO)

Clock tree paths to the port registers are those of run release-1.2
(base SS 236.6 to 341.9 ps, ECO SS 236.6 to 342.8 ps).

``.ci/run`` in a clean clone of 4a05da9 with an empty environment
(``env -i PATH=/usr/local/bin:/usr/bin:/bin HOME=/tmp/ci33-home
THREADS=4``) ran for 10 minutes 19 seconds beside the first stages of
this run and ended with ``CI PASS``.

Layout pictures, drawn by ``scripts/image.py`` from each revision's DEF:
``runs/img/release-1.2-base.png`` and ``runs/img/release-1.2-eco.png``.
Both DEF files equal run release-1.2's, so the pictures are unchanged.

.. image:: img/release-1.2-base.png
   :width: 480

Decision
--------

Both revisions are signed off by one ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` at commit 4a05da9: SIGNOFF PASS under the
release bars for the base (29 passed) and the I/O ECO (30 passed), every
own check passing inside the target, ``make check-eco`` with its frozen
check included, and exit status 0. Nothing stands in ``signoff/pending``.
This is release 1.2, built from 4a05da9 with the figures recorded in
commit 7465210.

Weaknesses
----------

* The base's routed repair converges only on its last allowed round
  (three), in this run as in run release-1.2. Each round routes every
  signal wire again, so a change upstream that moves one repair can leave
  a fourth miss and fail the stage.
* The ECO's held routing round needs seven of its ten sessions.
* ``registers.transfer_bytes[1]``'s next state rests on 64 random runs of
  20,000 cycles in sign-off's ``rtl`` check of both revisions, not on a
  proof (run rtl-1).
* Coverage misses the parser's code 6 branches in ``ACCEPT`` and
  ``PAYLOAD``.
* A release after a change that moves the recorded figures still takes
  a ``--record`` run of each revision outside the Makefile before the
  release run, because the command refuses ``--release`` with
  ``--record``.
