route-3: tree fixes, chains by leaf, hold on the global routes
==============================================================

The second full route, with the stages of commit 68cdcdf, run as
``make final THREADS=8`` and then ``make route_repair``, followed by a whole
``signoff run signoff/ansd.toml -j 6`` on ``17_final.odb`` and its GDS. It
was meant to close hold, shift-mode hold and clock slew at their causes. It
did most of that, but its chain reordering broke the scan ports, so the
run is not a candidate for sign-off and run route-4 follows it.

Clock tree
----------

Run route-1 had registers from 379 to 505 ps at SS, and 77 ps of clock pin
slew at TT on 16 pins. Three causes were found in the tree and fixed in
the tree stage (``12_cts``)::

    AXI4-Lite registers 190.1 ps behind their gate, 94.2 ps after the mean
    AXI4-Lite gate from clknet_2_0_0_clk, registers 13.5 ps after the mean
    registers.transfer$_SDFF_PP0_ from a trunk net to clknet_leaf_... (1,350 flops moved)
    clknet_3_7_0_lanes\[3\].decoder.g_descriptor\[1\].gate.gated_clock: 6 flops over 126.7 um, 2 groups

* The AXI4-Lite gate hung on a leaf net, so its registers came about 90 ps
  after the mean. It now has a buffer of its own on an early tree net,
  chosen by measurement.
* Sink clustering left flops of each tree on trunk nets of 60 to 110 um.
  They are moved to the nearest leaf net of their own tree.
* Gates whose few flops are spread along a lane got leaf nets of over
  100 um. Sixteen such nets are split, with a buffer for each group of
  flops within 20 um.

Leaf clusters went from 40 to 20 um. At SS with placement parasitics the
registers then arrive between 381 and 470 ps (mean 415 ps), and the worst
clock pin slew at TT on placement parasitics fell from 132 to 48.6 ps.

Chains and hold
---------------

The chains keep their flops but are ordered by clock leaf after the tree
(``12_restitch``)::

    clock net changes along the chains: 9772 stitched, 2196 ordered
    ordered changes to a leaf over 10 ps later: 115

Hold is repaired one corner and mode a session. The last session repairs
FF on the global routes with a 15 ps margin. On the route-1 database, hold
at FF on global-route parasitics read at most 15.7 ps better than sign-off's
extracted wires for 99.9% of the endpoints (at most 27.8 ps on placement
parasitics), and every endpoint that failed sign-off read 10.5 ps or less.

=================================  ============  ===========
Stage                              Route-1       Route-3
=================================  ============  ===========
hold buffers at SS (13)            3,163         480
hold buffers at FF (14)            6,801         1,546
hold buffers in shift at SS (14)   none          0
hold buffers at global route (15)  a few         6
hold buffers at FF on GR (15)      none          2,131
all hold buffers                   9,979         4,163
placed cells before routing        55,380        49,621
setup at global route (SS)         +65.2 ps      +33.9 ps
=================================  ============  ===========

Global routing ended without overflow at 17.9% usage (M2 39%, M3 35%).
Detailed routing took 1 hour 33 minutes on 8 threads with a peak of
20.1 GB, from 19,522 violations after the first pass to 0 after 9 passes,
with 314,689 um of wire and 502,613 vias. The routed-database repair stage
measured FF hold at +4.0 ps on its own extraction and changed nothing.

Sign-off
--------

The whole sign-off run on ``17_final`` showed what was fixed and what was
broken:

===========================  ====================  ==========================
Item                         Route-1               Route-3
===========================  ====================  ==========================
setup, func SS               +88.6 ps              +74.8 ps
hold, func FF                -24.8 ps, 256 ends    -1.7 ps, 1 end (scan_in[8])
hold, func TT                -12.3 ps, 15 ends     met
hold, shift SS               -79.7 ps              -1.6 ps, 1 end (scan_in[9])
hold, shift TT               -60.4 ps              -1.1 ps, 4 ends
hold, shift FF               -53.4 ps, 289 ends    -7.2 ps, 10 ends
clock pin slew, TT           77.0 ps on 16 pins    64.4 ps on 10 pins
structure, equivalence       pass                  fail (scan ports)
===========================  ====================  ==========================

The reordering took each chain's start from the ``scan_in`` port net and
tied ``scan_out`` straight to the last flop, so the port buffers that
placement repair had put on the scan ports were bypassed. Sign-off found
the result::

    fail loop: 11 combinational loops not listed under [[allow]] ...
    fail drivers: 16 nets with drivers that can fight ...: scan_out[0], ...
    fail port_buffers: 7 ports meet logic with no buffer or pad between: scan_in[9], ...
    fail registers: 97 of 11384 registers' next states differ from the synthesised netlist

In the written netlist each output buffer drove the port net that its own
input now shared, which made a loop and a fight on every ``scan_out``, and
the workload simulation for power and IR drop failed on the final netlist.
The reordering now starts each chain on the net at its old first flop's scan
input and leaves ``scan_out`` as it was.

The ten remaining slow clock pins share one leaf of a FIFO entry gate with
27 flops, which the trunk-flop move had filled beyond the cluster size. A
leaf now takes at most 20 flops, from clustering and from the move alike.
The small shift-mode misses at TT and FF are on AXI4-Lite inputs, which no
session repaired at FF in shift mode. A stage now does that on the global
routes (``15_route_hold_shift``, margin 10 ps).

.. image:: img/route-3.png
   :width: 480
