Amesburyite-ANSD integration notes
==================================

Amesburyite-ANSD is a flat hard macro of 208.17 x 138.78 um in ASAP7 with
13 SRAM macros, and the SoC places two of them. It runs on one clock,
``clk`` at 850 MHz. Compressed data comes in on a 128-bit AXI4-Stream on
the west edge and decoded bytes leave on a 128-bit AXI4-Stream, and the
AXI4-Lite port, clock, resets and scan sit on the south edge. The ports and
registers are described in the interface description, and the operation in
the specification.

The 1 GHz grade of the same block (the specification, section 1 GHz
grade) is being closed and is not released. Until it is signed off, every
figure here is the 850 MHz grade's, and the SoC's faster part has no views
to take.

The block comes in two revisions. The base revision has the output stream
on the east edge. The I/O ECO revision is made on the routed base and moves
the output stream to the north edge with longer stream budgets. Its clock
tree, macros, keep-out, power grid and outline are those of the base
(``make check-eco`` compares the macros, supply wires and pins).

Every figure below names the run it comes from. Release 1.2 is the
release: both revisions were built and signed off by one ``make signoff``
from an empty folder at commit 4a05da9 (run release-1.2-2). Release
1.1.1's rows (run release-1.1.1, whose base is release 1.1's), release
1.1's own ECO rows and release 1.0's databases (runs route-5, base, and
eco-2, I/O ECO) are kept below for comparison.

Hand-off views
--------------

``make views`` builds the views of both revisions into
``build/views/base`` and ``build/views/eco``. ``make views-base`` and
``make views-eco`` build one of them. In the 1 GHz grade (``make views
GRADE=1g``) each revision also gets ``build/views/base_1g`` and
``build/views/eco_1g``, the same views with the grade's constraints
(``clk`` at 1000 ps). The timing models do not depend on the period, so
only the SDC files and the period of the read-back differ; on release
1.1.1's routed base the grade's views matched the timer on 387 ports at
each corner (trial of ``views-base-1g``, with the commit that added it).

========================  ======================================================
File                      Content
========================  ======================================================
``ansd_top.gds``          the layout, in which the memory macros are empty cells
                          because the ASAP7 memories have no layout
``ansd_top.lef``          abstract: outline, pins, M1 to M7 covered with the
                          keep-out left open on M1 to M4
``ansd_top.v``            netlist, without fill and tap cells
``ansd_top.SS.lib``       Liberty timing model of function mode at SS, and the
                          same for TT and FF
``ansd_top.SS.spef``      parasitics extracted from the routed wires, and the
                          same for TT and FF
``ansd_top.func.sdc``     the sign-off constraints of function mode, with every
                          reference resolved to a port or a leaf pin, in ps and
                          fF
``ansd_top.shift.sdc``    the same for shift mode
``ansd_top.pins``         each pin's direction, layer, edge and position
========================  ======================================================

The ASAP7 platform has one set of extraction rules, so the three SPEF files
hold the same wires and differ only in their date line. Only the models and
the cell libraries differ between corners.

Before the views are accepted, each corner's model is compared port by port
with the timer on the same layout at a load of 10 fF, and the build stops
if any arc is more than 1 ps off. The written constraints, abstract and
models are then read back into OpenROAD. On release 1.2's databases,
``make views`` (4 threads, 3 minutes 45 seconds) wrote the base
revision's views in 114 seconds and the ECO revision's in 111. Both
matched the timer on 387 ports at each corner, and the read-back gave
setup +338.4 ps and hold +6.5 ps (base) and setup +276.7 ps and hold
+6.0 ps (ECO) at TT, the sign-off slacks (run release-1.2-2).
Each corner's model is written in a session of its own with only that
corner loaded, from the function mode's clock and case analysis without
the sign-off SDC's driving cells.

Timing models
~~~~~~~~~~~~~

The models are written from the function mode's clock and case analysis
alone, with ``scan_en`` held at 0. They carry no derate, no clock
uncertainty and no driving cell, so the SoC applies its own. Every arc
counts from the rising edge at the ``clk`` pin, and ``clk`` also carries
the block's clock tree as minimum and maximum clock tree paths.

The AXI4-Lite registers launch and capture only at every second ``clk``
edge, the one that ends a cycle in which ``s_axil_aclken`` is high. A
Liberty model cannot say so, so the arcs of the AXI4-Lite ports also count
from ``clk``. At the top level these ports (every ``s_axil_*`` port except
``s_axil_aclken``, and ``irq``) must therefore be timed with a multicycle
of two ``clk`` cycles for setup and one for hold, which is what the
generated clock ``axil_clk`` in the block's own SDC does.

