place-2: port registers set down at their pins
==============================================

The second placement, on commit 7164823, with ``make repair THREADS=8`` on a
clean clone after the CI script (11 minutes 42 seconds, CI PASS). The RTL
changed from place-1 only in the output slice, whose TKEEP, TDEST and TLAST
registers now reset.

That change alone made global placement diverge with the flow of place-1,
where inclusive regions held the input registers at the west edge and the
output registers in the north-east corner::

    [WARNING GPL-0323] Divergence detected between consecutive iterations
    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.

The regions confined a few hundred registers to small areas while the
placer's density target pushed other cells out, so the overflow rose again
late in the run. The regions were dropped. The port registers are now set down
beside their pins (inputs at the west edge at the height of their pins,
outputs in the north-east corner in pin order), held FIRM while the placer
spreads the other cells, and freed for legalization. Repair also runs
``repair_design`` again after timing repair, with 10% slew and load margins.

Worst paths after repair, at SS with ideal clocks::

    Endpoint                                               Required  Actual   Slack
    parser.s_axis_tready$_SDFF_PP0_/D                       1109.59  918.63  190.96 (MET)
    registers.byte_count[31]$_SDFF_PP0_/D                   1112.59  918.65  193.94 (MET)
    parser.sum_over$_SDFF_PP0_/D                            1111.80  911.72  200.08 (MET)
    registers.write_index[5]$_DFF_P_/SI        (axil_clk)   2289.45 1673.24  616.21 (MET)
    tns max 0.00
    worst slack min 11.58

============================  ===========  ===========
Figure                        place-1      place-2
============================  ===========  ===========
worst setup slack, clk        +66.6 ps     +191.0 ps
worst hold slack (ideal)      +11.2 ps     +11.6 ps
cells without taps            42,560       42,448
utilization after repair      56.1%        56.1%
global placement              converged    converged
============================  ===========  ===========

The picture shows what the next run must deal with. The lane logic does not
sit in the channels between each lane's two macros but in the middle band,
so the table read and address nets cross the macro rows' edges. Routing
will show whether that congests the channel mouths. No clock tree or routing
was run.

.. image:: img/place-2.png
   :width: 600
