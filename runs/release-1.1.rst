release-1.1: the build of release 1.1, and its release run
==========================================================

This record holds two runs of ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` from an empty build folder: first the build of
release 1.1, which is not a release (the sections up to the I/O ECO
record), then the release run itself (section Release run), which is
release 1.1.

The build
---------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
main with ``build/`` linked to an empty folder, started at 00:12 on commit
81d38dc. It built both revisions with the new tree, but it is not the
release of 1.1: the checkout was moved forward three times while it ran,
its sign-off runs were replaced by ``--record`` runs, the base's
``make check-clock`` fails on one macro's clock lead, and the I/O ECO
revision fails its clock pin slew at TT by 0.4 ps. Release 1.0
(``v1.0``) stays the release.

What ran
--------

* 00:12, commit 81d38dc: ``make signoff THREADS=8 SIGNOFF_FLAGS=--release``
  from the empty folder.
* 00:40, during ``12_cts``: the checkout was moved to 743c37e
  (``git pull --ff-only``). The commits between change only the routed
  repair (``flow/route_repair.sh``, ``flow/reroute.tcl``,
  ``flow/route_slew.tcl``), ``scripts/cell_report.tcl``, documents and run
  records, none of which stages 1 to 17 read.
* 01:45, in ``18_route_repair``: the run was stopped, the checkout moved
  to 642a003 (the reroute's slew repair at 20% margins, run route-14), and
  the same command started again in the same folder. Stages 1 to 17 were
  kept (``inputs unchanged``).
* 02:44, after the base's GDS: the base's ``signoff run`` of the Makefile,
  which would fail its ``record`` check against route-8's figures, was
  stopped and ``signoff run signoff/ansd.toml --record -j 6`` ran on the
  same database instead; a release run cannot record.
* 02:52: the ECO's pin stage had stopped after 27 s (``[ERROR RSZ-3006]
  Failed to insert buffer before loads for net packer.slice_gate.enable``:
  its repair held the clock gate copies on that enable net). The checkout
  was moved to 6ea1671, which no longer holds the gates there, before the
  Makefile's ``signoff-eco`` target built the ECO again.

Stage times of the base (8 threads, beside other runs on the remaining
cores): synthesis 65 s, stages 2 to 11 282 s, ``12_cts`` 1,636 s,
``12_restitch`` to ``15_route_hold_shift`` 434 s, ``16_route`` 1,856 s,
``17_final`` 14 s, ``18_route_repair`` 3,454 s (after the restart; one
routing round, whose detailed route took 1,799 s), GDS 11 s. From the
start to the base's GDS: 2 h 31 min, of which about 22 minutes were spent
in the stopped first try of ``18_route_repair``.

Base revision
-------------

The routed repair's check pass on ``17_final.odb`` found one hold miss
(-0.3 ps at SS and FF) and no pin over its slew limit (worst 289.7 ps at
FF). The repair added 99 hold buffers (1 at SS, 98 at FF), the routing
round routed 44,532 signal wires again around the wires of 1,107 clock
nets (29 of which the router moved; 10 have a non-default rule), and the
second check passed::

    check1 func FF before: hold worst 2.6 ps, 0 endpoints below zero; setup worst 423.0 ps
    check1 slew SS checked: max slew 297.7 ps against 320.0 ps (7.0% left), ... 0 slew and 0 capacitance violations
    check1: no hold slack below zero and no pin over its limit; the database of routing round 1 is the stage's

``signoff run signoff/ansd.toml --record -j 6`` on its final database::

    figures: bench_sustained_pct=86.55 synth_cells=42768 die_area_um2=28890 core_area_um2=28145 cell_area_um2=7383.5
      wire_length_um=3.0118e+05 power_mw=70.54 period_ns=1.176 setup_slack_ns=0.10667 hold_slack_ns=0.002572
      timed_endpoints=48974 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS ansd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's own
folder; ``signoff lock`` passes in the project's checkout. The own checks
that the Makefile ran on the same database: floorplan, reset, routed
(SLVT share 0.05%), the cell report and the scan shift of the final
netlist (16 chains in 1,011 cycles) pass. ``make check-clock`` fails::

    FAIL lanes[3].halves[1].table_ram.macro/clk leads the clk register mean by 29.5 ps, outside 30 to 90 ps

    corner result clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     FAIL       11384   301.0   338.1   372.2    71.2        72    322.4   337.8   346.7    24.3     29.5     62.9
    TT     pass       11384   225.3   252.1   291.9    66.5        72    245.1   254.7   260.7    15.6     19.9     49.4
    FF     pass       11384   181.3   203.3   245.5    64.2        72    200.7   207.1   211.7    11.0     14.5     41.7

Commit c3a8e47 gives the macros' clock buffers the drive that this lead
needs (run tree-2, trial c); that tree has not been routed.

=============================================  ==================  ==================
Figure (base revision)                         route-8             release 1.1 build
=============================================  ==================  ==================
register skew of ``clk`` at SS (check-clock)   118.3 ps            71.2 ps
insertion of ``clk`` at SS, max                456.8 ps            372.2 ps
hold buffers (cell-report)                     4,300               1,559
tree cells (cell-report)                       2,995               844
placed cells, taps and fill left out           49,751              45,058
power at TT on the workload (sign-off)         70.95 mW            70.54 mW
clock network power at TT                      2.90 mW             2.69 mW
setup at SS, function mode                     +91.9 ps            +106.7 ps
hold, worst (FF)                               +4.8 ps             +2.6 ps
worst signal slew (sign-off)                   314.1 ps at FF      297.7 ps at SS
clock pin slew at TT                           45.1 ps             56.5 ps
port skew of ``clk`` (SS / TT / FF)            not read            36.8 / 40.3 / 41.6 ps
static IR drop VDD / VSS                       0.54%               0.53% / 0.43%
detailed route of the base                     6,376 s             1,856 s
=============================================  ==================  ==================

The clock network's power is summed from ``power/instances.tsv`` of the
sign-off run over every clock gate and every cell that drives a clock net
(1,106 cells), as in run route-11.

Worst setup path at SS, function mode (finding 5): route-8's was
``parser.skid_head[10]`` to ``parser.head_gate.gate/ENA`` at +91.9 ps; the
build's is ``parser.word_index[1]`` to ``clock_gate_copy_576/ENA`` at
+106.7 ps. The worst hold paths are ``scan_in[9]`` to
``lanes[4].fifo.g_entry[7].value[97]/SI`` at SS (+6.7 ps) and
``lanes[1].decoder.window[23]`` to
``lanes[3].fifo.g_entry[5].value[53]/SI`` at TT and FF (+8.4 and +2.6 ps).

Hand-off views of the base (``make views-base``, 192 s on 4 threads):
each corner's model matched the timer on 387 ports, and the read-back
function-mode constraints gave setup +321.5 ps and hold +8.4 ps at TT,
sign-off's figures.

I/O ECO revision
----------------

After the checkout moved to 6ea1671, the Makefile's ``signoff-eco`` target
built the ECO on the base's final database. The pin stage (2,460 s)
moved 155 pins, added 52 cells, resized 45, and routed every signal wire
again around the kept wires of 1,107 clock nets (the router moved 14 of
them). The routed repair (3,737 s) found hold at -2.8 ps at FF, added 21
hold buffers, routed once more (11 clock nets moved), and its second
check passed: hold +13.3, +8.9 and +2.8 ps at SS, TT and FF, setup +96.1 ps
at SS, worst slew 277.3 ps at SS. The whole command ended at 04:42 with
exit status 2, 4 h 30 min after it started; it had run the ECO's own
checks but not its sign-off (below).

The Makefile's ECO sign-off was stopped as the base's was, and
``signoff run signoff/ansd_eco.toml --record -D base=build/flow/18_route_repair.odb
-D eco=build/eco -j 8`` ran instead. Stopping it also ended the target's
``check-eco-changes``, which ran by hand afterwards. Results on the ECO's
database:

* ``make check-eco-changes``: 278 of 44,759 standard cells changed,
  0.62% (78 added, 45 resized, 155 moved), against at most 4%: pass.
* ``make check-eco``: routed (SLVT share 0.07%), cell report (1,582 hold
  buffers, 45,136 cells) and scan shift (16 chains) pass. The clock check
  passes its own limits (register skew 77.2 ps at SS, macro leads 30.9 to
  63.7 ps) but fails the comparison with the base: every minimum and mean
  of both clocks is within 2 ps of the base's, while the latest ``clk``
  register is 4.7 to 5.0 ps later at SS, TT and FF (377.2 against
  372.2 ps at SS) and the skew 6.0 to 6.8 ps larger.
* The sign-off run's ``clocks`` check fails: ``slew/func/TT: 60.409 ps (at
  most 60), lanes[1].decoder.g_descriptor[1].value[23]$_DFF_P_/CLK; 2 of
  11384 pins over``, and the same in shift mode. In the base that pin was
  the worst at 56.5 ps. Its leaf is among the latest of the block, and
  the ECO's two routes of every signal wire put new wires beside the kept
  clock wires there; which nets moved next to it was not read. The run had
  not finished when this record was written, so its verdict and figures
  are not given here, and the ECO rows of ``runs/signoff.csv`` are still
  run eco-2's.

So the kept clock wires hold the clock figures of the ECO within 2 ps
everywhere but at its latest leaf, where the coupling of the new signal
wires costs 5 ps of arrival and 3.9 ps of clock slew.

Clock slew probe on the build's databases
-----------------------------------------

The causes of both ECO clock misses were read on the build's routed
databases (``18_route_repair.odb`` with ``18_route_repair_check1.spef``,
``io_eco.odb`` with ``io_eco_check1.spef``): an exploratory script, not
part of the flow, timed every clock gate and tree buffer at TT and gave
the worst slew among its loads.

* ``lanes[1].decoder.g_descriptor[1].value[23]`` is not on a late leaf,
  as the section above supposed: it arrives at 342.3 ps at SS, near the
  mean. Its driver is ``clock_gate_copy_127``, an ICGx1 on two flops
  28.6 um apart, whose loads saw 56.5 ps in the base and 60.4 ps in the
  ECO. The three ICGx1 copies with the longest nets (25 to 29 um) were
  the three worst gates of the block at TT (54.2 to 56.5 ps); no larger
  gate exceeded 46.8 ps. With the same extracted wires, an ICGx2 in its
  place gives 30.8 ps. Commit 07a4b22 makes ICGx2 the smallest gate.
* The latest register of both databases is ``packer.m_axis_tvalid``,
  alone on the leaf split buffer ``leaf_split_2`` at (204.2, 137.2) um, in
  the north-east corner beside the north edge, where the ECO puts the
  output stream's ports. That buffer hangs on ``clknet_2_3_0_clk_regs``,
  a second-level net of the free registers' subtree: one BUFx12 at
  (136.9, 92.3) um drives 11 buffers over 166 um (half perimeter), three
  of them leaf split buffers. The net's loads saw 31 to 120 ps of slew at
  TT in the base and up to 134 ps in the ECO, at ``leaf_split_2/A``. The
  register's clock went from 372.2 to 377.2 ps at SS, while the next
  latest registers, on the same net's leaf buffers, moved by 0.2 ps
  (371.7 to 371.9 ps). So the 5 ps of ``make check-eco`` are one flop at
  the end of a long trunk wire, beside the ECO's new port wires. A BUFx24
  in the BUFx12's place gives 115 ps on the same wires, so the wire, not
  the driver, sets that slew. The other three second-level nets of that
  subtree span 102 to 138 um with 72 to 89 ps.
* The router moved 14 and 11 of the kept clock nets in the ECO's two
  routing rounds (its own lines: ``clock nets kept 1107, whose wires or
  guides moved 14: clknet_leaf_72_clk clknet_0_axil_clk_regs
  clknet_3_1__leaf_clk clknet_0_clk clk_regs clknet_0_clk_regs ...``),
  among them the subtree's root nets ``clk_regs`` and
  ``clknet_0_clk_regs``. The minimum and mean arrivals stayed within 2 ps,
  so those moves did not shift the subtree as a whole.

Trials of a remedy for the long second-level nets are in run tree-3.

I/O ECO record
--------------

``signoff run signoff/ansd_eco.toml --record -D base=build/flow/18_route_repair.odb
-D eco=build/eco -j 4`` ran again on the build's ECO database to its end
(2,466 s)::

    figures: ... cell_area_um2=7392.9 wire_length_um=3.0921e+05 power_mw=70.583 ... setup_slack_ns=0.096069 hold_slack_ns=0.002771 timed_endpoints=48974 ...
    SIGNOFF FAIL ansd_eco (not signed off): 27 passed; failed: clocks; not applicable: lock, antenna, rebuilt, levels, faults, record

The failed ``clocks`` check is the clock pin slew above. Its figures
replace run eco-2's ECO rows of ``runs/signoff.csv`` (commit fe71ec5), so
that the release run's ``record`` check compares the ECO with a database
of this flow.

Release run
-----------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of
main at commit fe71ec5, with ``build/`` linked to an empty folder, started
at 05:55:56 and was left alone until it ended: the checkout did not move,
and both sign-off runs are the Makefile's own ``--release`` runs. The
tree is that of run tree-3, trial T1 (BUFx8 macro clock buffers and ICGx2
as the smallest gate); its placement figures are T1's to 0.1 ps
(``registers 11384 arrival min 330.1 mean 362.0 max 391.6 ps``).

Stage times of the base, 8 threads: synthesis 89 s; floorplan to
placement repair (``2_floorplan`` to ``11_repair``) 460 s; ``12_cts``
2,006 s; ``12_restitch`` to ``15_route_hold_shift`` 506 s; ``16_route``
2,077 s; ``17_final`` 20 s; ``18_route_repair`` 3,610 s (one round);
GDS 9 s. The base's GDS was written at 08:20:46, 2 h 24 min 50 s after the
start.

Base revision
~~~~~~~~~~~~~

The routed repair's first check found hold at -1.3 ps at FF on two
endpoints and one pin inside the 10% slew margin at each corner, none
over its limit::

    check0 func FF before: hold worst -1.3 ps, 2 endpoints below zero; setup worst 438.4 ps
    check0 slew FF checked: max slew 299.7 ps against 320.0 ps (6.4% left), ... 0 slew and 0 capacitance violations; hold worst -1.3 ps

The round added 102 hold buffers (1 at SS, 2 at TT, 99 at FF); its slew
sessions changed no cell (``within the 10% margin, but the repair changed
no cell``). The routing round routed every signal wire again around the
kept clock wires, and the second check passed::

    check1 func FF before: hold worst 1.3 ps, 0 endpoints below zero; setup worst 436.3 ps
    check1 shift FF before: hold worst 0.6 ps, 0 endpoints below zero; setup worst 6729.4 ps
    check1 slew SS checked: max slew 315.7 ps against 320.0 ps (1.3% left), ... 0 slew and 0 capacitance violations; hold worst 10.8 ps
    check1: no hold slack below zero and no pin over its limit; the database of routing round 1 is the stage's

The new route left ``builder.table_write_enable[11]$_SDFF_PP0_/D`` at
315.7 ps at SS, 1.3% under the limit. The stage starts another round only
on a miss (a hold slack below zero or a pin over its limit), since each
round routes every signal wire again (about 30 minutes), so that pin was
not repaired; it is the block's worst signal slew, and sign-off reads the
same figure.

Sign-off (the Makefile's ``signoff run signoff/ansd.toml --release -j 6``)::

    PASS  clocks       13 of 13 items passed, 625 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ansd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The lock check is not applicable in the clone, where the tool found no
lock to compare with; ``signoff lock`` in the project's working checkout
passes. The worst
setup path at SS is ``lanes[5].fifo.read_pointer[0]`` to
``lanes[5].decoder.window[28]`` D (+104.4 ps); no clock gate's enable is
the worst path any more (release 1.0, run route-8: ``parser.skid_head[10]``
to ``parser.head_gate.gate/ENA``, +91.9 ps). The worst hold is +0.6 ps in
shift mode at FF, ``scan_in[14]`` to ``builder.table_write_enable[10]`` SI.

Own checks: ``check-floorplan``, ``check-reset``, ``check-routed`` (24 of
44,931 cells SLVT, 0.05%), ``check-clock`` and ``cell-report`` pass, and
the scan shift of the final netlist passes (16 chains in 1,011 cycles)::

    corner result seconds clk_regs clk_min    mean     max    skew axil_regs axil_min    mean     max    skew lead_min lead_max
    SS     pass        54    11384   298.4   338.8   368.8    70.3        72    320.2   335.5   344.5    24.3     49.7     81.4
    TT     pass        52    11384   224.8   252.4   282.4    57.6        72    243.3   252.9   259.0    15.7     30.9     58.7
    FF     pass        49    11384   181.3   203.6   237.3    56.0        72    199.1   205.6   210.3    11.2     20.8     45.9
    cells: hold 1434, tree 840, repair 1949, logic 40322; placed standard cells, taps and fill left out: 44931

The macro leads at SS are 49.7 to 81.4 ps, against 29.5 ps at least in the
release 1.1 build: the BUFx8 macro buffers settle the ``macro-lead`` item.

``make views-base`` (4 threads, 149 s) wrote the hand-off views; every
corner's model matches the timer on 387 ports, and the read-back at TT
gave setup +341.2 ps and hold +8.4 ps, sign-off's figures. Clock tree
paths to the port registers: SS 227.1 to 338.1 ps, TT 172.2 to 260.6 ps,
FF 141.1 to 220.2 ps.

I/O ECO revision
~~~~~~~~~~~~~~~~

The Makefile built the ECO while the base was signed off. The pin stage
(``io_eco_pins``, 2,033 s) moved 155 pins and routed every signal wire
again around the kept wires of 1,103 clock nets::

    nets changed: 408, signal wires removed: 44526, clock nets kept: 1103, of them with a non-default rule: 10
    detailed route: 0 violations; clock nets kept 1103, whose wires or guides moved 15: gated_clock_copy_374 clknet_0_clk clknet_leaf_42_clk_regs clk_regs clknet_0_axil_clk ...

The routed repair (``io_eco``) found hold at -2.7 ps at FF on one endpoint,
added 45 hold buffers, routed once more (8 clock nets moved), and its
second check passed: hold +9.4, +7.8 and +3.4 ps at SS, TT and FF, setup
+104.3 ps at SS, worst slew 274.4 ps at FF on its extracted wires.

Sign-off (the Makefile's ``signoff run signoff/ansd_eco.toml --release -j 8``)::

    PASS  clocks       13 of 13 items passed, 296 s
    PASS  record       15 of 15 items passed, 0 s
    SIGNOFF PASS ansd_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

The clock pin slew at TT is 45.9 ps (the build's ECO: 60.4 ps), which
settles the ``eco-clock-slew`` item. Then the Makefile's own checks of the
ECO:

* ``make check-eco-changes``: ``pass  301 of 44632 standard cells
  changed, 0.67%, limit 4.0%`` (101 added, 45 resized, 155 moved).
* ``make check-eco``: routed (33 of 45,032 cells SLVT, 0.07%), cell
  report (1,482 hold buffers, 840 tree cells, 45,032 cells) and the scan
  shift of its netlist (16 chains in 1,011 cycles) pass. The clock check
  passes its own limits (register skew 73.3, 56.1 and 51.2 ps at SS, TT and
  FF; macro leads 52.7 to 81.2 ps at SS) but fails the comparison with the
  base at the latest register::

    check_clock: SS clk_max 371.3 against 368.8 ps, over 2 ps apart
    check_clock: SS clk_skew 73.3 against 70.3 ps, over 2 ps apart
    check_clock: FF clk_max 232.4 against 237.3 ps, over 2 ps apart
    check_clock: FF clk_skew 51.2 against 56.0 ps, over 2 ps apart
    check_clock: FAIL

  Every minimum and mean of both clocks, every TT figure and every
  ``axil_clk`` figure is within 2 ps (the means 0.4 to 1.1 ps earlier).

  Read register by register on both databases' final extraction (the
  exploratory script of the clock slew probe): at SS the latest register
  of both is ``packer.staging[5].send_data_q[63]``, behind
  ``clock_gate_copy_556`` on ``clknet_leaf_39_clk`` in the packer, beside
  the output stream that the ECO moves to the north edge; its clock went
  from 368.8 to 371.3 ps. At FF the latest of both is
  ``lanes[5].decoder.length_error`` on ``clkbuf_leaf_34_clk_regs``, below
  the 102 um second-level net ``clknet_2_2_0_clk_regs``; its clock went
  from 237.3 to 232.4 ps. So the new signal wires moved two registers'
  clocks, one later and one earlier, by more than the comparison allows.

The command ended with exit status 2 at 10:16:40, 4 h 20 min 43 s after it
started (``/usr/bin/time``: 20.9 GB of peak memory), with that comparison
as its only failure. ECO stage times: ``io_eco_pins`` 2,033 s,
``io_eco`` 3,331 s (one round), GDS 9 s; the ECO's GDS was written at 09:50:22, and its sign-off and checks took the remaining 26 minutes.

``make views-eco`` (4 threads, 168 s) wrote the ECO's views; every
corner's model matches the timer, and the read-back at TT gave setup
+276.0 ps and hold +7.8 ps, sign-off's figures. Clock tree paths to the
port registers: SS 226.2 to 340.6 ps, TT 171.5 to 258.8 ps, FF 140.6 to
215.6 ps.

Against release 1.0
~~~~~~~~~~~~~~~~~~~

Release 1.0's figures are from its release run (runs/release-1.0.rst).

=========================================  =================  =================  =================  =================
Figure                                     1.0 base           1.1 base           1.0 I/O ECO        1.1 I/O ECO
=========================================  =================  =================  =================  =================
sign-off under the release bars            PASS (28)          PASS (28)          PASS (29)          PASS (29)
setup at SS, function mode                 +85.2 ps           +104.4 ps          +88.2 ps           +104.3 ps
hold, worst                                +4.3 ps            +0.6 ps            +4.6 ps            +3.4 ps
power at TT on the workload                70.95 mW           70.56 mW           71.00 mW           70.60 mW
cell area                                  7,909.1 um2        7,377.2 um2        7,915.7 um2        7,387.9 um2
wire length                                315,180 um         301,214 um         323,350 um         309,221 um
register skew of clk at SS (check-clock)   119.5 ps           70.3 ps            not given          73.3 ps
hold buffers (cell-report)                 4,272              1,434              not given          1,482
placed cells, taps and fill left out       49,721             44,931             not given          45,032
ECO cell changes                           none               none               250, 0.51%         301, 0.67%
own checks                                 pass               pass               pass               clock comparison
                                                                                                    fails (2.5 ps at
                                                                                                    SS, 4.9 ps at FF)
whole command, 8 threads                   5 h 59 min         4 h 21 min
=========================================  =================  =================  =================  =================

Decision
~~~~~~~~

Both revisions sign off under the release bars from one command on an
empty folder, and every own check passes but one: ``make check-eco``'s
comparison of the ECO's clock with the base's, which allows 2 ps and
found the latest ``clk`` register 2.5 ps later at SS and 4.9 ps earlier at
FF. Three different attempts at that target have missed it: routing only
the changed nets around the kept clock wires did not converge (run
reroute-1); routing every signal wire around the kept clock wires with
their rules kept moved the latest register by 5.0 ps (the build above);
and the same round on the tree without ICGx1 gates moved it by 2.5 and
4.9 ps (this run). What limits it is the coupling of the ECO's new signal
wires to the kept clock wires, largest at the ends of the long
second-level nets of the free registers' subtree (the clock slew probe
above), which the router does not see. The item stays in
``signoff/pending`` as ``eco-clock-wires`` with these figures, and
release 1.1 goes on from this run's databases, which sign off: commit
fe71ec5, tagged ``v1.1``.

Pictures and weaknesses
~~~~~~~~~~~~~~~~~~~~~~~

``runs/img/release-1.1-base.png`` (``make image``) and
``runs/img/release-1.1-eco.png`` (the same script on ``io_eco.def``) are
the routed revisions of this run; the ECO's output stream pins sit on the
north edge.

* The base's worst signal slew, 315.7 ps at SS, is 1.3% under its limit
  after the routed repair's last route, which the stage does not repair
  without a miss (above).
* The base's worst hold is +0.6 ps in shift mode at FF and +1.3 ps in
  function mode at FF, both from ``scan_in[14]`` into the first flop of
  chain 14: the routed repair's margin of 5 ps is applied to the paths it
  repairs, not to every path.
* The ECO's clock moves by up to 4.9 ps against the base's at its latest
  registers (the open item), so the ECO revision's own clock figures and
  views are the ones to use at the top.

Record of the release databases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``runs/signoff.csv`` was renewed from this run's databases by
``signoff run signoff/ansd.toml --record -j 4`` and ``signoff run
signoff/ansd_eco.toml --record -D base=build/flow/18_route_repair.odb
-D eco=build/eco -j 8``, in a second clone of fe71ec5 linked to the same
build folder, after the release run's own sign-off runs::

    SIGNOFF PASS ansd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ansd_eco: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

Their figures equal the release run's (setup +104.4 and +104.3 ps, hold
+0.6 and +3.4 ps, 70.56 and 70.60 mW). The release run's own ``record``
checks compared against the rows before them: the base's from the build,
the ECO's from the build's ECO record above.