Each clock-to-output arc holds the latest arrival only. The earliest change
at an output comes sooner, by up to the spread below, so a hold check at the
top on the model is optimistic by that much. Hold at the top should be
signed off on the netlist and SPEF, or keep that margin.

======  ===================  ===================  ==================  ============
Corner  Clock tree path min  Clock tree path max  Output spread       Run
======  ===================  ===================  ==================  ============
SS      236.6 ps             341.9 ps             39.1 ps             1.2
TT      179.0 ps             264.4 ps             23.3 ps             1.2
FF      146.5 ps             222.3 ps             17.5 ps             1.2
SS      236.6 ps             342.8 ps             46.7 ps             1.2 ECO
TT      179.0 ps             264.4 ps             24.8 ps             1.2 ECO
FF      146.5 ps             222.3 ps             20.3 ps             1.2 ECO
SS      227.1 ps             338.1 ps             40.0 ps             1.1.1, 1.1
TT      172.2 ps             260.6 ps             23.2 ps             1.1.1, 1.1
FF      141.1 ps             220.2 ps             18.3 ps             1.1.1, 1.1
SS      227.1 ps             339.5 ps             48.0 ps             1.1.1 ECO
TT      172.2 ps             260.6 ps             24.6 ps             1.1.1 ECO
FF      141.1 ps             220.2 ps             19.3 ps             1.1.1 ECO
SS      226.2 ps             340.6 ps             49.1 ps             1.1 ECO
TT      171.5 ps             258.8 ps             24.9 ps             1.1 ECO
FF      140.6 ps             215.6 ps             19.2 ps             1.1 ECO
SS      285.8 ps             419.3 ps             35.7 ps             route-5
TT      218.7 ps             324.2 ps             22.7 ps             route-5
FF      180.2 ps             269.2 ps             17.7 ps             route-5
SS      278.8 ps             410.4 ps             39.0 ps             eco-2
TT      212.0 ps             316.5 ps             23.8 ps             eco-2
FF      173.9 ps             262.3 ps             17.7 ps             eco-2
======  ===================  ===================  ==================  ============

Rows marked 1.2 are the release's (run release-1.2-2). Rows marked 1.1.1
are release 1.1.1's (run release-1.1.1); its base rows equal release
1.1's (run release-1.1). Rows marked ECO are the I/O ECO revision's: 1.2
ECO is the release's, 1.1.1 ECO release 1.1.1's and 1.1 ECO release
1.1's. Rows
of route-5 are release 1.0's base revision and rows of eco-2 its ECO
revision, on release 1.0's tree.

The 41 ports without an arc are those that no logic reads or drives:
address bits 1 and 0 of both AXI4-Lite address channels, ``s_axil_wdata``
bits 31 to 2, ``s_axil_wstrb`` bits 3 to 1, and the ``s_axil_bresp`` and
``s_axil_rresp`` outputs, which are tied to 0. ``scan_en`` has no arc in
function mode either.

Pins
----

Signal pins are 24 nm wide and reach 0.4 um into the block from its edge.
Each edge lists its ports in the order given, with the first one nearest
the south or west end of the edge.

Base revision (run route-5):

=====  =====  ==================================================  ===============
Edge   Layer  Ports, in order                                     Span
=====  =====  ==================================================  ===============
West   M4     ``s_axis_tdata[0]`` to ``[127]``,                   y 45.276 to
              ``s_axis_tvalid``, ``s_axis_tlast``,                93.468 um
              ``s_axis_tready`` (131 pins)
East   M4     ``m_axis_tdata[0]`` to ``[127]``,                   y 69.612 to
              ``m_axis_tkeep[0]`` to ``[15]``,                    137.580 um
              ``m_axis_tdest[0]`` to ``[7]``,
              ``m_axis_tlast``, ``m_axis_tvalid``,
              ``m_axis_tready`` (155 pins)
South  M5     ``scan_in[0]`` to ``[15]``, ``scan_en``,            x 2.172 to
              ``aresetn``, ``clk``, ``s_axil_aclken``,            47.820 um
              ``s_axil_aresetn``, the AXI4-Lite write address,
              write data, write response, read address and read
              data channels, ``irq``, ``scan_out[0]`` to
              ``[15]`` (144 pins)
=====  =====  ==================================================  ===============

