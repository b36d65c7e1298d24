eco-1: the I/O ECO revision on the route-4 base
================================================

The I/O ECO stage of commit caa2405 (``flow/io_eco.tcl`` with the routing
round of ``flow/reroute.tcl``), run as ``make io_eco THREADS=8`` on the
routed base database of run route-4, then ``make io_eco_gds`` and a whole
``signoff run signoff/ansd_eco.toml``. The base it read was
``18_route_repair.odb`` as the repair stage wrote it before commit caa2405,
with the same cells and placement as the final one and its fill placed
again. The ECO removes the fill and every signal wire, so its result does
not depend on that difference.

Changes
-------

::

    clock tree held: 2196 nets, 2195 cells
    north pins from 148.320 to 207.170 um, 0.380 um apart
    pins moved to the north edge: 155
    repair scope: 1134 cells, 1419 nets
    [INFO RSZ-0039] Resized 45 instances.
    [INFO RSZ-0038] Inserted 50 buffers in 30 nets.
    [INFO RSZ-0098] No setup violations found
    nets changed: 405, signal wires removed: 49284

The 155 output stream pins went to the north edge on M5 in the east edge's
order from west to east, their port buffers beside them in the top row.
Repair at SS was limited to the 1,134 cells between the stream ports and
their registers, with every other cell and the clock tree held. Setup at
SS on placement parasitics after the repair was +87.2 ps.

Routing
-------

The routing round removed every signal wire and guide and routed the block
again. Global routing ended without overflow at 18.5% usage. Detailed
routing took 1 hour 41 minutes on 8 threads (peak 22.0 GB), with
violations of 18,534, 2,471, 1,930, 97, 21, 8, 8 and 0 after its passes,
323,218 um of wire (route-4: 315,173) and 501,847 vias. The whole stage
took 1 hour 49 minutes and the GDS about 10 minutes.

``make check-eco-changes`` on the two databases::

    build/flow/18_route_repair.odb: 49350 standard cells, left out: tie 299 macro 13 tap 4725 fill 301714
    build/eco/io_eco.odb: 49400 standard cells, left out: tie 299 macro 13 tap 4725 fill 301533
    added        50, first wire8947, wire8948, wire8949
    removed       0
    resized      45, first _40251_, _40252_, _40253_
    moved       155, first input4122, output4300, output4301
    pass  250 of 49350 standard cells changed, 0.51%, limit 4.0%

Sign-off
--------

The whole run took 11 minutes on 14 cores::

    PASS  frozen       4 of 4 items passed
    PASS  equiv        6 of 6 items passed
    FAIL  slack        30 of 36 items passed
      fail hold/func/SS: -0.018972 ns, scan_in[6] to lanes[3].fifo.g_entry[5].value[20]$_DFF_P_/SI; 1 of 23680 endpoints miss
      fail hold/shift/FF: -0.008149 ns, 9 of 23680 endpoints miss
    ERROR record       runs/signoff.csv has no row for ansd_eco
    SIGNOFF FAIL ansd_eco (not signed off): 28 passed; failed: slack, record

Setup is +79.2 ps at SS (route-4: +104.5 ps), clock slew 46.8 ps, port
skew 40.1 ps, IR drop 0.54% (3.8 mV), and DRC, LVS, the router checker,
gate-level simulation, the RTL comparison and power pass. Sign-off's own
change figures are 50 cells added, 0 removed, 45 resized and 155 moved,
the same as the project's script.

The hold misses are those of the base. The ``scan_in[6]`` path to chain 6's
first flop grew from -12.1 to -19.0 ps at SS, since the ECO routed every
net again, and the AXI4-Lite inputs miss in shift mode at FF as in the
base. With the ECO's rows added to ``signoff/pending``, a second whole run
with ``--record`` ended ``SIGNOFF OPEN ansd_eco (not signed off): 28 passed;
open: slack`` and wrote the ECO's figures to ``runs/signoff.csv``.

.. image:: img/eco-1.png
   :width: 480
