place-1: first full-size placement
==================================

The first run of the whole RTL at ``LANES`` = 6 through synthesis,
floorplan, macro rows, pins, keep-out, taps, power grid, scan flip-flops,
global placement, scan stitching and repair, on commit 7fe0a96. It was run
with ``make repair THREADS=8`` on a clean clone, after the CI script had
built it through stitching in 10 minutes 46 seconds.

Synthesis gave 43,000 cells (LVT and RVT, no SLVT) with 11,384 flip-flops
and 13 macros. That is below the 50,000 placed cells of the plan's estimate,
and the plan's size is corrected to it: the outline is 207.8 x 138.5 um
(core 205.6 x 136.4 um) at 52.9% utilization with the macros, and 56.1%
after scan flip-flops, port buffers and repair.

Worst paths after repair, at SS with 5% derates and 35 ps uncertainty, ideal
clocks::

    Endpoint                                          Required  Actual   Slack
    lanes[5].decoder.window[24]$_SDFF_PP0_/D           1117.93  1051.32   66.61 (MET)
    registers.read_index[3]$_DFF_P_/SI                 2288.83  1680.73  608.10 (MET)
    wns max 0.00
    tns max 0.00
    worst slack min 11.24

The worst path runs from a refill FIFO's read pointer through the 32-bit
word select (fanout 72 after buffering) into the lane's bit window. It is
the window refill, not the table loop. The D stage of the lane loop (entry
register to macro address) has more margin. The goal of the trial netlist,
a worst setup slack of -59 ps or better, is met with 66.6 ps to spare.

Before the SDC fixes of this commit, the early sign-off run failed its sdc
and exceptions checks: the reset, scan and ``irq`` ports had no budget in
the configuration, shift mode had budgets for only some ports, ``clk`` had
no driving cell, and the two ``set_case_analysis`` lines had comments of
fewer than three words. After the fixes it passes lock, placement (taps),
exceptions, constrained and sdc on ``10_stitch.odb``.

============================  ===========  ===========
Figure                        Before       After
============================  ===========  ===========
early sign-off sdc items      14 of 20     20 of 20
early sign-off exceptions     2 of 3       3 of 3
============================  ===========  ===========

Not run here: clock tree synthesis, routing, extraction and every sign-off
check that needs a routed database. Clock skew, hold after the tree and
congestion are therefore unknown. The layout picture is
``runs/img/place-1.png``.

.. image:: img/place-1.png
   :width: 600
