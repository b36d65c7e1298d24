route-4: the base revision with the tree and chain faults of route-3 fixed
==========================================================================

The third full route, with the stages of commit c89e200 up to
``17_final`` and the routed-database repair of commit caa2405, run as
``make gds THREADS=8`` and then as a whole
``signoff run signoff/ansd.toml -j 6 --record`` on ``18_route_repair.odb``
and its GDS. It is the base revision's best database.

Changes from route-3
--------------------

* The chains start on the net at their old first flop's scan input, and
  ``scan_out`` is left as stitched, so the scan port buffers stay
  (route-3 bypassed them).
* A leaf takes at most 20 flops, from clustering and from the trunk-flop
  move. Twenty trunk flops found every leaf below them full and stayed::

      parser.header_number\[7\]$_SDFF_PP0_ stays on its trunk net, every leaf below is full

* Shift-mode hold is repaired at FF on the global routes as well
  (``15_route_hold_shift``, margin 10 ps).

================================  ===========  ===========
Stage                             Route-3      Route-4
================================  ===========  ===========
registers at SS (placement)       381-470 ps   362-468 ps
worst clock slew at TT (placed)   48.6 ps      40.1 ps
clock net changes along chains    2,196        2,217
hold buffers, all stages          4,163        4,200
placed cells before routing       49,621       49,649
setup at global route (SS)        +33.9 ps     +44.7 ps
global-route usage                17.9%        17.9%
================================  ===========  ===========

Detailed routing took 1 hour 35 minutes on 8 threads (peak 20.6 GB), from
19,825 violations after the first pass to 0 after the eighth, with
315,172 um of wire and 504,080 vias.

Routed-database repair
----------------------

The repair stage measured hold at FF on its own extraction::

    before: hold worst 2.5 ps, 0 endpoints below zero

Its first version still added one buffer to reach its 3 ps margin, which
started a route of every signal net. That run was stopped: the stage now
repairs only when an endpoint misses. A first sign-off run on its output
failed LVS (13 M2 wires of the database missing from the GDS) and the
router checker (3,800 corner-spacing markers), because the stage had
written the DEF and database after the extraction, which reorders the
wires in memory. With nothing to repair, the stage now copies its input's
database, DEF and netlist.

Sign-off
--------

The whole run took 26 minutes on 6 cores beside the ECO's detailed route
and ended SIGNOFF OPEN with every check passing except slack::

    OPEN  slack        31 of 36 items passed
      fail hold/func/SS: -0.012125 ns, scan_in[6] to lanes[3].fifo.g_entry[5].value[20]$_DFF_P_/SI;
           3 of 23680 endpoints miss
      fail hold/func/TT: -0.002781 ns, the same path, 1 endpoint
      fail hold/shift/SS: -0.011462 ns, the same path, 2 endpoints
      fail hold/shift/TT: -0.00265 ns, 3 endpoints
      fail hold/shift/FF: -0.008903 ns, s_axil_wdata[0] to registers.write_data[0]$_DFFE_PP_/D;
           11 of 23680 endpoints miss
    SIGNOFF OPEN ansd (not signed off): 27 passed; open: slack

The ``scan_in[6]`` path runs from the port's input buffer over a 16.7 fF
wire to the chain's first flop, which sits on a leaf 68 ps after the mean
arrival that the port's budget counts from. The reordering put the latest
leaf of the first 20 um band first, which is right for the hops inside a
chain and wrong next to a port. The flow repairs hold on the global routes
only at FF, where this path passes (+0.9 ps worst in function mode). The
shift-mode misses at FF are AXI4-Lite inputs into ``registers``, which read
10 to 20 ps better on the global routes than extracted, more than the shift
stage's 10 ps margin. The next run needs the first flop of each chain on an
early leaf, the 15 ps margin of function mode in shift mode too, and a
routed-database repair that covers every mode and corner without a new
route (threshold voltage swaps, which keep the cells' footprints).

================================  ==================  ==================
Figure (whole run)                Route-1             Route-4
================================  ==================  ==================
setup slack, func SS              +88.6 ps            +104.5 ps
hold slack, worst                 -79.7 ps            -12.1 ps
endpoints missing hold            560 or more         20
clock slew at TT                  77.0 ps             46.7 ps
clock skew (sign-off)             not recorded        103.4 ps
port skew                         79.1 ps             48.9 ps
placed cells                      55,380              49,649
hold buffers                      9,979               4,200
cell area                         8,317 um2           7,904 um2
utilization                       61.2%               59.8%
wire length                       307,240 um          315,173 um
router violations, DRC            0, 0                0, 0 (28,904 stock
                                                      markers)
IR drop                           0.53%               0.54% (3.8 mV)
power (workload, TT)              70.8 mW             71.0 mW
================================  ==================  ==================

Equivalence, LVS, gate-level simulation, crossings, coverage (99.41% of
lines, 98.77% of branches) and mutants (100%) pass. ``runs/signoff.csv``
holds this run's figures.

.. image:: img/route-4.png
   :width: 480
