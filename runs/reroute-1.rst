reroute-1: routing only the changed nets, with the clock wires kept
===================================================================

Trials of a routing round for the routed repair and the I/O ECO that
keeps every clock net's wires and guides and routes only the changed
signal nets, falling back to every signal wire with the clock wires still
kept. The round is ``runs/reroute-1.patch`` against commit 5a4bca4
(``flow/reroute.tcl``, ``flow/route_repair.sh``, ``flow/io_eco.tcl``, the
Makefile and a new ``flow/route_slew.tcl``). Main does not carry it: no
trial on the block converged.

Causes found
------------

The earlier rounds over kept wires (eco-trial-1, route-2, route-5) failed
for reasons that these trials reproduced on the flow's small ASAP7 test
design and partly on the block:

* The tree's 536 nets with a non-default rule are read back without their
  taper marks (``17_final.def`` holds 7,156 TAPER pieces), so the short pin
  access pieces, routed at the default spacing, are checked at the rule's
  double spacing. On the test design with nothing changed, every pass
  showed ``Metal Spacing ... net:clknet_0_clk ... on Layer M1``. The first
  three passes of a route over kept wires may not rip up kept wires, so
  the markers stay, which fits route-5's 1,270 M1 and M2 markers. Later
  passes clear them by routing clock nets again. With the unchanged nets'
  guides cleared, they never cleared (92 left after 64 passes). With the
  rules taken off for the round, they did not appear.
* The router's count of 0 at the end of a route is not a check of the
  whole die: ``drt::check_drc`` on the same database read afresh found 5
  other markers on the test design.
* A second ``detailed_route`` in one session does not see the wires
  removed since the first; a short on a removed net stayed until
  ``pin_access`` read the design again.
* On the block, every fresh session stopped at about 70% of the first
  pass with ``[ERROR DRT-1231] Pin parser.fifo_data\[15\]$_SDFF_PP0_/SE
  does not have access point``, on an untouched 79-pin scan-enable net,
  although ``pin_access`` on the base left no pin without an access
  point. Removing that net's wires cured it.

Trials on the block
-------------------

Each took a copy of ``17_final.odb`` of commit 5a4bca4, on 4 threads:

===========================  ======================  ========================  =======  =============
Trial                        Change                  Router's count            Time     Clock nets
                                                                                        moved
===========================  ======================  ========================  =======  =============
I/O ECO, first form          155 pins, 50 cells      590 at 90% of pass 1,     970 s    0
                             added, 45 resized, 155  then DRT-1231
                             moved; 405 nets
I/O ECO, with the DRT-1231   the same                try 2: 817, 8, 3 after    2,736 s  0
retry                                                three passes
routed hold repair (one FF   33 hold buffers, 66     try 1 DRT-1231; try 2:    2,819 s  0
session, 10 ps margin)       nets                    96, 2, then DRT-1231 on
                                                     ``bytes_left[10]/SI``
===========================  ======================  ========================  =======  =============

The three markers left in the ECO trial were shorts between signal nets
on M2 and M3, one of them against a leaf net of a gated staging byte. The
fallbacks (every signal wire, clock wires kept) were started and stopped,
since a full route on 4 threads could not end in the time left. On the
test design both modes ran, with the clock geometry unchanged between the
DEFs, and one hold-buffer case converged on its second try.

Not done
--------

No round on the block reached 0 violations, so no rerouted database and
no clock figures after a reroute exist. A pass over the whole die took 11
to 12 minutes on 4 threads in 18 to 19 GB, so three tries can cost more
than one full route of the new tree, which took 30 minutes on 8 threads
in run route-11. The extracted slew and capacitance check of
``flow/route_slew.tcl`` ran only on the test design. With the rules off,
wires routed in the round keep only the default spacing to the tree's
wires; whether that is acceptable is not decided.
