route-1: first clock tree, routing and GDS
===========================================

The first run past placement, with the stages of commit e8ac634, run as
``make gds THREADS=8`` up to ``17_final`` and then as a whole
``signoff run`` on ``17_final.odb`` and its GDS. It built the clock tree, repaired setup and hold, routed and streamed
the GDS, and was the first whole sign-off run.

Clock tree
----------

The first tree came out with the AXI4-Lite registers some 500 ps behind the
rest of the main clock. The tree builder's latency balancer had put 17 delay
buffers in a row ahead of the AXI4-Lite clock gate::

    [INFO CTS-0036]  inserted 72 delay buffers
    ...
     1    1.4   23.6  645.4 ^ delaybuf_58_clk/Y (BUFx12_ASAP7_75t_L)
     ...
     2    2.8   36.3  800.4 ^ axil_gate.gate/GCLK (ICGx1_ASAP7_75t_R)

    registers 11397 arrival min 406.5 mean 444.0 max 951.6 ps

Hold repair then ran out of buffers (``RSZ-0060``, after 10,035) on the scan
paths into that domain. The stage now finds the chain by walking up from the
gate's clock pin and removes it, which leaves the AXI4-Lite branch as deep as
the other gated branches. The latest register then arrives at 505 ps.

The macros were first hung straight onto the nearest tree net with a
suitable arrival. Long wires to those nets made the macros arrive up to 48 ps
after the register mean instead of 60 ps before it, and loaded a trunk net
with 100 fF. Each macro now has a BUFx4 of its own beside its clock pin, and
of the four nearest ungated tree nets that arrive 70 to 170 ps early, the
one that measures closest to a 60 ps lead is kept.

With the chain gone, a session with both corners loaded still showed a hold
miss of 260 ps at FF on the path from ``scan_in[0]`` into ``axil_clk``. The
capture clock carried slow-corner delays in the fast corner's report
(``clk (in)`` 14.8 ps against 6.1 ps on the launch side), so the timer mixes
corners on the generated clock's latency. Hold is now
repaired at SS and then at FF, each in a session with one corner loaded.

Final tree, at SS with placement parasitics (``12_cts.rpt``)::

    registers 11384 arrival min 378.9 mean 413.9 max 505.4 ps

    counts_ram.macro from clknet_leaf_0_clk, lead 33.1 ps
    lanes\[1\].halves\[0\].table_ram.macro from clknet_leaf_20_clk, lead 71.5 ps
    lanes\[3\].halves\[0\].table_ram.macro from clknet_leaf_11_clk, lead 56.6 ps

Repair and global route
-----------------------

=================================  ==========  =========  ==========
Stage                              Setup (SS)  Hold       Cells added
=================================  ==========  =========  ==========
clock tree (12_cts)                +46.8 ps    -134.9 ps  tree
setup and hold at SS (13)          +61.5 ps    +0.6 ps    3,163 hold buffers
hold at FF (14)                    n/a         +8.0 ps    6,801 hold buffers
global route and repair (15)       +65.2 ps    +10.1 ps   a few
=================================  ==========  =========  ==========

Most hold buffers sit on scan paths, where a flop's output drives the next
flop's scan input with no logic between them.

Global routing ended without overflow, at 17.6% of the capacity (M2 41%,
M3 31%, M4 28%), with the layer reserves of 0.45 on M2, 0.35 on M3 and less
above. The worst setup paths are the parser's clock gate enables
(``parser.tail_gate.gate``, +65.2 ps) and the lane window (+100 ps)::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              343151        140824           41.04%             0 /  0 /  0
    M3              562601        174426           31.00%             0 /  0 /  0
    M4              520347        144014           27.68%             0 /  0 /  0
    Total          3095101        544316           17.59%             0 /  0 /  0

Detailed route
--------------

Detailed routing took 1 hour 22 minutes on 8 threads, with a peak of
20.7 GB, and ended clean after the sixth pass::

    [INFO DRT-0199]   Number of violations = 18273.     (first pass, 20 min)
    [INFO DRT-0199]   Number of violations = 2388.
    [INFO DRT-0199]   Number of violations = 90.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO DRT-0198] Complete detail routing.

Fill first stopped with ``DPL-0050 No fillers found for LVTN``, since each
threshold voltage's implant needs its own filler. The fill stage now lists
the LVT, RVT and SLVT fillers.

Sign-off
--------

The whole run took about 12 minutes on 13 cores. It failed on every row of
the old pending list, since those checks now pass, and found these misses::

    OPEN  slack        31 of 36 items passed
      fail hold/func/TT: -0.012331 ns, 15 of 23680 endpoints miss
      fail hold/func/FF: -0.024764 ns, lanes[1].fifo.g_entry[7].value[99]$_DFF_P_/QN
           to lanes[5].fifo.g_entry[0].value[23]$_DFF_P_/SI; 256 of 23680 endpoints miss
      fail hold/shift/SS: -0.079721 ns, s_axil_awaddr[5] to registers.write_index[3]$_DFF_P_/D
      fail hold/shift/TT: -0.060391 ns
      fail hold/shift/FF: -0.053352 ns, 289 of 23680 endpoints miss
    OPEN  clocks       11 of 13 items passed
      fail slew/func/TT: 77.005 ps (at most 60), registers.transfer$_SDFF_PP0_/CLK;
           16 of 11384 pins over
    OPEN  structure    4 of 6 items passed
      fail constant_output: s_axil_bresp[0], s_axil_bresp[1], s_axil_rresp[0], s_axil_rresp[1]
      fail unread_input: 37 unread inputs

The hold misses at FF are on scan paths, where the flow's margin of 8 ps on
placement parasitics did not cover the extracted wires. In shift mode the
AXI4-Lite inputs are timed against the mean arrival of ``clk``, and the
AXI4-Lite registers, behind two clock gates, come about 75 ps later at FF.
The slow clock edges are on flops far from their leaf buffer, where the
wire sets the slew (61 to 67 ps), and on one flop that hangs straight on a
trunk net of the free registers' tree (77 ps). The structure items are the
register map's unused bits, which are now listed under ``[[allow]]`` with
their reasons.

Everything else passed: setup at every corner and mode (worst +88.6 ps,
func at SS), DRC with no judged marker, LVS, the router's checker with no
violation, the grid, IR drop of 0.53% (3.7 mV), equivalence, gate-level
simulation and crossings.

================================  ===================
Figure (whole run, 17_final)      Value
================================  ===================
setup slack, func SS              +88.6 ps
hold slack, worst                 -79.7 ps (shift SS)
clock slew at TT                  77.0 ps
port skew                         79.1 ps
placed cells                      55,380
cell area                         8,317 um2
utilization                       61.2%
wire length                       307,240 um
router violations, DRC            0, 0
IR drop                           0.53%
power (workload, TT)              70.8 mW
================================  ===================

The layout picture shows the routed design without its fill.

.. image:: img/route-1.png
   :width: 600

A second whole run on the same database, with the register map's unused
bits under ``[[allow]]`` and the hold and slew misses in the pending list,
took 11 minutes on 14 cores and is the one that ``runs/signoff.csv``
records. It gave the same figures and ended::

    SIGNOFF OPEN ansd (not signed off): 26 passed; open: slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

Not run on this database: the scan shift simulation, which reads the
stitched netlist before the clock tree. Run route-2 tried to repair the misses on the
routed database and did not finish.
