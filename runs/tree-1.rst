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

Every register's clock path was traced back to ``clk`` in the tree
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
i       as h, the 40 worst, each timed on four nets     323.1 / 362.9 / 402.6    79.5
        (commit 7e7e507)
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

==========================================  ===========  ===========
Figure (SS, placement parasitics)           before       trial h
==========================================  ===========  ===========
register arrivals, min / mean / max (ps)    362 / 415    316 / 362
                                            / 468        / 393
span of the register arrivals               105.8 ps     76.7 ps
clock gates                                 261          860
tree cells (buffers, dummy loads, copies)   2,995        753
hold buffers after ``14_hold_shift``        2,067        1,610
worst setup slack after ``13_cts_repair``   +91.6 ps     +47.6 ps
==========================================  ===========  ===========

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

Moving 40 drivers raised the worst setup path after ``13_cts_repair``
from +47.6 to +62.8 ps (trial i), with the same gate copy's enable at the
end, but widened the register span by 2.8 ps. The gate's registers are
not late: the copy drives 20 flops over 30 um at ICGx5 and sits 110 ps
ahead of them, which no move of the copy on the trunk can change. Setup
at SS therefore still needs the release's +85.2 ps from the repair after
the tree, whose margin is 20 ps.

Hold margins
------------

With the new tree most hold buffers come from the margins, not from
skew. On the global routes of trial h at FF in function mode, before the
stage's repair, hold slack lay below 15 ps at 1,955 endpoints, of which
92 were below 0, 66 between 0 and 5 ps, 629 between 5 and 10 ps and
1,168 between 10 and 15 ps. 9,131 of the 10,534 endpoints within 20 ps of
zero are scan inputs. A margin of 15 ps at that stage therefore buys
about 1,800 buffers for endpoints that already hold. Trial i was taken on
through the stages before routing with the margins lowered: 0 ps for the
placement stage at FF (was 8), and 5 ps for both global-route stages at
FF (were 15 and 10). The shift-mode stage must come down with the
function-mode one: with function mode at 5 ps and shift mode still at
10 ps, the shift stage found 1,138 endpoints and added 1,108 buffers,
against 35 and 59 at 5 ps.

=================================  ===========  ===========  ===========
Hold buffers before routing        release 1.0  trial h,     trial i,
(``15_route_hold_shift``)          tree         old margins  new margins
=================================  ===========  ===========  ===========
``13_cts_repair`` (SS, 5 ps)       455          385          426
``14_hold`` (FF)                   1,588        1,201        238
``14_hold_shift`` (SS, 10 ps)      24           24           53
``15_route_global``                1            0            29
``15_route_hold`` (FF)             2,162        2,045        599
``15_route_hold_shift`` (FF)       36           36           59
in the database (cell report)      4,266        3,691        1,404
placed cells without taps          49,715       47,040       44,746
=================================  ===========  ===========  ===========

The lower margins leave the endpoints that routing makes worse to the
routed repair, which times them on the extracted wires of sign-off. In
run route-1 the global-route parasitics read hold up to 15.7 ps better
than the extracted wires at 99.9% of the endpoints, so some will fail
after routing. That repair is only cheap once it routes just the changed
nets, so the margins stay as they are in the flow until it does.

The figures of this record come from the stages before routing. The routed skew, power,
hold buffers and setup of this tree are those of run route-11.
