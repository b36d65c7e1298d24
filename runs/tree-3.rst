tree-3: the smallest clock gate, and copies of long trunk nets' drivers
=======================================================================

Trials of the tree stage (``flow/cts.tcl``) on the placed database of the
release 1.1 build (``11_repair.odb`` of run release-1.1, which main
rebuilds unchanged), each in a clone of its own. Trials T1 and T2 ran side
by side on 8 threads each, T3 on 4 threads. The figures are register
arrivals of ``clk`` at SS on placement parasitics from the stage's report,
and the worst slew at the loads of each tree net at TT on placement
parasitics (an exploratory script, not part of the flow).

The causes that these trials answer are in run release-1.1 (clock slew
probe): ICGx1 copies with the block's worst clock pin slew, and the
release 1.1 build's latest register at the end of a 166 um second-level
net of the free registers' subtree.

Trial T1: main at commit 07a4b22 (kept)
---------------------------------------

The tree of commit c3a8e47 (BUFx8 macro clock buffers, run tree-2,
trial c) with ICGx2 as the smallest clock gate::

    registers 11384 arrival min 330.1 mean 362.0 max 391.6 ps (SS, placement parasitics)

The span, 61.5 ps, and the macro leads, 55.5 to 71.9 ps, are trial c's
within 0.1 ps. No gate is ICGx1, and the worst gate's loads see
43.9 ps at TT (an ICGx2 on six flops over 27.4 um). The second-level nets
of the free registers' subtree span 102 to 138 um, with 52 to 79 ps at
their loads. The outlier correction moved ``leaf_split_2``, the buffer of
``packer.m_axis_tvalid`` alone in the north-east corner, onto
``clknet_leaf_38_clk``; that register arrives at 355.0 ps, not last. This
is the tree of the release run (run release-1.1).

Trial T2: a copy of each long trunk net's driver, at the far half (not kept)
-----------------------------------------------------------------------------

After the leaf splits, every tree net that drives buffers only, has no
non-default rule and spans more than 100 um (half perimeter) gets a copy
of its driver. Its loads are halved along the longer side of their box;
the half whose centre is farther from the driver goes to the copy, placed
at that centre and fed from the driver's input net. Five nets were split,
the four second-level nets of the free registers' subtree and
``clknet_3_6__leaf_clk``::

    clknet_2_3_0_clk_regs: 12 buffers over 166.7 um, 6 to trunk_copy_3 at 55.1 um from the driver
    registers 11384 arrival min 320.8 mean 360.3 max 384.3 ps (SS, placement parasitics)

The second-level nets fell to 15 to 53 ps at their loads, and the latest
register came 7.3 ps earlier, but the span grew to 63.5 ps. The long wire
moved up one level: the copies, 45 to 75 um from their drivers, all hang
on ``clknet_0_clk_regs``, which grew from 117 to 222 um with 109 ps at
``trunk_copy_3/A``.

Trial T3: the same copies beside their drivers (not kept)
----------------------------------------------------------

As T2, with each copy placed at its driver, so that the root net keeps
its length and each half of a split net runs from the same point::

    registers 11384 arrival min 318.2 mean 360.1 max 383.3 ps (SS, placement parasitics)

The root net stays at 118 um (45.5 ps), the worst trunk net's loads see
74.3 ps against T1's 78.6 ps, and the span is 65.1 ps.

===========================================  ===========  ===========  ===========
Figure (SS, placement parasitics)            T1           T2           T3
===========================================  ===========  ===========  ===========
register arrival, min                        330.1 ps     320.8 ps     318.2 ps
register arrival, max                        391.6 ps     384.3 ps     383.3 ps
register arrival span                        61.5 ps      63.5 ps      65.1 ps
macro lead over the register mean            55.5-71.9    52.8-72.7    53.6-78.7
worst slew at a trunk net's loads (TT)       78.6 ps      109.1 ps     74.3 ps
driver copies added                          0            5            5
===========================================  ===========  ===========  ===========

Neither copy narrows the register span at placement: the earliest
registers came 9 to 12 ps earlier, more than the latest (7 to 8 ps); why
the corrections after the tree did not take that back was not read. T2 is ``runs/tree-3.patch`` against commit 07a4b22; T3 is the same patch
with ``$copy setLocation $driver_x $driver_y`` in place of
``$copy setLocation $x $y``. Neither is in main. The long
second-level nets stay, with the risk run release-1.1 showed: a register
at the end of such a net can move by several picoseconds when the I/O
ECO's wires run beside it.

Not done
--------

No trial was routed. A copy of the driver at the far half's centre fed
from a net of its own level, or a shield beside the long nets, was not
tried.