I/O ECO revision: the 155 output stream pins leave the east edge, which then
has no pins, and go to the north edge on M5 in the same order from west to
east. So ``m_axis_tdata[0]`` is the westernmost pin and ``m_axis_tready``
the one nearest the north-east corner. They lie between the halo of the
north macro row (x 148.32 um) and 1 um short of the corner (x 207.17 um).
They are placed 0.380 um apart and snapped to the M5 tracks; in run eco-2
they lie from x 148.524 to 206.988 um. The west and south edges and the
supply pins are unchanged.

Port budgets
------------

A budget is the time that the SoC may use outside the block, counted from
the mean arrival of the clock at the block's registers. An input must arrive
at its pin at most that long after the edge, and an output must be valid
that long before the next edge. Every minimum budget is 0 ps, so an input
may change from the edge on and an output changes only after the edge.
Times are in ps.

=============================================  ==============  ==========  ==========
Ports                                          Clock           Base        ECO
=============================================  ==============  ==========  ==========
``s_axis_tdata``, ``s_axis_tvalid``,           ``clk``         in 470      in 588
``s_axis_tlast``
``s_axis_tready``                              ``clk``         out 470     out 470
``m_axis_tdata``, ``m_axis_tkeep``,            ``clk``         out 470     out 647
``m_axis_tdest``, ``m_axis_tlast``,
``m_axis_tvalid``
``m_axis_tready``                              ``clk``         in 470      in 470
``s_axil_aclken``, ``aresetn``                 ``clk``         in 470      in 470
``scan_en``, ``scan_in``, ``scan_out``         ``clk``         470 each    470 each
(function mode)
AXI4-Lite inputs, ``s_axil_aresetn``           ``axil_clk``    in 1060     in 1060
AXI4-Lite outputs, ``irq``                     ``axil_clk``    out 1060    out 1060
every port in shift mode                       ``clk``, 10 ns  3000 each   3000 each
=============================================  ==============  ==========  ==========

The ready signals keep 470 ps in the ECO revision. ``m_axis_tready``,
``s_axil_bready`` and ``s_axil_rready`` select their output register's load
in the same cycle, so their paths stay inside these budgets.

Clocks
------

``clk`` runs at 850 MHz (1176 ps) and enters on the south edge. The budgets
count from the mean arrival at the registers, so the SoC must clock the
block's neighbours at that time. This is the insertion delay that its own
tree has to match: at SS, 345.6 ps after the edge at the pin in release
1.2's base revision and 345.8 ps in its ECO revision (run release-1.2-2),
against 338.8 and 339.2 ps in release 1.1.1 (run release-1.1.1),
337.7 ps in release 1.1's ECO revision (run
release-1.1), 396.1 ps in release 1.0's base (run route-5) and 390.6 ps
in its ECO revision (run eco-2).

==========  ==========================  =======  ==========================  ============  ============
Corner      ``clk`` registers,          Skew     AXI4-Lite registers,        Macro lead    Run
            min, mean, max                       min, mean, max
==========  ==========================  =======  ==========================  ============  ============
SS          299.8, 345.6, 375.5 ps      75.7     330.3, 345.3, 354.3 ps      40.2 to 74.3  1.2
TT          224.6, 258.2, 288.1 ps      63.5     250.7, 260.1, 266.5 ps      26.3 to 54.7  1.2
FF          181.6, 209.0, 240.6 ps      59.0     205.1, 211.6, 216.5 ps      19.0 to 43.9  1.2
SS          299.8, 345.8, 376.5 ps      76.7     330.3, 345.3, 354.3 ps      40.5 to 74.5  1.2 ECO
TT          224.6, 258.4, 288.1 ps      63.5     250.7, 260.1, 266.5 ps      26.4 to 54.9  1.2 ECO
FF          181.6, 209.1, 240.6 ps      59.0     205.1, 211.6, 216.5 ps      19.2 to 44.1  1.2 ECO
SS          298.4, 338.8, 368.8 ps      70.3     320.2, 335.5, 344.5 ps      49.7 to 81.4  1.1.1, 1.1
TT          224.8, 252.4, 282.4 ps      57.6     243.3, 252.9, 259.0 ps      30.9 to 58.7  1.1.1, 1.1
FF          181.3, 203.6, 237.3 ps      56.0     199.1, 205.6, 210.3 ps      20.8 to 45.9  1.1.1, 1.1
SS          298.4, 339.2, 370.2 ps      71.8     320.2, 335.5, 344.5 ps      50.0 to 81.7  1.1.1 ECO
TT          224.8, 252.6, 282.4 ps      57.6     243.3, 252.9, 259.0 ps      31.2 to 58.9  1.1.1 ECO
FF          181.3, 203.8, 237.3 ps      56.0     199.1, 205.6, 210.3 ps      21.0 to 46.1  1.1.1 ECO
SS          298.0, 337.7, 371.3 ps      73.3     319.2, 334.6, 343.5 ps      52.7 to 81.2  1.1 ECO
TT          224.5, 251.4, 280.5 ps      56.1     242.6, 252.2, 258.3 ps      33.2 to 58.4  1.1 ECO
FF          181.3, 202.7, 232.4 ps      51.2     198.6, 205.2, 209.8 ps      22.7 to 45.5  1.1 ECO
SS          334.7, 396.1, 454.2 ps      119.5    386.7, 396.4, 404.1 ps      34.5 to 74.7  route-5
TT          250.3, 299.1, 349.3 ps      99.0     290.5, 296.2, 301.4 ps      28.2 to 54.7  route-5
FF          203.1, 244.2, 288.9 ps      85.8     236.3, 239.7, 243.4 ps      25.0 to 43.8  route-5
SS          336.9, 390.6, 444.9 ps      108.0    382.6, 392.1, 399.5 ps      33.1 to 76.7  eco-2
TT          252.5, 293.5, 341.3 ps      88.7     286.1, 291.6, 296.5 ps      27.0 to 56.4  eco-2
FF          205.1, 238.8, 281.6 ps      76.5     231.9, 235.3, 238.8 ps      23.9 to 45.3  eco-2
==========  ==========================  =======  ==========================  ============  ============

