tree-2: where the register skew of the new tree comes from, and two remedies
=========================================================================

Trials of the tree stage (``flow/cts.tcl``) on the placed database of run
route-12 (``11_repair.odb`` of commit 1ef564b with the hold margins of
commit 357e2c8, which main rebuilds unchanged), on 4 threads. The figures
are register arrivals of ``clk`` at SS on placement parasitics, from the
stage's report, against route-12's tree at the same point: 323.1 to
401.6 ps, a span of 78.5 ps, which became 85.8 ps on the extracted wires
of its routed database (``make check-clock`` on route-12's
``17_final.odb``).

Causes, read on route-12's routed database
------------------------------------------

Each clock gate and each tree buffer of route-12's ``17_final.odb`` was
timed at SS on its extracted wires (an exploratory script, not part of
the flow): arrival at its input, at its output, the slew at its input and
the arrivals at its registers.

* 10,808 of the 11,384 registers sit behind a gate four trunk buffers
  below the port buffers, and they alone span 292.2 to 378.0 ps. So the
  spread is in the gate stage and the trunk's last level, not in the
  depth.
* The gates' clock inputs saw 15 to 137 ps of slew, and a gate's delay
  grew with it, from 31 to 78 ps. The gates' own clock arrivals spread
  from 245 to 310 ps.
* The latest registers (366 to 378 ps) were all behind the 16 ICGx5 gates
  on ``clknet_leaf_12_clk``: one BUFx8 drove 21 gates over 88 um, with
  113 ps of slew at their inputs. Five of the 21 were ICGx1 copies of one
  to three flops that the tree stage's outlier correction had moved there
  from other leaves because they were 34 to 48 ps early
  (``clock_gate_copy_13 from clknet_leaf_72_clk to clknet_leaf_12_clk,
  -47.5 ps off the median before, -2.9 after``). The correction measured
  only the moved gate, and the extra load made the leaf's other 16 gates
  late.
* The earliest registers (292 ps) were behind gates on light leaves, such
  as ``clknet_leaf_72_clk`` (6 gates within 23 um, 33 ps of slew), which
  the same correction had made lighter still by taking gates off it.
* Registers behind gates whose input slew was 60 ps or less spanned only
  292.2 to 344.1 ps.

Trial a: heavy tree nets split into sibling buffers (not kept)
--------------------------------------------------------------

Before the corrections, every tree buffer whose sinks saw more than 60 ps
of slew was split: its sinks halved along the longer side of their box,
the second half on a new buffer of the same size fed from the same net.
Three rounds split 40, 3 and 0 nets and added 43 buffers::

    registers 11384 arrival min 308.1 mean 356.5 max 405.0 ps (SS, placement parasitics)

The span rose to 96.9 ps. The split branches came out early (the minimum
fell by 15 ps) and the corrections after it did not bring them back; this
was not analysed further. The same split applied to route-12's finished
tree, outside the flow, gave 71.9 ps at a 60 ps limit (53 buffers) and
116.2 ps at 50 ps (81 buffers), so it does not narrow the spread by
itself.

Trial b: early drivers get delay buffers instead of a move (kept)
-----------------------------------------------------------------

The outlier correction now takes the 60 worst drivers beyond 20 ps of the
median. An early one gets one or two BUFx2 at its clock input, beside it,
and keeps the count that brings its registers nearest the median; only a
late one is still moved to an earlier tree net. A buffer beside the gate
loads no other leaf. 51 early drivers took 89 buffers (38 took two and 13
one) and 9 late ones moved. The three earliest copies, 71 to 72 ps early,
stayed 29 to 32 ps early with two buffers; the others ended within 9 ps
of the median::

    registers 11384 arrival min 328.2 mean 361.3 max 390.8 ps (SS, placement parasitics)

=======================================  ============  ===========  ===========
Figure (SS, placement parasitics)        route-12      trial a      trial b
=======================================  ============  ===========  ===========
register arrival, min                    323.1 ps      308.1 ps     328.2 ps
register arrival, max                    401.6 ps      405.0 ps     390.8 ps
register arrival span                    78.5 ps       96.9 ps      62.6 ps
macro lead over the register mean        36.3-67.7 ps  22.5-81.3    31.1-54.3 ps
worst setup slack after the tree         +66.4 ps      +89.9 ps     +66.4 ps
tree cells added by the remedy           0             43           89
=======================================  ============  ===========  ===========

Trial b is in ``flow/cts.tcl`` from commit f18c331. The delay buffers are
named ``clock_delay_N`` and count as tree cells in ``make cell-report``.
Its routed figures come from the release run (``runs/release-1.1.rst``).

Trial c: macro clock buffers of BUFx8 (kept)
---------------------------------------------

Trial b's macro leads reached down to 31.1 ps at placement, and in the
release 1.1 build (``runs/release-1.1.rst``) the lead of
``lanes[3].halves[1].table_ram.macro`` ended at 29.5 ps at SS on the
routed database, under the 30 ps that ``make check-clock`` allows. A
macro's clock pin takes 25 fF, on which the macro's own BUFx4 took 70 to
75 ps at SS (extracted, release 1.1 build), so for some macros none of the
eight candidate nets was early enough for a 60 ps lead. Trial c, on 3
threads, gives those buffers the BUFx8 of the tree's clusters::

    registers 11384 arrival min 330.1 mean 362.1 max 391.6 ps (SS, placement parasitics)

The leads are 55.6 to 72.0 ps at placement (trial b: 31.1 to 54.3 ps),
the span 61.5 ps and the worst setup slack after the tree +65.8 ps. It is
in ``flow/cts.tcl`` from the commit that adds this section; no routed run
has this tree yet.

Not done
--------

The three earliest copies would need a third buffer or a move; the count
of two was not raised.
