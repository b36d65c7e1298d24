ndr-1: spacing of the ECO's new wires to the clock root nets
===========================================================

The held routing round (run eco-held-1) routes the ECO's changed nets in a
scratch session where every other net, the clock tree included, is a
special net. There the ten root nets of the two clocks' trees lose their
non-default rules (``CTS_NDR_0`` to ``CTS_NDR_3``: width 18 nm and spacing
36 nm on M1 to M3, 24 and 48 nm on M4 and M5, 32 and 64 nm on M6 and M7,
twice the default spacing), so a new
signal wire could run at the default spacing beside a root wire. Run
route-13 showed what that costs when the rule is taken off for a whole
route: every register's clock came 10 to 13 ps later. The clock
comparison of ``make check-eco`` passed on eco-held-1's ECO, but the
spacing itself had not been measured.

``scripts/ndr_spacing.py`` measures it. For every net with a non-default
rule, it lists each wire or via shape of another regular net on the same
layer that lies closer than the rule's spacing, and with ``BASE`` it also
lists the pairs that the base lacks and the nets whose shapes differ from
the base's. It walks each wire's opcodes as odb's shape iterator does and
stops on any shape that differs from ``dbWire::getShape``. The shapes of 23
nets, among them nine root nets, were compared with the same nets rebuilt
from ``io_eco.def`` and agreed exactly.

Runs
----

One thread each, about 50 s and 0.5 GB per pair of databases::

    DB=<eco>/io_eco.odb BASE=<base>/18_route_repair.odb OUT=B.tsv NETS=<eco>/io_eco_pins.held.nets \
      openroad -no_init -threads 1 -python -exit scripts/ndr_spacing.py

======================================  =======================  ========================  =================
Database                                pairs below the rule     of them on the rule       new against
                                        (closest)                net's tapered pieces      the base
======================================  =======================  ========================  =================
release 1.1 base                        23 (18 nm)               23                        base
eco-held-1's ECO (held round)           23 (18 nm)               23                        0
release 1.1 build's base                18 (18 nm)               18                        base
release 1.1 build's ECO (full round)    0                        0                         0
======================================  =======================  ========================  =================

eco-held-1's ECO has exactly its base's 23 pairs, and none involves one
of the 433 nets that the round routed (``nets of DB whose shapes differ
from BASE or are not in it 433``). With the rule's spacing tripled in a
scratch copy, still no routed net appeared; the closest routed net to a
root wire on the same layer is about 4 um away (``net3530`` to
``clknet_0_clk`` on M2 and M3). The changed nets lie at the stream ports
and their registers, away from the root nets.

Every pair in every database is on M2 at a tapered piece of a root net,
where the router gives the pin access of a rule net the default width and
spacing (``TAPER`` in the DEF), for example ``axil_clk_regs`` beside
``_32590_`` at (22.54, 2.76) um, 18 nm apart. So the full router keeps the
rule on every untapered root wire, and the held round did not change that.

Checks seen to fail
-------------------

::

    ndr spacing: FAIL: DB /var/cache/ndr-out/no_such.odb does not exist
    ndr spacing: FAIL: DB /var/cache/ndr-out/empty.odb is empty
    ndr spacing: FAIL: DB .../flow/11_repair.odb has no non-default rule

The last is a database from before the tree. The script also stops on a
rule without nets, on zero shapes, on a listed net missing from the
database and on any wire it cannot decode.

Not done: the script compares routed wires only (no special wires, pin
shapes or obstructions), and counts one spot as several rows when wire
and via shapes both face it. It was run on eco-held-1's databases and on
release 1.1's build, not yet on a release run's ECO.
