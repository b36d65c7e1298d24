tree-1: a flatter clock tree, judged after the tree stage
=========================================================

A series of trials of ``flow/cts.tcl`` on the placed and repaired database
of commit 5a4bca4 (``11_repair.odb``, rebuilt from an empty folder), each
judged at the tree stage with placement parasitics at SS and most taken on
through the hold stages before routing. The trials ran on 4 threads in a
clone of their own. The last form is commit db562d6, which run route-11
takes to the routed database.

The tree of release 1.0
-----------------------

We traced every register's clock path back to ``clk`` in the tree
stage's database of commit 5a4bca4 (the same as run route-8's)::

    regs 11384 min 362.4 mean 414.6 max 468.2
    wwbbbbGbb              n= 2648 min  387.7 mean  407.0 max  425.8
    wwbbbdbGbb             n= 1580 min  390.4 mean  408.0 max  422.6
    wwbbbddbGbb            n= 1228 min  401.5 mean  429.6 max  442.6
    wwddddbbbb             n=  484 min  362.4 mean  383.0 max  399.4
    wwbbbbGbbs             n=   65 min  429.4 mean  444.3 max  468.2

Each letter is a cell on the way from the pin: ``w`` one of the two
repeaters on the pin's wire, ``b`` a tree buffer, ``d`` a delay buffer of
the latency balancer, ``G`` a clock gate and ``s`` a leaf split. The
skew came from four places:

* Every gate had a subtree of two buffer levels below it, even a gate of
  eight flops (133 of the 260 gates). The gate's clock pin to its flops
  took 81 to 194 ps.
* The builder balanced those subtrees against each other with delay
  buffers ahead of the gates, in steps of about 30 ps, so the gates' own
  arrivals spread from 235 to 357 ps.
* The 499 registers without an enable sat four delay buffers below the
  root and still came out 30 ps ahead of the gated ones (383 ps mean).
* A leaf split put one more buffer ahead of some flops only, which were
  the latest of all (444 to 468 ps).

The builder also added 1,063 dummy loads to balance its H-tree, which with
the other tree buffers made 2,995 tree cells.

Trials
------

From the second trial on, each gate is copied until every copy drives at
most 20 flops directly, and only ``clk`` and the AXI4-Lite gate's output
get a tree (``clock_tree_synthesis -clk_nets``), so that gates and free
registers are the trunk's only sinks. Arrivals are those of the registers
of ``clk`` at SS on placement parasitics, from the stage's report.

======  ==============================================  ======================  =====
Trial   Change                                          Register arrivals, ps   Span
======  ==============================================  ======================  =====
before  the tree of release 1.0                         362.4 / 414.6 / 468.2   105.8
a       the builder's gated subtrees flattened after    did not settle: the     --
        it ran, every gate and leaf buffer moved to     drivers' errors grew
        the trunk net that a wire-length estimate gave  from 153 to 832 ps in
                                                        three passes
b       gates copied, groups of 20 flops within 20 um,  drivers' means 334 to   --
        the builder's subtrees then flattened           421 ps, since their
                                                        balancing assumed the
                                                        removed levels
c       trunk for ``clk`` and the AXI4-Lite gate only,  286.7 / 357.1 / 395.9   109.2
        copies within 30 um, no dummy loads; 599
        copies
d       as c, gate clusters of 16 within 20 um, gates   287.6 / 361.6 / 413.5   125.9
        sized by load up to ICGx5, free registers'
        subtree re-rooted to the gated mean
e       as d, trunk gates moved to leaves, split        295.5 / 367.1 / 399.9   104.4
        leaves fed as siblings, three sizing passes
f       as e, sizing once against the median, 182       205.3 / 390.3 / 426.7   221.4
        outliers moved by a wire-length estimate
g       as e, no sizing, outliers moved by estimate     284.6 / 377.8 / 419.7   135.1
h       as e, no sizing, the twelve worst outliers      315.9 / 362.3 / 392.6    76.7
        each timed on six nets (commit db562d6)
======  ==============================================  ======================  =====

Trial e also resized the port buffers on the inputs, which the sizing
took for leaf buffers; later trials keep to drivers on clock nets. The
sizing passes of e and f did not settle: each pass moved 400 to 480 of
the 860 drivers, mostly down a size, and dragged the mean after them.
Moving many drivers at once by an estimate of the new wire failed for the
same reason as trial a: the drivers piled onto a few early trunk nets,
whose delay then grew. Moving only a few, each timed on its candidates,
worked in every case that it was tried (a gate copy 72 ps early ended
2.9 ps early, another 71.4 ps early ended 0.9 ps late).

In trial h the registers of ``clk`` pass seven cells::

    wire4716            BUFx6f   out  40.3 ps
    wire4715            BUFx6f   out  78.6 ps
    clkbuf_0_clk        BUFx12   out 130.4 ps   (root, at the die's centre)
    clkbuf_2_1_0_clk    BUFx12   out 180.7 ps
    clkbuf_3_3__f_clk   BUFx12   out 231.7 ps
    clkbuf_leaf_12_clk  BUFx8    out 303.6 ps   (17 gates)
    clock_gate_copy_20  ICGx1    out 359.9 ps

========================================  ==========  ==========
Figure (SS, placement parasitics)         before      trial h
========================================  ==========  ==========
register arrivals, min / mean / max (ps)  362 / 415   316 / 362
                                          / 468       / 393
span of the register arrivals             105.8 ps    76.7 ps
clock gates                               261         860
tree cells (buffers, dummy loads, gate    2,995       753
copies)
hold buffers after ``14_hold_shift``      2,067       1,610
worst setup slack after ``13_cts_repair``  +91.6 ps   +47.6 ps
========================================  ==========  ==========

Not yet good
------------

Setup fell. After ``13_cts_repair`` the worst path of trial h runs from
``parser.track[2].oldest`` into the enable of ``clock_gate_copy_577``,
whose clock arrives at 249 ps, 67 ps ahead of the other gates, and which
the twelve moves did not reach::

    parser.track[2].oldest$_SDFFE_PP0P_/CLK    386.7
    clock_gate_copy_577/ENA (ICGx5)           1277.7   data arrival
    clock_gate_copy_577/CLK                   1425.2   (249.2 after the edge)
    library setup time                         -79.9
    slack                                       47.6

The enable's transition is slow because one OR3x1 drives the enables of
several copies, which raises the gate's setup time from about 60 to 80 ps.
The next trial moves the 40 worst drivers instead of twelve.

The figures of this record are placement figures. The routed skew, power,
hold buffers and setup of this tree are those of run route-11.
