eco-2: the I/O ECO revision on the route-5 base, SIGNOFF PASS
==============================================================

The I/O ECO stages of commit 745015c, run on 8 threads
(``THREADS=8``) on the signed-off base database of run route-5
(``build/flow/18_route_repair.odb``): ``io_eco_pins`` (``flow/io_eco.tcl``),
then ``io_eco`` (``flow/route_repair.sh`` with the ECO's SDC), then
``io_eco_gds``, each with the Makefile's own command and inputs, then a whole
``signoff run signoff/ansd_eco.toml -D base=build/flow/18_route_repair.odb
-D eco=build/eco -j 8 --record``.

Pin stage
---------

::

    clock tree held: 2196 nets, 2195 cells
    north pins from 148.320 to 207.170 um, 0.380 um apart
    pins moved to the north edge: 155
    repair scope: 1134 cells, 1419 nets
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 50 buffers in 30 nets.
    [INFO RSZ-0098] No setup violations found
    cells added 50, resized 45, moved 155; nets to route again: 405
    nets changed: 405, signal wires removed: 49356

The changes are those of run eco-1, since the base's stream paths are the
same. Setup at SS on placement parasitics after the repair was +87.2 ps.
The routing round removed every signal wire and guide and routed the block
again. Global routing ended without overflow at 18.5% usage (M2 40.3%,
M3 36.2%, M4 28.0%). Detailed routing took 1 hour 33 minutes (peak
21.6 GB), with 18,647, 2,618, 2,018, 128, 3, 1, 1 and 0 violations after
its passes, 323,353 um of wire and 503,324 vias. The stage took 1 hour
40 minutes.

Routed repair: the check pass
-----------------------------

Commit 745015c put a check pass ahead of the routed repair: every mode and
corner is timed on one extraction of the stage's input, and when no hold
slack is below zero the input is kept, instead of repairing to the 10 ps
margin and routing every wire again. It was first run by hand on the base
database of run route-5 (4 threads, scratch folder), where it read the
sign-off slacks of that run exactly and kept the database (``cmp`` equal)
in 6 minutes::

    check func SS before: hold worst 14.5 ps, 0 endpoints below zero; setup worst 85.2 ps
    check func TT before: hold worst 12.2 ps, 0 endpoints below zero; setup worst 309.7 ps
    check func FF before: hold worst 4.3 ps, 0 endpoints below zero; setup worst 385.0 ps
    check shift SS before: hold worst 14.5 ps, 0 endpoints below zero; setup worst 6480.0 ps
    check shift TT before: hold worst 12.2 ps, 0 endpoints below zero; setup worst 6603.9 ps
    check shift FF before: hold worst 4.3 ps, 0 endpoints below zero; setup worst 6678.8 ps
    check: no hold slack below zero; no repair, the input is kept

The parsing of each session's worst slack was tried on bad values (an empty
file, text, a negative and an out-of-range slack) and rejects the first two;
a session that times no hold path stops with an error.

On the ECO's routed database the stage's report (``io_eco.rpt``) was::

    check func SS before: hold worst 14.3 ps, 0 endpoints below zero; setup worst 88.2 ps
    check func TT before: hold worst 13.9 ps, 0 endpoints below zero; setup worst 310.0 ps
    check func FF before: hold worst 4.6 ps, 0 endpoints below zero; setup worst 357.0 ps
    check shift SS before: hold worst 14.4 ps, 0 endpoints below zero; setup worst 6495.8 ps
    check shift TT before: hold worst 11.8 ps, 0 endpoints below zero; setup worst 6631.8 ps
    check shift FF before: hold worst 4.6 ps, 0 endpoints below zero; setup worst 6705.6 ps
    check: no hold slack below zero; no repair, the input is kept

So the ECO's database is the pin stage's, and no second detailed route was
needed. The whole ``io_eco`` stage took about 5 minutes, against the 80
minutes that a repair and a route of every wire had cost on the base (run
route-5).

Cell changes
------------

``make check-eco-changes``::

    build/flow/18_route_repair.odb: 49422 standard cells, left out: tie 299 macro 13 tap 4725 fill 301546
    build/eco/io_eco.odb: 49472 standard cells, left out: tie 299 macro 13 tap 4725 fill 301365
    added        50, first wire9019, wire9020, wire9021
    removed       0
    resized      45, first _40251_, _40252_, _40253_
    moved       155, first input4122, output4300, output4301
    pass  250 of 49422 standard cells changed, 0.51%, limit 4.0%

``make cell-report`` on the ECO database: 49,771 placed cells, 45,499
without the 4,272 hold buffers, 40,709 also without tree and repair cells.

Sign-off
--------

A first whole run stopped on the six hold rows that run eco-1 had left in
``signoff/pending``: nothing failed under them any more, and sign-off asks
for such a row to be removed. With the rows removed, the whole run took 21
minutes on 8 cores::

    PASS  slack        36 of 36 items passed, 141 s
    PASS  frozen       4 of 4 items passed, 199 s
    PASS  equiv        6 of 6 items passed, 125 s
    PASS  lvs          7 of 7 items passed, 283 s
    PASS  clocks       13 of 13 items passed, 316 s
    PASS  ir           2 of 2 items passed, 989 s
    PASS  gatesim      20 of 20 items passed, 1246 s
    SIGNOFF PASS ansd_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=================================  ==================  ==================  ==================
Figure                             route-5 (base)      eco-1               eco-2
=================================  ==================  ==================  ==================
setup func SS / TT / FF            +85.2 / +309.7 /    +79.2 / +313.7 /    +88.2 / +310.0 /
                                   +385.0 ps           not recorded        +357.0 ps
hold func SS / TT / FF             +14.5 / +12.2 /     -19.0 / -10.6 /     +14.3 / +13.9 /
                                   +4.3 ps             -8.2 ps             +4.6 ps
hold shift SS / TT / FF            +14.5 / +12.2 /     -19.0 / -10.4 /     +14.4 / +11.8 /
                                   +4.3 ps             -8.1 ps             +4.6 ps
output setup at SS                 not recorded        not recorded        +232.7 ps
clock slew at TT                   44.0 ps             46.8 ps             44.7 ps
port skew at SS                    50.3 ps             40.1 ps             42.2 ps
clock latency (sign-off)           368.5 ps            not recorded        364.1 ps
IR drop                            0.54% (3.76 mV)     0.54% (3.8 mV)      0.54% (3.77 mV)
DRC (judged, stock markers)        0, 29,064           0, not recorded     0, 28,525
wire, vias                         315,180 um,         323,218 um,         323,353 um,
                                   500,775             501,847             503,324
placed cells, hold buffers         49,721, 4,272       49,699, 4,200       49,771, 4,272
cell area, utilization             7,909 um2, 59.8%    not recorded        7,916 um2, 59.8%
power (workload at TT)             70.9 mW             71.0 mW             71.0 mW
=================================  ==================  ==================  ==================

The worst setup path at SS is still the base's, ``parser.track[2].oldest``
into the enable of ``parser.head_gate``. The stream outputs have 232.7 ps
of setup at SS against their 647 ps budget. The worst hold at SS and TT is
``scan_in[6]`` to chain 6's first flop, at FF a scan shift inside lane 3's
FIFO. Sign-off's own change figures are 50 cells added, 0 removed, 45
resized and 155 moved, the same as the project's script, and the frozen
ports, clock tree, outline and logic show 0 changes. The ECO's figures are
in ``runs/signoff.csv``.

.. image:: img/eco-2.png
   :width: 480

The picture shows the output stream's pins on the north edge's north-east
stretch, beside the north macro row, and the east edge without pins.
