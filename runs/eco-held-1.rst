eco-held-1: the I/O ECO routed with every unchanged wire held
=============================================================

The fourth attempt at the ECO's clock comparison (``eco-clock-wires``):
the ECO's routing rounds route only the changed nets, while every other
net, the frozen clock tree's included, keeps its wires exactly. Trials on
the release 1.1 base database, then the ECO stages rebuilt on that same
database by successive commits from 89bea82 to ed9e05b (verification
builds, not releases), and a rebuild of the base. It met the clock
comparison and missed sign-off; main keeps the round as an option
(``ECO_ROUTE_ROUND=held``, commit d1ee602) and release 1.1's round as the
default.

Cause
-----

In release 1.1 the ECO's routing rounds removed every signal wire and
routed them all again around the kept clock wires (``flow/reroute.tcl``).
Each clock net's wires stayed, but its neighbours changed all over the
die, and with them its coupling: ``make check-eco`` found the latest
``clk`` register 2.5 ps later at SS and 4.9 ps earlier at FF, against a
2 ps tolerance (run release-1.1, release run). That round's own report
also says ``1103 clock nets kept, 8 of them moved``: the detailed router
routed eight of the clock nets that it had been given as kept. The
router moves any regular net near the ones it routes, whatever its wire
type or ``dont_touch``; only special nets stay as they are. Routing only
the changed nets over the kept signal wires did not converge in run
reroute-1 (DRT-1231 on untouched nets, shorts left).

Method
------

``flow/reroute_held.tcl`` replaces ``flow/reroute.tcl`` in the ECO's two
routing rounds (the pin stage ``flow/io_eco.tcl``, and the routed repair
when it runs with ``ROUTE_ROUND=held``). It removes the wires and guides
of the changed nets, writes the database, and starts a scratch session,
``flow/held_route.py`` (``openroad -python``), which:

* turns every routed net outside the changed ones into a special net whose
  special wires have the shapes of its wire, read from the wire's opcodes
  as odb's shape iterator reads them; each shape is compared with
  ``dbWire::getShape`` at the same place, and the session stops on any
  difference (none on this block: 45,273 nets, 900,535 shapes);
* removes the access points stored from the base's pin access;
* runs ``global_route`` and ``detailed_route`` (12 passes at most) on the
  changed nets alone;
* writes each routed net's wire as encoder calls and raw opcodes.

The round's own session encodes the wires into its database, reads each
one back and compares it with the scratch session's opcodes, and runs the
router's checker over the new wires' extent in a fresh session
(``flow/held_check.tcl``, from commit 404b413), where the held nets are
regular wires again. When the route leaves violations, or the check finds
a marker between a new wire and a held one, every held net named (other
than a clock net, which stays held) joins the changed nets and the round
runs again, up to four sessions. At the end it checks that every other
net's wire is as it was before the round.

Trials
------

On the release 1.1 base database (run release-1.1, release run), at the
routing round of the ECO's pin stage: 155 pins moved, 52 cells added, 45
resized, 155 moved, 408 nets to route.

* Scratch session on the .odb, held nets' guides kept, ``pin_access``
  first: ``[ERROR DRT-0300] Preferred access point is not found``
  (pin_access), then ``[ERROR DRT-0218] Guide is not connected to design
  for net _28337_`` (detailed_route). Causes: the access points stored for
  the held nets' pins, and the held nets' guides. Fix: guides cleared, pin
  access left to the detailed router.
* Guides cleared: violations 1,003, 14, 5, 2, 2, 1, 1, 1; at the end of
  the route ``Signal 11 received`` in ``odb::dbITerm::setAccessPoint``,
  called from ``drt::io::Writer::updateDbAccessPoints``. Cause: the stored
  access points again. Fix: all removed before routing.
* Stored access points removed (285 s on 8 threads): 1,003, 14, 5, 2, 2,
  1, ... 1 after 12 passes, ``Short srcs: net:_05173_ net:net6360`` on
  M2. Cause: a held wire where a moved port buffer's pin is reached. Fix:
  the held net is routed again in a second session.
* The stage, first form: session 2 had 0 violations, then ``Wrong number
  or type of arguments for overloaded function 'dbWireEncoder_addPoint'``.
  Cause: the Tcl binding matches no integer to addPoint's property
  argument. Fix: the three-integer form, which is the extension (commit
  89bea82).