These are the late rising arrivals of ``make check-clock`` with the
sign-off derates on extracted parasitics, over 11,384 registers. The macro
lead is how far the memory macros' clock comes ahead of the register mean.
In release 1.0 the ECO revision kept the tree's cells and placement, but
its routing round routed the clock nets again, so its arrivals were its
own (run eco-2): the register mean at SS was 5.5 ps earlier than the
base's and the skew 11.5 ps smaller. Release 1.1 kept every clock net's
wires through the ECO's routing rounds but routed every signal wire
again: the rows marked 1.1 ECO (run release-1.1) are within 2 ps of the
base's in every minimum and mean and at TT, but the latest register is
2.5 ps later at SS and 4.9 ps earlier at FF, where the new signal wires
run beside the kept clock wires. Release 1.1.1's ECO routes only the
changed nets and holds every other wire (the held round): its rows
(run release-1.1.1) are within 2 ps of the base's everywhere, with the
latest ``clk`` register 1.4 ps later at SS, the skew 1.5 ps larger and
every other figure within 0.4 ps, which ``make check-eco`` passes.
Release 1.2's ECO, built the same way, has the latest ``clk`` register
1.0 ps later at SS and the skew 1.0 ps larger than its base, and every
other figure within 0.2 ps (run release-1.2-2). For timing at the top, the
ECO revision should still use its own rows.

AXI4-Lite clock
~~~~~~~~~~~~~~~

The SoC's AXI4-Lite clock runs at 425 MHz, ``clk`` divided by two and
synchronous to it. The block does not take that clock. Instead the SoC's
clock controller drives ``s_axil_aclken`` high in each ``clk`` cycle that
ends on a rising edge of the AXI4-Lite clock, so it alternates every cycle.
An ordinary register captures it, and the block gates its own AXI4-Lite
clock from it. AXI4-Lite inputs are sampled, and outputs change, only at
those edges. Every path between the two clock domains is timed inside the
block, and none needs a synchroniser.

The capture register of ``s_axil_aclken`` has no reset, so the enable must
alternate from power-up on and through both resets. The RTL asserts the
alternation.

Resets
------

Both resets are active low and synchronous, and each is distributed through
a two-stage register pipeline in its own domain.

====================  ==========  ======================================  ==============
Reset                 Domain      Minimum length                          Budget
====================  ==========  ======================================  ==============
``aresetn``           ``clk``     8 ``clk`` cycles                        in 470 ps
``s_axil_aresetn``    AXI4-Lite   4 AXI4-Lite cycles (8 ``clk`` cycles)   in 1060 ps
====================  ==========  ======================================  ==============

``s_axil_aresetn`` is sampled only on AXI4-Lite edges and must be held
through at least four of them. A main reset alone ends every transfer on
both streams and keeps the configuration, and AXI4-Lite accesses go on
during it. An AXI4-Lite reset alone leaves the decode running. What each
reset clears is given in the specification, section Resets.

Scan
----

Scan uses 16 chains of scan flip-flops. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``. ``scan_en`` high opens every clock gate,
and all flops then shift on ``clk`` at 10 ns. In function mode ``scan_en``
must be held at 0. The scan flip-flop has an inverting output, so a chain
with an odd number of flops inverts its data.

