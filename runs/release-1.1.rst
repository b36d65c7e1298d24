release-1.1: the build of release 1.1 from an empty folder, not yet a release
=============================================================================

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
