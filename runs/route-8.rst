route-8: the fixes of runs route-6 and route-7 in the flow, make signoff of commit 0f20375
==========================================================================================

Commit 0f20375 puts into the flow the two changes that runs route-6 and
route-7 tried on their own:

- the hold sessions before routing (``14_hold`` to
  ``15_route_hold_shift``) take the routed repair's timing set-up,
  ``flow/timing_session.tcl``: the run-time sequential libraries of
  ``flow/icg_liberty.py``, in which a clock gate passes the clock with its
  test enable held at 1, and the SDC read once the parasitics are
  estimated;
- every reroute (``flow/reroute.tcl``, used by the routed repair and by the
  I/O ECO's pin stage) repairs slew and capacitance on its own global
  route, with 10% margins, before its detailed route, with the clock nets
  and their drivers held.

What was run
------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
commit 0f20375, pinned to 8 cores (0 to 7), with the run of route-9 and
then route-10 on the other seven. The clone's build folder was not empty:
it held the stages 1 to 17 of run route-6, which ran the same scripts at
``THREADS=8`` from commit 745015c and its patch. ``make`` compares each
stage's inputs by content (``flow/stage.sh``) and found stages 2 to 17 up
to date; it ran synthesis again, whose database came out the same, since
stage 2 did not run again. Stages 1 to 13 are those that the release-1.0
run built from an empty folder and matched byte for byte with route-5.
So stages 14 to 17 of this release were built once, in run route-6, and not
rebuilt from an empty folder.

Routed repair
-------------

The check pass on ``17_final`` and the hold sessions were those of
route-6 and route-7 (the same input and scripts)::

    check shift FF before: hold worst -0.4 ps, 1 endpoints below zero; setup worst 6693.6 ps
    func SS: cells added 2;  func TT: cells added 2;  func FF: cells added 30
    shift SS, TT, FF: no repair (worst 10.8, 10.6, 10.0 ps)
    == routing round, 68 nets

On the routing round's global route::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    slew repair on the new global route: 2 cells added or resized

The detailed route ended with 18,834, 2,648, 2,091, 118, 8 and 0
violations after its passes, in 1 hour 29 minutes (peak 21.2 GB), and the
stage in 6,291 s. Its database, DEF and netlist are byte for byte those of
run route-7, which ran the same scripts with ``THREADS=4`` (``cmp``), and
its GDS equals route-7's record by record without the header dates
(``scripts/gds_compare.py``). So on this block the detailed route came out
the same at 4 and 8 threads, and the layout is that of route-7's picture
(``img/route-7.png``).

Base sign-off
-------------

::

    PASS  electrical   13 of 13 items passed, 432 s
    PASS  slack        36 of 36 items passed, 438 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ansd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check reads N/A in the clone, which has no locked copy beside it;
in the repository it passes (``signoff lock``). The figures are route-7's:

===========================  ====================  ====================
Figure                       release 1.0           release 1.1
                             (route-5)             (route-8)
===========================  ====================  ====================
setup func SS / TT / FF      +85.2 / +309.7 /      +91.9 / +335.6 /
                             +385.0 ps             +403.7 ps
hold func SS / TT / FF       +14.5 / +12.2 /       +9.9 / +7.1 / +4.8 ps
                             +4.3 ps
hold shift SS / TT / FF      +14.5 / +12.2 /       +8.9 / +7.1 / +5.1 ps
                             +4.3 ps
worst signal slew            304.5 ps at SS        314.1 ps at FF
                                                   (``_61561_/B``)
clock slew at TT             44.0 ps               45.1 ps
port skew, clock skew        50.3, 109.4 ps        46.5, 108.6 ps
IR drop                      0.54% (3.76 mV)       0.54% (3.76 mV)
DRC judged, stock markers    0, 29,064             0, 29,160
power (workload at TT)       70.9 mW               70.95 mW
placed cells, hold buffers   49,721, 4,272         49,751, 4,300
===========================  ====================  ====================

Setup at SS is +91.9 ps, above the +88.6 ps of run route-1 that the
closure asked to keep.

Own checks in ``make signoff``, on the final database: floorplan, reset,
routed (585 of 49,751 cells SLVT, 1.18%), clock and scan all pass.
``make cell-report``: 49,751 placed cells, 45,451 without hold buffers,
40,709 also without tree and repair cells. The clock check reads a
register skew of 118.3, 97.6 and 85.6 ps at SS, TT and FF (119.5, 99.0
and 85.8 ps in release 1.0) and macro leads of 31.5 to 75.6 ps at SS. The
scan shift passed all 16 chains on the final netlist.

``runs/signoff.csv`` was renewed from this database with a whole
``signoff run signoff/ansd.toml --record -j 6`` in the clone (SIGNOFF PASS,
27 passed, the record written and not compared). ``make views-base`` in
the clone passed in 184 s: the read-back gives TT setup +335.6 ps and
hold +7.1 ps.

I/O ECO revision
----------------

The ECO's pin stage (``io_eco_pins``) moved the output stream's pins to
the north edge and repaired the stream paths as in run eco-2::

    [INFO RSZ-0034] Found 57 slew violations.
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 50 buffers in 30 nets.

and its reroute's new slew repair found nothing on its global route
(``slew repair on the new global route: 0 cells added or resized``). Its
detailed route ended with 0 violations; the stage took 6,583 s beside the
base's sign-off. The ECO's routed repair (``io_eco``), unlike eco-2's,
found hold below zero on the ECO's wires::

    check func FF before: hold worst -1.6 ps, 1 endpoints below zero; setup worst 359.0 ps
    check shift FF before: hold worst -2.8 ps, 1 endpoints below zero; setup worst 6694.1 ps
    func SS: cells added 1;  func FF: cells added 32;  shift FF: cells added 2

so it routes every signal wire again: the fourth detailed route of ``make
signoff``.

The ECO's reroute added no slew buffer on its global route; its detailed
route ended with 18,722, 2,481, 1,828, 114, 14, 1, 1 and 0 violations in
1 hour 17 minutes (peak 20.8 GB), and the stage took 5,501 s. Then::

    SIGNOFF PASS ansd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    added        85, first hold9099, hold9100, hold9101
    removed       0
    resized      45, first _40251_, _40252_, _40253_
    moved       155, first input4122, output4300, output4301
    pass  285 of 49452 standard cells changed, 0.58%, limit 4.0%

===========================  ====================  ====================
Figure                       eco-2 (release 1.0)   route-8 ECO
===========================  ====================  ====================
setup func SS / TT / FF      +88.2 / +310.0 /      +94.5 / +309.4 /
                             +357.0 ps (check)     +356.5 ps
hold func and shift,         +14.3 / +13.9 /       +15.8 / +14.8 /
SS / TT / FF                 +4.6 ps (func)        +8.2 ps (both modes)
worst signal slew            not recorded here     297.2 ps at SS
                                                   (``place3499/A``)
clock slew at TT             44.7 ps               45.2 ps
port skew, clock skew        not recorded here     45.8, 105.5 ps
IR drop                      0.54% (3.77 mV)       0.54% (3.77 mV)
DRC judged, stock markers    0                     0, 28,373
power (workload at TT)       71.0 mW               71.0 mW
placed cells, hold buffers   49,771, 4,272         49,836, 4,335
cells changed                250, 0.51%            285, 0.58%
===========================  ====================  ====================

``make views-eco`` in the clone passed in 219 s. The ECO's ``--record``
run was stopped before its end to give the release run's ECO sign-off
the other cores, so the ECO rows of ``runs/signoff.csv`` are still
eco-2's; the release run's record check found the new figures within 2%
of them. The ECO's own routed, clock and scan checks are not part of
``make signoff``; run by hand in the clone
afterwards on ``build/eco/io_eco.odb``, they passed: routed (593 of 49,836
cells SLVT, 1.19%), clock (register skew 115.6, 96.2 and 83.7 ps at SS,
TT and FF) and the scan shift of its netlist (16 chains).

.. image:: img/route-8-eco.png
   :width: 480

The ECO's layout: the output stream's pins (green) on the north edge.

What it does not show
---------------------

- The slew margin is thin: ``_61561_/B`` is 5.9 ps inside the limit at FF.
  The repair works on global-route parasitics and does not foresee what
  the detailed route makes of a net. A 20% margin stopped the resizer in
  run route-9, and its fix (route-10) did not finish.
- Stages 14 to 17 were not rebuilt from an empty build folder (see
  above), so this run is not a release run; release 1.0 stays the release.
- The ECO rows of ``runs/signoff.csv`` were not renewed (see above).