Verification build, first form (commit 89bea82)
-----------------------------------------------

A clone of commit 89bea82 with the release run's base database and its
``make check-clock`` summary copied into its build folder, and
``make -o route_repair io_eco_gds THREADS=8`` (the ``-o`` keeps the base's
routed repair, whose inputs changed in that commit only by the
``ROUTE_ROUND`` switch and the shared clock-net list, from running
again), then ``make signoff-eco THREADS=8 SIGNOFF_FLAGS=--release`` and
``make check-eco``.

Pin stage (``io_eco_pins``, 553 s; 2,033 s in the release 1.1 run):
session 1 routed 408 nets and left the short above; session 2 routed 409
nets (``_05173_`` added) with 0 violations in six passes (3 min 5 s of
detailed route, 6.2 GB peak). The round's report::

  held routing: 409 nets routed, 0 violations; 45591 other nets held, of them 1103 clock nets, 0 moved, 0 clock nets moved
  routing round: 409 nets changed, 2 detailed routes, 0 violations, 1103 clock nets kept, 0 of them moved

Routed repair (``io_eco``, 421 s; 3,331 s in the release 1.1 run): its
check pass found no hold slack below zero and no pin over its limit, so
the pin stage's database is the ECO's final one, with no routing round::

  check0 func FF before: hold worst 1.3 ps, 0 endpoints below zero; setup worst 320.3 ps
  check0 shift FF before: hold worst 1.2 ps, 0 endpoints below zero; setup worst 6736.7 ps
  check0 slew SS checked: max slew 315.7 ps against 320.0 ps (1.3% left), ...

``make check-eco`` passed, the clock comparison included (tolerance
2 ps; ECO against base, ps):

======  =================  =================  ================  =================
Corner  clk min            clk mean           clk max           clk skew
======  =================  =================  ================  =================
SS      298.4 / 298.4      339.2 / 338.8      369.9 / 368.8     71.5 / 70.3
TT      224.8 / 224.8      252.6 / 252.4      282.4 / 282.4     57.6 / 57.6
FF      181.3 / 181.3      203.7 / 203.6      237.3 / 237.3     56.0 / 56.0
======  =================  =================  ================  =================

