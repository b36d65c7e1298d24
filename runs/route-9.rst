route-9: a 20% slew margin in the reroute's slew repair (trial, stopped by the resizer)
=========================================================================================

Run route-7 left the worst signal pin 5.9 ps inside the 320 ps slew limit,
because its slew repair after the routing round's global route works on
global-route parasitics: a pin that read under the 288 ps of the 10% margin
there can end over 320 ps after the detailed route (``_61561_/B``: 333 ps
in route-6). This trial asked whether a 20% margin (256 ps on global-route
parasitics) runs on this block, as a fallback beside run route-8.

What was run
------------

Commit 8f49fc2, on a branch of commit 0f20375 that main does not carry:
``-slew_margin 20`` in place of 10 in ``flow/reroute.tcl``, the diff in
``route-9.patch`` beside this record (``git diff 0f20375 8f49fc2``), ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in a clean clone whose build folder held the
stages 1 to 17 of run route-6 (``make`` found 2 to 17 up to date and ran 1
again, whose database came out the same). The run was pinned to 7 cores
beside run route-8.

Result
------

The check pass and the hold sessions of ``18_route_repair`` were those of
route-8 (34 hold buffers, 68 nets to route again). The repair on the new
global route stopped in its first iteration::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'lanes\[1\].decoder.g_descriptor\[0\].gate.gate/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net4582
    18_route_repair: failed after 835 s

Diagnosis: the repair holds every clock net and every driver of a clock
net with dont_touch, so that the tree stays as built. The clock gates
(``ICGx*``) drive clock nets and were held too. With the wider margin the
resizer wanted a buffer in front of a group of loads of ``net4582`` that
includes a gate's test enable ``SE``, and it stops with an error rather
than leave that load out. With the 10% margin of route-8 the same net was
not repaired.

Fix, tried in run route-10 (commit 3c8127d): the clock gates are left
free, while their clock nets stay held. There the same repair ran, found
14 nets over 256 ps and added 22 buffers, and resized no cell::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +0.0% |       0 |      22 |            14 |         0
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 22 buffers in 14 nets.

No layout picture: the run stopped before any layout changed.
