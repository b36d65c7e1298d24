Runs
====

One row per flow run that decided something. For the placement runs, slack
is the worst setup slack at SS with ideal clocks and placement parasitics
and hold the worst hold slack at SS. For routed runs both come from the
whole sign-off run, over every mode and corner. Times are in ps. Area is
standard-cell area without taps, in um2. Overflow is global routing's, and
DRC counts the router's violations and the deck's judged markers. Hold
buffers are those in the database at the stage reached.
``signoff.csv`` holds the figures of the last recorded sign-off run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Cells
     - Hold buffers
     - Area
     - Record
   * - place-1
     - 7fe0a96
     - placement and repair (11_repair)
     - +66.6
     - 0
     - +11.2
     - not run
     - not run
     - 42,560
     - none
     - 7,019
     - place-1.rst
   * - place-2
     - 7164823
     - placement and repair (11_repair)
     - +191.0
     - 0
     - +11.6
     - not run
     - not run
     - 42,448
     - none
     - 7,006
     - place-2.rst
   * - route-1
     - e8ac634
     - GDS and whole sign-off (17_final)
     - +88.6
     - 0
     - -79.7
     - 0
     - 0
     - 55,380
     - 9,979
     - 8,317
     - route-1.rst
   * - route-2
     - e8ac634
     - routed-database repair (18_eco), stopped in detailed route
     - not measured
     - not measured
     - not measured
     - not measured
     - 517,316 at 30% of the first pass
     - not measured
     - 9,979 and 4,263 more
     - not measured
     - route-2.rst
   * - route-3
     - 68cdcdf
     - routed-database repair (18_route_repair) and whole sign-off of 17_final
     - +74.8
     - 0
     - -7.2
     - 0
     - 0
     - 49,621
     - 4,163
     - not recorded
     - route-3.rst
   * - eco-trial-1
     - c89e200
     - I/O ECO on the route-3 base, stopped after the first detailed-route pass
     - not measured
     - not measured
     - not measured
     - 0
     - 1,470,794 after the first pass
     - not measured
     - not measured
     - not measured
     - eco-trial-1.rst
   * - route-4
     - caa2405
     - GDS and whole sign-off (18_route_repair)
     - +104.5
     - 0
     - -12.1
     - 0
     - 0
     - 49,649
     - 4,200
     - 7,904
     - route-4.rst
   * - route-5
     - bb1ee85
     - GDS and whole sign-off (18_route_repair, on route-4's 17_final)
     - +85.2
     - 0
     - +4.3
     - 0
     - 0
     - 49,721
     - 4,272
     - 7,909
     - route-5.rst
   * - eco-1
     - caa2405
     - I/O ECO routed, GDS and whole sign-off (io_eco)
     - +79.2
     - 0
     - -19.0
     - 0
     - 0
     - 49,699
     - 4,200
     - not recorded
     - eco-1.rst
   * - eco-2
     - 745015c
     - I/O ECO on the route-5 base, routed repair kept its input, GDS and whole sign-off (io_eco)
     - +88.2
     - 0
     - +4.6
     - 0
     - 0
     - 49,771
     - 4,272
     - 7,916
     - eco-2.rst
   * - route-6
     - 745015c and route-6.patch
     - trial: hold sessions before routing on the sign-off set-up, GDS and whole sign-off (SIGNOFF FAIL on signal slew)
     - +90.5
     - 0
     - +3.5
     - 0
     - 0
     - 49,749
     - 4,300
     - 7,911
     - route-6.rst
   * - route-7
     - 9b8e15e and route-7.patch
     - trial: route-6 with a slew repair in the routed repair's routing round, on route-6's 17_final, THREADS=4 for that stage; GDS and whole sign-off (SIGNOFF PASS)
     - +91.9
     - 0
     - +4.8
     - 0
     - 0
     - 49,751
     - 4,300
     - 7,911
     - route-7.rst
   * - release-1.0
     - 9b8e15e
     - make signoff from a clean checkout, both revisions, GDS and whole sign-off under the release bars (SIGNOFF PASS, both)
     - +85.2 (ECO +88.2)
     - 0
     - +4.3 (ECO +4.6)
     - 0
     - 0
     - 49,721 (ECO 49,771)
     - 4,272
     - 7,909 (ECO 7,916)
     - release-1.0.rst
   * - route-8
     - 0f20375
     - make signoff in a clean clone (stages 2 to 17 taken from route-6's folder): base GDS and whole sign-off under the release bars (SIGNOFF PASS); ECO: routed repair added 35 hold buffers and routed again, GDS and whole sign-off (SIGNOFF PASS, setup +94.5, hold +8.2, 0.58% cells changed)
     - +91.9
     - 0
     - +4.8
     - 0
     - 0
     - 49,751
     - 4,300
     - 7,911
     - route-8.rst
   * - route-9
     - 8f49fc2 (route-9.patch)
     - trial: 20% slew margin in the reroute's slew repair; the resizer stopped (RSZ-3006) before the detailed route
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - 4,300
     - not reached
     - route-9.rst
   * - route-10
     - 3c8127d (route-10.patch)
     - trial: route-9 with the clock gates free; the slew repair ran (22 buffers), the detailed route was ended by the kernel for lack of memory in its fourth pass
     - not reached
     - not reached
     - not reached
     - 0
     - not reached
     - not reached
     - 4,300
     - not reached
     - route-10.rst
   * - tree-1
     - 5a4bca4 to 7e7e507
     - trials of the clock tree stage on the placed database, judged after the tree (SS, placement parasitics) and before routing; trial h spans 76.7 ps against 105.8 ps, with 753 tree cells against 2,995
     - +47.6 (after ``13_cts_repair``, trial h)
     - 0
     - not reached
     - not reached
     - not reached
     - 44,813 (trial h, ``14_hold_shift``)
     - 1,610 (trial h, ``14_hold_shift``); 1,404 before routing with lower margins (trial i)
     - not reached
     - tree-1.rst
   * - reroute-1
     - 5a4bca4 (reroute-1.patch)
     - trials of a routing round that keeps the clock wires and routes only the changed nets, on a copy of ``17_final.odb``; no try on the block converged (3 shorts left in the ECO trial, DRT-1231 in the repair trial)
     - not reached
     - not reached
     - not reached
     - 0
     - 3 (ECO trial, try 2)
     - not reached
     - not reached
     - not reached
     - reroute-1.rst
   * - route-11
     - db562d6
     - base GDS with the new tree (routed repair kept the database) and its whole sign-off: SIGNOFF FAIL on electrical (six gate copies' SE slew at FF, 324 ps) and record; register skew 87.0 ps at SS
     - +98.6
     - 0
     - +5.5
     - 0
     - 0
     - 47,040
     - 3,691
     - 7,522
     - route-11.rst
   * - route-12
     - 1ef564b (route-12.patch)
     - trial: hold margins 0 / 5 / 5 ps before routing and 5 ps in the routed repair; the check pass found 3 endpoints at -2.8 ps at FF, the repair added 108 buffers, and the reroute's slew repair stopped (RSZ-3006 on a gate copy's SE)
     - +69.6 (routed repair's check, SS)
     - 0
     - -2.8 (check, FF)
     - 0
     - 0
     - 44,827 (before routing)
     - 1,442 (before routing)
     - not reached
     - route-12.rst
   * - tree-2
     - 1ef564b to f18c331
     - trials of the tree stage on route-12's placed database: heavy tree nets split (span 96.9 ps, not kept); early drivers delayed by BUFx2 instead of moved (span 62.6 ps at SS on placement parasitics against 78.5 ps, kept)
     - +66.4 (after ``12_cts``, trial b)
     - 0
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - tree-2.rst
   * - route-13
     - f18c331 (routed repair on route-12's ``17_final.odb``)
     - one check, repair and routing round with the clock wires kept: the check found 10 test enables over the slew limit (341.0 ps at FF) and 3 hold misses; after the round hold was -7.7 ps at SS, two test enables 320.8 ps at FF, and every clock 10 to 13 ps later (root rule taken off); the stage stopped
     - +69.6 (check, SS)
     - 0
     - -7.7 (after the round, SS)
     - 0
     - 0 (router)
     - not measured
     - 1,442 and 108 added by the repair (not counted by ``make cell-report``)
     - not measured
     - route-13.rst
   * - route-14
     - 1eeaa6f, with 743c37e's and 642a003's routed-repair files put in while it ran (routed repair on route-13's result)
     - routed repair in rounds with the clock nets' rules kept: two routing rounds; the first left 26 pins at up to 324.6 ps at FF, the second passed its check; every clock figure within 2 ps of route-12's routed database
     - not measured
     - not measured
     - +4.4 (check, FF)
     - 0
     - 0 (router)
     - not measured
     - not measured
     - not measured
     - route-14.rst
   * - release-1.1 (build)
     - 81d38dc, moved to 743c37e, 642a003 and 6ea1671 while it ran
     - build of both revisions from an empty folder by make signoff; base: SIGNOFF PASS (--record run), check-clock fails on one macro lead (29.5 ps against 30); ECO: clock pin slew 60.4 ps at TT fails sign-off, check-eco's clock comparison fails by 5 ps at the latest register; not a release
     - +106.7
     - 0
     - +2.6
     - 0
     - 0
     - 45,058
     - 1,559
     - 7,384
     - release-1.1.rst
   * - tree-3
     - 07a4b22 (T1), tree-3.patch (T2, T3)
     - trials of the tree stage on the release 1.1 build's placed database: ICGx2 as the smallest gate with c3a8e47's BUFx8 macro buffers (span 61.5 ps at SS on placement parasitics, kept); copies of long trunk nets' drivers at the far half (63.5 ps) or beside the driver (65.1 ps), not kept
     - not measured
     - not measured
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - tree-3.rst
   * - release-1.1 (release run)
     - fe71ec5
     - make signoff THREADS=8 SIGNOFF_FLAGS=--release from an empty folder in one command, 4 h 21 min: base SIGNOFF PASS (28) and every own check passes (skew 70.3 ps at SS, 1,434 hold buffers); ECO SIGNOFF PASS (29), 0.67% of cells changed, check-eco's clock comparison fails (latest register 2.5 ps later at SS, 4.9 ps earlier at FF); release 1.1, tagged v1.1
     - +104.4 (ECO +104.3)
     - 0
     - +0.6 (ECO +3.4)
     - 0
     - 0
     - 44,931 (ECO 45,032)
     - 1,434 (ECO 1,482)
     - 7,377 (ECO 7,388)
     - release-1.1.rst
   * - eco-held-1
     - 8c7d0d6 to d1ee602
     - the I/O ECO routed with only its changed nets, every other wire held as special wires, on release 1.1's base database: first form (89bea82) passes check-eco but fails sign-off on 43 router and 13 deck corner-spacing markers between new and held wires; forms with a check and further sessions did not converge (47, 34, 25 markers); with caps on the held VIA23 pads (4d65ae8) 13, 9, 4, 0 markers in five sessions, SIGNOFF PASS (29) and check-eco passes (the latest ``clk`` register 1.4 ps later at SS and the skew 1.5 ps larger, every other figure within 0.4 ps); main's default; a rebuild of the base at ed9e05b reproduced release 1.1's base; not a release
     - +104.7
     - 0
     - +1.1
     - not run
     - 0 (first form 43 and 13)
     - 44,983
     - 1,434
     - 7,384
     - eco-held-1.rst
   * - release-1.1.1 (release run)
     - 7091c9b
     - make signoff THREADS=8 SIGNOFF_FLAGS=--release from an empty folder in one command, 3 h 26 min, exit status 0: base SIGNOFF PASS (28), equal to release 1.1's base figure for figure; ECO built by the held round (433 nets, five sessions, markers 13, 9, 4, 0, no routed repair) SIGNOFF PASS (29), 0.56% of cells changed, every own check passes, check-eco's clock comparison included (latest clk register 1.4 ps later at SS); release 1.1.1
     - +104.4 (ECO +104.7)
     - 0
     - +0.6 (ECO +1.1)
     - 0
     - 0
     - 44,931 (ECO 44,983)
     - 1,434 (ECO 1,434)
     - 7,377 (ECO 7,384)
     - release-1.1.1.rst
   * - grade-1
     - 7091c9b
     - release 1.1.1's routed databases timed at 1 GHz (sign-off's timing group under the 1 GHz grade's limits, and scripts/path_mix.tcl): setup misses on 69 endpoints (ECO 66), all in the lane window loops, the parser's gate enables and two port paths; every cell of the failing paths swapped to SLVT meets 1000 ps at +4.0 ps (ECO +3.6) with 0.93% SLVT
     - -71.6 (ECO -71.3)
     - -2,617 (ECO -2,613)
     - +0.6 (ECO +1.1)
     - 0
     - n/a
     - 44,931 (ECO 44,983)
     - 1,434 (ECO 1,434)
     - 7,377 (ECO 7,384)
     - grade-1.rst
   * - vt-1
     - 7091c9b (database); flow/vt.tcl as committed with the record
     - the Vt stage at 1 GHz on release 1.1.1's 17_final: 710 cells to SLVT in four rounds, then 74 back to LVT; flow extraction at SS, no sign-off run
     - +20.2 (flow, SS)
     - 0
     - not timed
     - n/a
     - n/a
     - 44,810
     - n/a
     - n/a
     - vt-1.rst
   * - rtl-2
     - 3be8c95 plus flow/keep_count.tcl
     - synthesis of the 1 GHz grade with the TKEEP count mapped on its own (flow/keep_count.tcl): sign-off's rtl check proves 11,404 of 11,404 registers' next states, registers.transfer_bytes[1] included, with no random runs; 42,734 cells
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 42,734 (synthesis)
     - n/a
     - 14,701 (synthesis)
     - rtl-2.rst
   * - repair-margin-1
     - 356883b plus the floors of flow/route_repair.sh
     - routed repair with HOLD_FLOOR_FF=5 and SLEW_FLOOR_PCT=10 on release 1.1.1's routed base (run A) and on its ECO pin stage (run C), 4 threads: 0 FF endpoints under 5 ps in either mode (32 and 36 before), worst slew at SS 279.9 ps (315.7 before); the whole stage from 17_final (run B) was stopped in its full route at 17.6 GB
     - +104.4 (flow, SS; ECO +104.7)
     - 0
     - +5.0 (FF, both modes)
     - n/a
     - n/a
     - 35 and 38 cells added
     - n/a
     - n/a
     - repair-margin-1.rst
   * - g1-1
     - 3e0f58d, continued at f3f4dec
     - 1 GHz grade, first build: synthesis at 1000 ps with the 850 MHz grade's placement settings, the grade's settings from the hold stages on; +20.6 ps at global route, +24.1 ps after the Vt stage (0.13% SLVT), register skew 62.0 ps at SS; killed by the machine's memory in the routed repair's route
     - +24.1 (flow, 17_vt)
     - 0
     - -3.8 before the routed repair
     - 0
     - n/a
     - 44,860
     - n/a
     - n/a
     - g1-1.rst
   * - g1-2
     - f3f4dec (routed repair without the floors)
     - 1 GHz grade with every setting: +20.1 ps at global route, -2.8 to +26.4 ps in the Vt stage (1.15% SLVT), +9.4 ps after the routed repair's full route; sign-off at 1 GHz: setup and hold pass, clock pin slew 91.1 ps at TT on two pins fails, power needs the bench at 1 ns; register skew 85.9 ps at SS fails the 80 ps bar
     - +9.4 (flow); sign-off slack PASS
     - 0
     - +2.4 (flow, FF)
     - 0
     - see g1-1.rst
     - 45,379
     - 1,779
     - n/a
     - g1-1.rst
   * - g1-3
     - 97c4b8d plus the tree stage's separate quotas
     - 1 GHz grade through global route, with the tree stage correcting early and late leaf drivers 60 each: registers 330.6 to 394.9 ps at placement (64 ps, against 110 ps in g1-2), +23.3 ps after the tree, +20.4 ps at global route, overflow 0
     - +20.4 (global route)
     - 0
     - +10.1 (global route)
     - 0
     - n/a
     - n/a
     - n/a
     - n/a
     - g1-1.rst
   * - release-1.2 (hand runs)
     - fdd8fe7 (base), 34f6486 (I/O ECO)
     - the parser's acceptance mended (code 7 on a last count beat accepts); both revisions laid out again from an empty folder by make signoff THREADS=8, whose sign-off refused --release with --record; base routed repair in three full rounds (a round-2 route put 59 pins over the slew limit, mended in round 3); ECO's held round stopped at the cap of six sessions with one marker, built again at 34f6486 in seven; sign-off by hand, --record then --release: base SIGNOFF PASS (29), ECO SIGNOFF PASS (30); 0.56% of cells changed; every own check passes, check-eco's frozen comparison of macros, grid and pins included
     - +52.4 (ECO +52.4)
     - 0
     - +4.7 (ECO +4.5)
     - 0
     - 0
     - 45,028 (ECO 45,076)
     - 1,719 (ECO 1,719)
     - 7,392 (ECO 7,399)
     - release-1.2.rst
   * - g1-4
     - fdd8fe7 and 4affd1c (flow files equal)
     - 1 GHz grade on the mended RTL, 4 threads: registers 328.5 to 393.0 ps at placement, +20.0 ps at global route, +16.9 ps routed, Vt stage to +20.3 ps (0.33% SLVT); routed repair round 1 met hold and slew, round 2 (floor misses only) stopped with one held-round marker after six sessions; round 1's database signed off by hand at 1 GHz: 28 passed, record failed (no row), register skew 75.1 ps at SS, clock pin slew 44.8 ps at TT
     - +17.1 (sign-off, 1000 ps)
     - 0
     - +3.1 (sign-off, FF)
     - 0
     - 0
     - see g1-4.rst
     - see g1-4.rst
     - 7,388
     - g1-4.rst
   * - release-1.2-2 (release)
     - 4a05da9
     - release run of release 1.2: make signoff THREADS=8 SIGNOFF_FLAGS=--release from an empty folder, exit 0 after 13,980 s; both revisions' final DEF and netlist byte for byte those of release-1.2 (base routed repair in three rounds, ECO held round in seven sessions); base SIGNOFF PASS (29), ECO SIGNOFF PASS (30), record on the rows of 7465210; every own check, check-eco with its frozen comparison included, passes inside the target
     - +52.4 (ECO +52.4)
     - 0
     - +4.7 (ECO +4.5)
     - 0
     - 0
     - 45,028 (ECO 45,076)
     - 1,719 (ECO 1,719)
     - 7,392 (ECO 7,399)
     - release-1.2-2.rst
