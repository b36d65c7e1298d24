route-10: a 20% slew margin with the clock gates free (trial, stopped by the kernel)
=====================================================================================

The fix of run route-9: the reroute's slew repair with a 20% margin
(256 ps on global-route parasitics), holding the clock nets and every
clock driver except the clock gates (``ICGx*``), whose test enables the
resizer must be able to buffer. Aim: more room between the worst signal
pin and the 320 ps limit than the 5.9 ps of runs route-7 and route-8.

What was run
------------

Commit 3c8127d, on a branch of commit 0f20375 that main does not carry:
``-slew_margin 20`` and the clock gates left free in ``flow/reroute.tcl``,
the diff in ``route-10.patch`` beside this record (``git diff 0f20375
3c8127d``), ``make signoff THREADS=8
SIGNOFF_FLAGS=--release`` in the clean clone of route-9, whose build
folder held the stages 1 to 17 of run route-6, pinned to 7 cores beside
run route-8, with its OOM score raised so that the kernel would end it
rather than route-8 if memory ran out.

Result
------

The repair on the routing round's global route ran this time, buffered 14
nets and resized no cell (so no clock gate either)::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
        final |     +0.0% |       0 |      22 |            14 |         0
    [INFO RSZ-0034] Found 14 slew violations.
    [INFO RSZ-0038] Inserted 22 buffers in 14 nets.

The detailed route reached 18,532, 2,592 and 2,091 violations after its
first three passes. Then the kernel ended it, at 1 hour 44 minutes into the
stage, when route-8's base sign-off and the detailed route of its I/O ECO
ran beside it::

    Out of memory: Killed process 22362 (openroad.bin) total-vm:21557208kB, anon-rss:20629092kB, ... oom_score_adj:500
    18_route_repair: failed after 6268 s

Two detailed routes of about 21 GB each and a sign-off run do not fit in
the machine's 47 GB. The trial decided nothing about slew; it needs a run
alone, after which a whole ``make signoff`` of both revisions would carry
it into a release. No layout picture: the run ended before its database
was written.