Every ``axil_clk`` figure equals the base's to 0.1 ps. The routed check,
the cell report (1,434 hold buffers, the base's) and the scan shift of
the 16 chains pass, and ``make check-eco-changes`` counts 252 of 44,632
standard cells changed (0.56%).

Sign-off failed (``SIGNOFF FAIL ansd_eco: 27 passed; failed: routing,
drc``)::

  fail rules/Corner_Spacing/M2: 1 ... _05924_ and net4332 at 181.649 106.011 um
  fail rules/Corner_Spacing/M3: 42 ... _00006_ and net4344 at 157.527 111.445 um, ...
  fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (181.65, 106.01)
  fail rule/M3.S.6: 12 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (163.29, 94.60), ...

Each marker lies between a new wire and a held one. The router had
reported none: it does not hold its new wires to the corner spacing of
special wires. A check by the router's checker on the trial database with
the scratch session's wires encoded, in a fresh session, found 49
corner-spacing markers over the new wires' extent, against 7 there on the
base; the same checker in the scratch session, after the route and with
the held nets given back their wires, found none, since it keeps the view
of the design that it routed. Commit 404b413 therefore checks each
session's encoded wires in a session of its own (``flow/held_check.tcl``)
and routes again every held net that a marker between a new and a held
wire names.

Verification build, second form (commit 404b413)
------------------------------------------------

The same clone moved to commit 404b413 and the ECO stages built again
from the same base database. Session 1 routed 408 nets (365 s, beside the
release run's placement) and left the M2 short with ``_05173_``;
session 2 routed 409 nets with 0 violations, and the check of its wires in
a fresh session found 44 markers between new and held wires (43 corner
spacing, 1 end-of-line keep-out). Of these, five were corner-spacing
markers on M3 between a new wire and a clock net's wire
(``gated_clock_copy_204``, ``_226``, ``_233``, ``_234`` and
``packer.staging[5].bytes[2].byte_clock``), which the round would not
route again, so it stopped::

  session 2: check of 409 new wires over (147459 57153) (208011 139448): 44 markers between new and held wires
  Error: io_eco.tcl, 259 the markers in build/eco/io_eco_pins.held.check name clock nets, which stay held: gated_clock_copy_204 ...

Commit 8281db8 keeps the clock nets held and blocks, for the next
sessions, each such marker's box widened by 10 nm on the marker's layer
(an obstruction in the scratch session only), so that the router takes
the new wire elsewhere; the signal nets that markers name are routed
again as before.

Third form (commit 8281db8): sessions 1 and 2 as above, then the round
stopped on a name::

  session 2: 0 violations, 44 markers, held nets named: _00006_ ... {packer.staging[5].bytes[2].byte_clock}, keep-outs beside clock wires added: 4
  Error: io_eco.tcl, 259 a marker in build/eco/io_eco_pins.held.check names packer.staging[0].bytes[2].byte_gate.enable, which is not in the database

Commit 8281db8 had also taken the backslashes out of the reports' bus-bit
names, but the database holds them escaped (``packer.staging\[0\]...``),
so the name was not found, and the gated clock
``packer.staging[5].bytes[2].byte_clock`` was not seen as a clock net.
Commit 5513594 takes the names as they stand.

Fourth form (commit 5513594): session 1 as before (408 nets, the M2
short); session 2, 409 nets, 44 markers, 5 of them beside clock wires,
which became keep-outs; session 3 routed 445 nets (409 and the 36 held
nets named) with 0 violations, and its check found 29 markers with other
held nets; session 4 routed 473 nets with 0 violations in 408 s. Each
session routed every touched net again, so each met the router's blind
spot anew (44, then 29 markers), and the run was stopped in session 4's
check. Commit c01ac88 routes, after a check with markers, only the nets
that the markers name, on both sides, and holds every other wire, the
earlier sessions' new wires included, for up to six sessions.

Fifth form (commit c01ac88): sessions 1 and 2 as before; session 3 routed
the 74 nets that the 44 markers named (38 new and 36 held until then)
with 0 violations in 304 s, and its check, over one box around all of
them that now reached from x = 49.9 um to the east edge, was stopped by
the kernel::

  Out of memory: Killed process 29757 (openroad.bin) total-vm:28913864kB, anon-rss:28315288kB
  Error: io_eco.tcl, 259 the check session failed, see build/eco/io_eco_pins.held.3.check.log: child killed: kill signal

(the release run's detailed route held 18 GB beside it). Commit ed9e05b
checks 20 um strips around the new wires instead: two such strips took
40 s and 3.7 GB, and found the base's own markers there, the corner
marker at (150.827, 75.798) included.

Sixth form (commit ed9e05b): the strips held the check to 3 to 6 GB.
Sessions routed 408, 409, 74, 50 and 33 nets, and the checks found 47, 34
and 25 markers between the new wires and held ones, nearly all corner
spacing on M3: each session's new wires met the blind spot beside other
held wires. The run was stopped in session 5, since six sessions would
not reach zero at that rate.

What the markers are
~~~~~~~~~~~~~~~~~~~~

The shapes at three markers of the first form's database, read from the
wires (M3, database units of 1 nm):

=====================  ==========================================  ==========================================
Marker                 Held net's line end                         New net's shape
=====================  ==========================================  ==========================================
157.527, 111.445 um    ``_00006_``: wire to y 111438, VIA23 pad    ``net4344``: patch 111446 to 111451 below
                       to 111443, x 157536 to 157554               its VIA34 pad, x 157500 to 157518
153.927, 111.305 um    ``_00023_``: VIA23 pad from 111307          ``net6388``: patch 111293 to 111304 above
                                                                   its VIA34 pad
163.287, 94.600 um     ``gated_clock_copy_204``: VIA23 pad from    ``net4359``: patch 94589 to 94600 above
                       94603                                       its VIA34 pad
=====================  ==========================================  ==========================================

Each is the same case: the router's minimum-area patch on a new VIA34 pad
ends 3 nm short of a held VIA23 pad on the next track, 18 nm away, where
the technology's ``CORNERSPACING CONVEXCORNER WIDTH 0.0 SPACING 0.02`` on
M3 asks 20 nm on the larger axis. Against a special wire the router
neither avoids nor reports it.

Caps at held line ends
~~~~~~~~~~~~~~~~~~~~~~

Three forms of a cap, a special shape 20 nm long beyond each open line
end of a held wire and 2 nm wider than it on each side, meant to make the
router's spacing check keep new shapes off the next track there
(``runs/eco-held-1.patch`` holds the first against commit ed9e05b); the
last, on the held VIA23 pads alone, is main's held round from commit
4d65ae8:

====================================  =======================================================
Caps on                               Result
====================================  =======================================================
wire pieces' ends, M2 and M3          57,380 caps; session 1 as before (1,204, 52, 34, 3, 2,
                                      2, 1 ... 1); session 2's check 58 markers; session 3
                                      (92 nets) left 14 violations; stopped in session 4
wire and via shapes' ends, M2 and M3  3,698, 537, 398 violations after three passes of
                                      session 1: the caps on M2 pads close the pins' access;
                                      stopped
wire and via shapes' ends, M3 alone   284,676 caps; 2,823, 434, 307 violations after three
                                      passes of session 1 (1,003, 14, 5 without caps);
                                      stopped
VIA23 pads' ends, M3 alone            226,636 caps; session 1: 2,610, 512, 378, 21, 1 ... 1
                                      (the M2 short); checks after sessions 2, 3 and 4: 13,
                                      9 and 4 markers (47, 34, 25 without caps); session 5
                                      (6 nets): none; sign-off and check-eco pass (below)
====================================  =======================================================

Verification build with caps (the round of commit 4d65ae8)
----------------------------------------------------------

The same clone, on commit d1ee602 with ``flow/held_route.py`` replaced by
the caps on VIA23 pads (the logic that commit 4d65ae8 then took, with
other comments), ``make -o route_repair io_eco_gds THREADS=8
ECO_ROUTE_ROUND=held``, then ``make signoff-eco THREADS=8
SIGNOFF_FLAGS=--release ECO_ROUTE_ROUND=held`` and ``make check-eco``.

Pin stage (``io_eco_pins``, 1,753 s): five sessions of 408, 409, 26, 13
and 6 nets (detailed route 423, 359, 242, 212 and 145 s in each session's
own count, 226,636 caps in the first), whose checks found 13, 9, 4 and 0
markers between new and held wires after sessions 2 to 5::

  held routing: 433 nets routed, 0 violations; 45567 other nets held, of them 1103 clock nets, 0 moved, 0 clock nets moved
  routing round: 433 nets changed, 5 detailed routes, 0 violations, 1103 clock nets kept, 0 of them moved

Routed repair (``io_eco``, 523 s): no hold slack below zero (worst +1.2 ps
at FF in function mode, +1.1 ps in shift mode) and no pin over its limit
(worst slew 315.7 ps at SS, the base's held pin), so no repair and no
routing round.

Sign-off: ``SIGNOFF PASS ansd_eco`` under the release bars, 29 passed,
the ``routing`` and ``drc`` checks included; setup +104.7 ps at SS, hold
+1.1 ps, 70.61 mW at TT. ``make check-eco-changes``: 252 of 44,632 standard
cells changed (0.56%). ``make check-eco`` passes: routed check, cell report, scan
shift of the 16 chains, and the clock comparison (ECO against base, ps):

======  =================  =================  ================  =================
Corner  clk min            clk mean           clk max           clk skew
======  =================  =================  ================  =================
SS      298.4 / 298.4      339.2 / 338.8      370.2 / 368.8     71.8 / 70.3
TT      224.8 / 224.8      252.6 / 252.4      282.4 / 282.4     57.6 / 57.6
FF      181.3 / 181.3      203.8 / 203.6      237.3 / 237.3     56.0 / 56.0
======  =================  =================  ================  =================

Every ``axil_clk`` figure equals the base's to 0.1 ps.

Base rebuilt at ed9e05b
-----------------------

A clean clone with ``build/`` linked to an empty folder, ``make signoff
THREADS=8 SIGNOFF_FLAGS=--release`` from 13:00:05 on commit 8281db8, its
checkout moved forward three times before any ECO stage (to 5513594 at
13:16:35, c01ac88 at 13:44:13 and ed9e05b at 14:06:17, each changing only
the held round's three files). It was stopped at 15:18:43, once the base's
GDS was written, since its ECO would have run the held round that was
still failing. Stage times (8 threads, beside the verification builds):
synthesis 85 s, floorplan to ``11_repair`` 365 s, ``12_cts`` 1,663 s,
``12_restitch`` to ``15_route_hold_shift`` 483 s, ``18_route_repair``
3,795 s (one routing round: 204 nets changed, 1103 clock nets kept, 24 of
them moved, as in release 1.1), GDS 12 s.

Its ``18_route_repair.def`` and ``18_route_repair.v`` have the same
SHA-256 as release 1.1's release run's, and ``scripts/gds_compare.py``
found the two GDS files equal (8,571,485 records, dates left out). So the
base stages of main, with the shared clock-net list
(``flow/clock_nets.tcl``) and the ``ROUTE_ROUND`` switch of the routed
repair, rebuild release 1.1's base database.

Decision
--------

The held round with caps on the held VIA23 pads meets what it was built
for and signs off: the ECO's clock stays within 2 ps of the base's at
every corner, no clock wire moves, and the routed repair has nothing to
do. Main's ECO takes it by default (``ECO_ROUTE_ROUND=held``)
(``ECO_ROUTE_ROUND=full`` gives release 1.1's round), and
``eco-clock-wires`` leaves ``signoff/pending``. The verification build is
not a release: its base database is release 1.1's, which the rebuild above
shows a clean build of main reproduces, and its ECO stages ran in a clone
whose ``flow/held_route.py`` differed from commit 4d65ae8's in comments
only. Release 1.1's own ECO keeps its miss until a release run records
the new round.

The earlier forms' faults stay recorded above. Not tried: an edit of the
new patches after the route, and a route with the held signal nets as
regular wires and only the clock nets special, whose first pass took
17 GB and was stopped beside the base's rebuild.

Weaknesses:

* The scratch router sees the held nets without their non-default rule,
  so a new wire may run at the default spacing beside a trunk net with
  double spacing; the first form's clock comparison includes that effect,
  but it was not measured separately here. Run ndr-1 measured it
  afterwards on this run's final ECO: none of the 433 routed nets comes
  within the rule's spacing of a root wire.
* The first form's ECO keeps the base's worst signal slew pin (315.7 ps at
  SS, 1.3% under the limit), whose wires are held.

The picture ``runs/img/eco-held-1.png`` is the first form's ECO database
(``scripts/image.py`` on its ``io_eco.def``): the output stream pins on the
north edge east of the north macro row.

Checks seen to fail
-------------------

Each check of the round was run once on a bad input. The first three
ran on the trial database above with the verification build's routes
file, through copies of the scripts of commit 89bea82 in which one line
was changed (probes outside the repository, not committed); the checker
session of commit ed9e05b was run on bad arguments:

* Held wires' shapes read with no default extension
  (``flow/held_route.py``): ``held route: FAIL: 365099 shapes of held
  wires differ from odb's``, exit status 1, before any routing.
* Extensions dropped when the wires are encoded
  (``flow/reroute_held.tcl``): ``_03933_: the wire read back differs from
  the scratch session's``.
* One held net's wire removed after the round: ``held routing: ... 1
  moved ...``, then ``1 held wires changed: _00000_``.
* The same copy without a change (the control): ``held routing: 409 nets
  routed, 0 violations; 45591 other nets held, of them 1103 clock nets,
  0 moved, 0 clock nets moved``.
* ``BOXES="{1 2 3}"`` (``flow/held_check.tcl``): ``Error:
  held_check.tcl, 22 a box must hold four integer coordinates, not '1 2
  3'``; with no box at all (its form of commit 404b413): ``Error:
  held_check.tcl, 13 BOX is not set``.

A fourth change, the wrong-way width taken for the other direction,
survived: the round went on to route. It is an equivalent change on this
kit, whose routing layers M1 to M9 all have a wrong-way width equal to
their width (18, 18, 18, 24, 24, 32, 32, 40 and 40 nm, read from the
database), so no test on this block can tell the two apart.

The round's own stops were seen on the block as the forms above record:
a marker naming a clock net (second form), a name not in the database
(third form), and a failed checker session (fifth form).
