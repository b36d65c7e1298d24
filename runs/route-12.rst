route-12: the new tree with lower hold margins, stopped in the routed repair
============================================================================

Commit 1ef564b with the hold margins of run tree-1's trial i, which
``runs/route-12.patch`` sets: 0 ps in ``14_hold`` (was 8), 5 ps in both
global-route hold stages (were 15 and 10) and 5 ps in the routed repair
(was 10). ``make gds THREADS=8`` in a clean clone, from synthesis on.

Stages
------

The tree stage's repair of the enable and ``scan_en`` nets inserted 166
buffers in 68 nets. The registers of ``clk`` arrived over 323.1 to
401.6 ps at SS on placement parasitics, and the worst setup slack after
``13_cts_repair`` was +62.8 ps, as in trial i. The stages before routing
added 426, 237, 54, 32, 633 and 60 hold buffers, 1,442 in the database
before the detailed route (route-11: 3,691). The detailed route took
1,695 s, with 13,587, 1,405, 709, 3 and 0 violations after its passes.

The routed repair's check pass, on the extracted wires::

    check func SS before: hold worst 6.7 ps, 0 endpoints below zero; setup worst 69.6 ps
    check func TT before: hold worst 2.8 ps, 0 endpoints below zero; setup worst 317.9 ps
    check func FF before: hold worst -2.8 ps, 3 endpoints below zero; setup worst 419.0 ps
    check shift FF before: hold worst -2.8 ps, 3 endpoints below zero; setup worst 6713.0 ps

So the lower margins left three endpoints below zero after routing, by
2.8 ps at most. The repair sessions added 2 buffers at TT and 106 at FF
(every endpoint below its 5 ps margin) on 212 nets, and the routing round
then stopped in its slew repair on the new global route::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'clock_gate_copy_187/SE' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net net4569

The round held every driver of a clock net, the gates too, and the new
tree's gate copies sit on the ``scan_en`` and enable nets, which the new
global route made slower (``lanes[1].fifo.g_entry[2].value[37]/SE`` at
338.1 ps). This is the stop of run route-9. The round now holds the
clock nets and the tree's buffers but not the gates, which no repair can
resize since every ICG is a dont-use cell of the session (as in run
route-10, whose repair ran). That change has not run yet.

Not done
--------

No GDS, sign-off or own check ran. Setup at SS read +69.6 ps on the
extracted wires, against +98.6 ps in run route-11, and the worst path
was not read. The extracted ``SE`` slew of the copies, which commit
1ef564b repairs, was not checked either.