=======  ================  ==============  ==========  ======================
Chain    Domain            Flops           Inverts     Runs
=======  ================  ==============  ==========  ======================
0        AXI4-Lite         72              no          route-5, 1.1, 1.1.1
8, 15    ``clk``           755 each        yes         route-5, 1.1, 1.1.1
others   ``clk``           754 each        no          route-5, 1.1, 1.1.1
=======  ================  ==============  ==========  ======================

No chain ends on the first stage of a reset pipeline, and no chain mixes the
two clock branches. The chains are ordered again by clock leaf after the
tree is built, which keeps each chain's flops and its last flop. The scan
shift simulation passed on the final netlists of runs route-5 and eco-2,
and on both revisions' final netlists in the release runs of release
1.1 and 1.1.1 (16 chains in 1,011 cycles; runs release-1.1 and
release-1.1.1).

Keep-out
--------

A 20 x 20 um site is kept free for the die's process and thermal monitor,
at x 128.78 to 148.78 um and y 59.39 to 79.39 um in block coordinates. It
lies on the horizontal centre line, a third of the width in from the east
edge. The block places no cell there and has no shape on M1 to M4 inside it,
and its power grid has no rail, strap or via below M5 there. The block's own
M5 to M7 straps and signal wires do pass over the site. The abstract LEF
leaves M1 to M4 open over the site and covers M5 to M7. The keep-out is the
same in both revisions.

Power
-----

``VDD`` and ``VSS`` are pins on the block's vertical M7 straps, 0.544 um
wide in pairs at a pitch of 10.8 um over the whole block, from y 1.071 to
137.709 um, and the SoC's grid connects to them from above. Below M7 the grid has M6
straps of 0.288 um and M5 straps of 0.12 um, both at a 5.4 um pitch, and
M1 and M2 rails along the rows. Each memory macro has M4 supply bars, joined
by M5 straps at a 2.7 um pitch over the macro.

The specification allows a static drop of 3% on each rail, from the SoC's
supply to the cells. The block's own share, measured by sign-off, was
0.54% (3.76 mV) in run route-5, with 70.9 mW of workload power
at TT, of which 62.4 mW is the macros' estimated power. In release
1.1.1's release run (run release-1.1.1) it is 0.58% (4.03 mV) on ``VDD``
and 0.43% (3.04 mV) on ``VSS`` in both revisions, with 70.56 mW (base)
and 70.61 mW (ECO) of workload power; release 1.1's (run release-1.1)
were the same drops with 70.56 and 70.60 mW. That leaves 2.42%, about 17 mV at the 0.7 V of
TT, for the SoC's grid, bumps and package down to the block's M7 pins.
The ECO revision's drop was 0.54% (3.77 mV) in run eco-2, with 71.0 mW of
workload power.

Memory macro views
------------------

The 13 memory macros (``fakeram_256x64`` and ``fakeram7_256x32``) have a
typical timing view only, which every corner reads. Sign-off derates their
delays by 10% each way, so every path through a macro inside the block is
an estimate, and so is their power. No arc of the Liberty models passes
through a macro. On the database of run route-1 at TT, no input reaches a
macro pin and no macro drives an output, so the macros enter the models
only through their clock pins on the tree. The typical view also gives the
load of those pins in the SS and FF models.

Equivalence to the RTL
----------------------

Sign-off's ``rtl`` check compares the final netlist with the RTL in
function mode, with ``scan_en`` held at 0 and the scan ports left out. It
proves each compare point with a SAT solver and falls back on random
simulation for any point that the solver leaves undecided.

=========  ==================================  ==================================  ======================
Revision   Proved equal to the RTL             Rests on simulation                 Runs
=========  ==================================  ==================================  ======================
Base       every port, output, clock, reset    the next state of                   route-8, 1.1, 1.1.1
           and macro input, and the next       ``registers.transfer_bytes[1]``
           state of 11,403 of the 11,404
           registers
I/O ECO    the same                            the same register                   route-8, 1.1, 1.1.1
=========  ==================================  ==================================  ======================

The one register that is not proved holds bit 1 of the number of bytes in
the last output beat, which ``BYTE_COUNT`` adds up. The other four bits of
that count are proved. For this bit the check found no difference in 64
random runs of 20,000 cycles, and the bench, which reads ``BYTE_COUNT``
after every batch of cases, passes on the final netlist in gate-level
simulation. The bit is left to simulation because of the solver's limit,
not because of a known difference.

Not provided
------------

Liberty models of shift mode are not written, and shift timing at the top
has to use the netlist and SPEF.
