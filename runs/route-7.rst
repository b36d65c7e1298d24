route-7: route-6 with a slew repair in the routed repair's routing round (trial, SIGNOFF PASS)
=================================================================================================

Run route-6 failed sign-off on signal slew after the routed repair's route
of every wire, and its record asked for a routed repair that also repairs
slew. This trial adds that repair and keeps everything else of route-6.
The change is ``route-7.patch`` beside this record (``git diff`` of the
trial against commit 9b8e15e, written by that command): route-6's patch
and, in ``flow/reroute.tcl``, a slew and capacitance repair on the
round's own global route.

What was run
------------

In a folder of its own, on the ``17_final`` database of run route-6 (copied,
not rebuilt), ``flow/route_repair.sh`` of the patched tree was run by hand
with ``THREADS=4`` on 4 cores, at the lowest CPU priority beside the
release run on 8 threads, then ``flow/gds.sh`` and a whole ``signoff run
signoff/ansd.toml -j 4`` without ``--record``. The Makefile's stages run
with ``THREADS=8``, so this run is not what ``make`` would build from the
patched tree: the detailed route depends on the thread count. The lock
check reads N/A in that folder, which has no locked copy beside it.

The change
----------

The routing round removes every signal wire and routes the block again
from a fresh global route. That global route takes other paths than the
first one, and nothing after it repaired slew: in route-6 the pin
``_61561_/B`` read 230.3 ps of slew at FF on ``17_final`` (timed here on
route-6's check extraction) and 333 ps after the new route. The round now
does, after its global route and before the detailed route, what
``flow/route_global.tcl`` does after the first one: ``repair_design
-slew_margin 10 -cap_margin 10`` on global-route parasitics at SS, with the
clock tree's nets and drivers held, then legalizes only the added and
resized cells and routes their nets incrementally.

Routed repair
-------------

The check pass and the hold repairs were those of route-6 (the same
input and scripts)::

    check shift FF before: hold worst -0.4 ps, 1 endpoints below zero; setup worst 6693.6 ps
    func SS: cells added 2;  func TT: cells added 2;  func FF: cells added 30
    shift SS, TT, FF: no repair (worst 10.8, 10.6, 10.0 ps)

On the new global route the timer found no pin over the library's 320 ps
limit, and one net over the 288 ps of the 10% margin::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 2 buffers in 1 nets.
    slew repair on the new global route: 2 cells added or resized

Which net it buffered was not read out. The detailed route then took
3 hours 1 minute on 4 threads, with 18,834, 2,648, 2,091, 118, 8 and 0
violations after its passes, 315,186 um of wire and a peak of 19.5 GB.

Sign-off
--------

::

    PASS  electrical   13 of 13 items passed, 689 s
    PASS  slack        36 of 36 items passed, 693 s
    SIGNOFF PASS ansd: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

===========================  ====================  ====================  ====================
Figure                       route-5               route-6               route-7
===========================  ====================  ====================  ====================
setup func SS / TT / FF      +85.2 / +309.7 /      +90.5 / +341.5 /      +91.9 / +335.6 /
                             +385.0 ps             +407.4 ps             +403.7 ps
hold func SS / TT / FF       +14.5 / +12.2 /       +7.3 / +6.1 / +3.5    +9.9 / +7.1 / +4.8
                             +4.3 ps               ps                    ps
hold shift SS / TT / FF      +14.5 / +12.2 /       +7.9 / +7.3 / +3.5    +8.9 / +7.1 / +5.1
                             +4.3 ps               ps                    ps
worst signal slew            304.5 ps at SS        333 ps at FF, 18      314.1 ps at FF
                                                   pins over 320         (``_61561_/B``)
clock slew at TT             44.0 ps               47.5 ps               45.1 ps
port skew, clock skew        50.3, 109.4 ps        46.9, 105.9 ps        46.5, 108.6 ps
IR drop                      0.54% (3.76 mV)       0.54% (3.77 mV)       0.54% (3.76 mV)
DRC judged, stock markers    0, 29,064             0                     0, 29,160
placed cells, hold buffers   49,721, 4,272         49,749, 4,300         49,751, 4,300
power (workload at TT)       70.9 mW               not recorded          70.95 mW
===========================  ====================  ====================  ====================

Setup at SS is +91.9 ps, above the +88.6 ps of run route-1 that the closure
asked to keep, and every check passes. Cell figures are from ``make
cell-report`` on the trial's database (40,709 cells without hold buffers,
tree and repair cells, as in route-5).

What it does not show
---------------------

- The slew margin is thin: ``_61561_/B`` ends at 314.1 ps at FF, 5.9 ps
  inside the limit. The repair works on global-route parasitics, which
  saw no pin over 320 ps where the detailed route had made 333 ps in
  route-6, so this run does not show that the repair holds that pin; the
  detailed route of this run simply came out different (other thread
  count, two more buffers). A slew check on the extracted wires after the
  detailed route, with a repair and a route of its own when it finds a
  pin over, would close the gap; it costs another detailed route.
- The I/O ECO revision was not run on this base.
- It ran with ``THREADS=4``, not from a clean checkout, so it is not a
  release candidate by itself. The change goes in with a whole ``make
  signoff`` of both revisions.

.. image:: img/route-7.png
   :width: 480
