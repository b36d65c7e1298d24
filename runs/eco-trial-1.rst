eco-trial-1: the I/O ECO with a routing round over kept wires
==============================================================

The I/O ECO stage of commit c89e200 (``flow/io_eco.tcl`` with the routing
round that ``flow/reroute.tcl`` then held), run by hand on 6 threads on the
routed base database of run route-3 (``18_route_repair.odb``). That base
has the scan port fault of route-3, so this run only tried the ECO's
mechanics. A copy with ``-droute_end_iter 1`` gave the router's report of
its first pass.

The stage moved the 155 output stream pins to the north edge on M5, moved
their port buffers beside the new pins and repaired the changed paths at SS,
which added 50 cells, resized 45 and moved 155 (0.45% of the base's cells).
It destroyed the wires of the 405 changed nets and ran a global route,
which routed only those nets. The detailed route then took up every net::

    [INFO DRT-0184] Done with 215500 vertical wires in 8 frboxes and 162446 horizontal wires in 5 frboxes.
        Completing 20% with 0 violations.
        Completing 30% with 562018 violations.
        Completing 100% with 1470794 violations.
    Error: checkConnectivity break, net _00000_
    ...

The track assignment covers the guides of all nets, which the base database
keeps from its own global route. This reads as the router routing every
net again over the old wires of the same nets, which has not been proved. After the first pass 511
nets that the ECO had not touched were reported as broken. Run route-2
showed the same jump in its first pass (517,316 violations at 30%). A
smaller change of 101 buffers on the route-1 database had given 549
violations at the same point, so the size of the change is not the cause.

The routing round now removes every signal wire and guide and routes the
whole block again from a fresh global route, on the placement that the
stage leaves. It costs a full detailed route, about 90 minutes on 8
threads, but it is the flow that converged in runs route-1 and route-3. A round that keeps the wires of unchanged nets stays open.
