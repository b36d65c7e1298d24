route-11: the first routed run of the flatter clock tree
========================================================

Commit db562d6 (trial h of run tree-1) from synthesis to the GDS of the
base revision, then the base's sign-off and own checks. The ECO revision
was not built.

What was run
------------

::

    git clone <main at db562d6> src
    <build folder holding stages 1 to 11 of commit 5a4bca4, whose inputs are unchanged>
    make gds THREADS=8
    signoff run signoff/ansd.toml -j 6 --out build/signoff/ansd
    make check-clock; make cell-report; make check-routed

The detailed route took 1,797 s on 8 threads, against 6,376 s for the
tree of release 1.0 in a build of commit 5a4bca4 from an empty folder on
the same machine, with 13,506, 1,412,
678, 10 and 0 violations after its passes. The routed repair then stopped
on the SPEF it had extracted::

    [WARNING STA-1652] build/flow/18_route_repair_check.spef line 464948, pin clock_gate_copy_394:171 not found.
    18_route_repair: timer warnings in build/flow/18_route_repair.log

Each gate copy and each split leaf drove a net of its own name, so the
SPEF reader took the net's internal nodes for pins of the cell (6,006
warnings). Commit fc24565 names those nets apart. For this run the 602
nets were renamed in the routed database by a short odb script, which
leaves wires and parasitics as they were, and ``make gds`` ran the routed
repair on it. Its check pass found no hold slack below zero in any mode
or corner (worst +5.5 ps at FF), so it kept the database.

Sign-off
--------

::

    FAIL  electrical   11 of 13 items passed, 178 s
    FAIL  record       12 of 15 items passed, 0 s
    figures: ... cell_area_um2=7522.4 wire_length_um=3.0317e+05 power_mw=70.497 period_ns=1.176 setup_slack_ns=0.098557 hold_slack_ns=0.00546 timed_endpoints=48974 ...
    SIGNOFF FAIL ansd (not signed off): 26 passed; failed: electrical, record; ...

The electrical check failed on six gate copies' test enables at FF::

    slew/func/FF | 6 pins over; worst clock_gate_copy_362/SE 0.3241 ns (at most 0.32)

The copies added some 600 loads to the ``scan_en`` tree that placement
repair had buffered for 261 gates, and nothing repaired that net again
before the global route, whose repair saw it within its 10% margin at SS.
Commit 1ef564b repairs the enable and test enable nets right after the
copies are made. The record check failed because the design changed:
cell area, wire length and timed endpoints are 4 to 5% off the figures of
run route-8, which a release run renews with ``--record``.

Equivalence held with the copies: the final netlist was proved equal to
the synthesized one for every register's clock and edge (11,384 of
11,384), and to the RTL as before (11,403 of 11,404 next states, the last
on random cycles, run rtl-1).

Figures against run route-8
---------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - route-8 (release 1.0 tree)
     - route-11 (new tree)
   * - register skew of ``clk`` at SS, TT, FF (``make check-clock``)
     - 118.3, 97.6, 85.6 ps
     - 87.0, 79.5, 75.5 ps
   * - insertion of ``clk`` at SS, min to max
     - 338.5 to 456.8 ps
     - 293.6 to 380.6 ps (mean 337.1 ps)
   * - macro leads at SS
     - 31.5 to 75.6 ps
     - 40.4 to 67.6 ps
   * - setup at SS
     - +91.9 ps
     - +98.6 ps
   * - worst setup path at SS
     - ``parser.skid_head[10]`` to the enable of ``parser.head_gate``
     - ``parser.track[1].oldest`` to the enable of ``clock_gate_copy_577``
   * - hold at SS, TT, FF (function mode)
     - +9.9, +7.1, +4.8 ps
     - +8.6, +10.2, +5.5 ps
   * - worst hold path at SS and TT
     - ``scan_in[6]`` to its chain's first flop
     - the same, to ``lanes[3].fifo.g_entry[7].value[20]``
   * - clock pin slew at TT (limit 60 ps)
     - 45.1 ps
     - 57.3 ps
   * - port skew of ``clk`` at SS (limit 58.8 ps)
     - 46.5 ps
     - 43.9 ps
   * - power at TT on the workload
     - 70.95 mW
     - 70.50 mW
   * - clock network (gates and cells driving clock nets, with their wires)
     - 2.90 mW, 2,195 cells
     - 2.61 mW, 1,015 cells
   * - hold buffers (``make cell-report``)
     - 4,300
     - 3,691
   * - tree cells
     - 2,995
     - 753
   * - placed cells without taps and fill
     - 49,751
     - 47,040
   * - cell area
     - 7,911.5 um2
     - 7,522.4 um2
   * - wire length
     - 315,190 um
     - 303,170 um
   * - IR drop
     - 0.54%
     - 0.53%
   * - SLVT share (``make check-routed``)
     - 1.18%
     - 0.01%
   * - detailed route of the base, 8 threads
     - 6,376 s (commit 5a4bca4)
     - 1,797 s

The clock network's power is the sum of the per-instance power that the
sign-off's power run writes (``power/instances.tsv``, internal, switching
and leakage at TT on the workload) over every clock gate and every cell
that drives a clock net. The switching of a net counts to its driver, so
the figure holds the tree's wires and the clock pins of the gates and
buffers, but not the flops' own clock pins. The route-8 column was taken
the same way on ``17_final.odb`` of commit 5a4bca4 (rebuilt from an empty
folder, the same as run route-8's before its routed repair, whose power
run gave 70.954 mW), since route-8's own sign-off folder is gone.

``make check-clock`` failed on the skew target (87.0 ps at SS against
80 ps), as it should. The gate copies, the missing subtrees and the
missing dummy loads took 1,180 cells out of the clock network and
0.29 mW out of it. The hold buffers fell by 609, most of them the
margins' (run tree-1), and setup at SS rose by 6.7 ps, although the
placement estimate after the tree had read +47.6 ps: the tree stage's
clock wire model (M5) reads a gate copy's clock earlier against its flops
than the extracted wires do.

.. image:: img/route-11.png
   :width: 480

Not done
--------

The I/O ECO revision, the scan shift of the final netlist, the floorplan
and reset checks and the hand-off views were not run on this database.
The clock pin slew of 57.3 ps at TT, at a lane descriptor register behind
a gate copy that drives its flops directly, leaves 2.7 ps to the limit.

The comparison that ``make check-eco`` makes was seen to fail on this
database: with a reference summary whose clk minimum at SS was changed to
999.9 ps, ``scripts/check_clock.sh`` printed ``SS clk_min 293.6 against
999.9 ps, over 2 ps apart`` and failed, and every other figure equalled
the reference's.
