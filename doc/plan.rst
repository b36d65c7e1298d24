Amesburyite-ANSD specification
==============================

Amesburyite-ANSD is a tANS entropy decoder for the storage decompression
unit of a console SoC. Compressed blocks arrive from the storage DMA on a
128-bit AXI4-Stream. The block splits each block into substreams, and each
of its ``LANES`` decoder lanes turns one substream at a time back into
bytes, one byte per cycle. Decoded bytes leave for the LZ back end on a
second 128-bit AXI4-Stream, one packet per substream, with the substream
number on TDEST. A 32-bit AXI4-Lite port holds configuration, status and
counters. The SoC has two such decoders, one per decompression queue.

The block is a flat hard macro in ASAP7. The main clock ``clk`` runs at
850 MHz (1176 ps), or at 1 GHz (1000 ps) in the 1 GHz grade (section 1 GHz
grade), and the AXI4-Lite clock ``axil_clk`` is ``clk`` divided by two. ``LANES`` is a parameter of ``ansd_top`` between 4 and 6 and is 6
in this implementation. The ports and registers are listed in the interface
description, which is the reference for verification.

Units
-----

======================  ======================================================
Module                  Function
======================  ======================================================
``ansd_top``            ports, reset pipelines, AXI4-Lite clock gate, wiring
``ansd_in_parser``      input register slice, block and substream headers,
                        counts into the counts macro, payload into the FIFOs,
                        format checks
``ansd_table_builder``  reads one substream's counts and writes its 512 decode
                        entries into the idle table of its lane
``ansd_refill_fifo``    8 entries of 128 bits per lane, read 32 bits at a time
``ansd_lane``           two interleaved tANS states, the bit window, one byte
                        per cycle
``ansd_out_packer``     two 16-byte staging buffers per lane, round-robin over
                        ready beats, output register slice
``ansd_axil_regs``      AXI4-Lite slave, configuration, status, counters, irq
``ansd_table_ram``      wrapper of ``fakeram_256x64`` with its port mux
``ansd_counts_ram``     wrapper of ``fakeram7_256x32``
``ansd_clock_gate``     wrapper of the ASAP7 integrated clock gate
``ansd_reset_sync``     reset distribution pipeline
======================  ======================================================

Normal operation
----------------

The DMA sends a block: a block header beat, then the substream headers,
each followed by its normalized symbol counts, and payload chunks. The
parser assigns each substream to a lane in round-robin order, writes its
counts into one bank of the counts macro and asks the table builder for a
table. The builder writes the 512 decode entries into the lane's idle table
half. Payload chunks go into the lane's refill FIFO. When a lane finishes a
substream it switches to the other half of its table, where the next
substream's table is normally already waiting, so the build time is hidden
behind the decode of the previous substream.

Each lane emits one byte per cycle into one of its two 16-byte staging
buffers. The packer sends a full buffer, or the buffer that holds the
substream's last byte, as one output beat.

Stream format
-------------

Every beat is 128 bits. Fields are little-endian: bit 0 of a field is the
lowest numbered bit of its range. Beats that are not payload or counts
carry a type in bits [3:0]. Reserved bits are sent as zero and ignored.

Block header (type 1)

=========  ===============================================================
Bits       Field
=========  ===============================================================
[3:0]      type, 1
[15:8]     lane count that the stream was encoded for, equal to ``LANES``
[31:16]    number of substreams in the block, 1 to 65535
=========  ===============================================================

Substream header (type 2), followed by exactly 32 count beats

=========  ===============================================================
Bits       Field
=========  ===============================================================
[3:0]      type, 2
[15:8]     substream number, equal to the substream's index in the block
           modulo 256 (the first substream of a block is number 0)
[31:16]    decoded length in bytes, 0 to 65535
[55:32]    payload length in bits
[72:64]    initial state of state A, 0 to 511
[88:80]    initial state of state B, 0 to 511
=========  ===============================================================

Count beat j (0 to 31) holds count(8j + i) in bits [16i+15:16i] for i = 0
to 7. A count is the normalized frequency of a byte value and lies between
0 and 512. The 256 counts of a substream sum to exactly 512.

Chunk header (type 3), followed by 1 to 8 payload beats

=========  ===============================================================
Bits       Field
=========  ===============================================================
[3:0]      type, 3
[15:8]     substream number
[18:16]    number of payload beats that follow, minus one
=========  ===============================================================

A substream with a payload of P bits has ceil(P/128) payload beats, spread
over one or more chunks. Payload bit p is bit (p mod 128) of the substream's
payload beat floor(p/128), counting beats over all its chunks in order.
Bits past P in the last beat are zero and unused.

A block ends with TLAST on its last beat, which is the last count beat or
payload beat that the block's substreams need. TLAST is low on every other
beat.

Lane assignment and ordering rules
----------------------------------

Substreams are assigned to lanes in header order: the first substream of a
block goes to lane 0, the next to lane 1, and so on, wrapping after lane
``LANES``-1. Each lane uses its two table halves alternately, one
substream each. The substream number is only a label for TDEST. It is never
used to select a lane, table half or counts bank.

The encoder keeps three ordering rules, on which the decoder relies to avoid
a deadlock. The parser checks each of them.

1. A substream's header comes before its chunks.
2. Chunks of substreams on one lane come in substream order, so every chunk
   carries payload for the oldest substream of its lane that still expects
   payload.
3. A substream header comes after the last chunk of the substream of the
   same block that was assigned to the same lane two substreams earlier
   (2·``LANES`` headers earlier), whose table half it will reuse.

A substream that decodes with no payload is legal (a count of 512 on one
symbol decodes with no bits). The encoder orders chunks so that no lane's
FIFO runs dry while other payload is waiting, but the decoder's correctness
never depends on that.

Decoding
--------

The table has 512 states (table log 9) over 256 byte symbols. A state is an
index x from 0 to 511. Its table entry holds a symbol s, a bit count nb
from 0 to 9 and a base from 0 to 511. One decode step with state x emits s,
reads the next nb bits of the payload as an unsigned value v (the first bit
read is bit 0 of v) and sets x to base + v.

A substream of decoded length N uses two states. State A starts at the
header's initial state A and decodes bytes 0, 2, 4 and so on. State B starts
at initial state B and decodes bytes 1, 3, 5 and so on. The steps alternate
A, B, A, B, and read the payload in one sequence from bit 0. A substream of
odd length ends with a step of state A. A substream uses exactly its P
payload bits. When a step would read beyond bit P-1, the missing bits read
as zero, and the substream ends with a payload length error.

Table construction. Let C(s) be the sum of count(t) for t < s. The 512
slots in symbol order give slot k to the symbol s with C(s) <= k <
C(s)+count(s), at rank r = k - C(s). Slot k is placed at state

    u(k) = 2·((floor(k/2)·101) mod 256) + (k mod 2)

which is a permutation of 0 to 511 because 101 is odd. Slots 2j and 2j+1
land in the two states of one table word, so the builder writes a whole word
per cycle. The entry at state u(k) holds s, nb = 9 - floor(log2(x)) and
base = (x << nb) - 512, where x = count(s) + r. For example, a count of 3
gives nb = 8, 7, 7 and base = 256, 0, 128 for ranks 0, 1, 2. A count of 512
gives nb = 0 and base = r, so the state never changes and no bits are read.

Table word w of a lane's table macro holds the entry of state 2w in bits
[20:0] and that of state 2w+1 in bits [52:32]. An entry is
{base[8:0], nb[3:0], s[7:0]} from bit 20 down to bit 0. The rest of the word
is zero.

Format errors
-------------

The parser checks every beat against the format. The first violation sets
the sticky ``format_error`` flag, records its code in ``ERROR_CODE`` and
raises ``irq`` if enabled. When one beat breaks several rules, the lowest of
their codes is recorded. The parser then discards input from the beat that
raised the error up to and including the next beat with TLAST, so an error
beat with TLAST ends the discard itself. A payload beat whose TLAST is wrong
(code 6 or 7) is still written into its FIFO.

====  =================================================================
Code  Violation
====  =================================================================
1     the first beat of a block is not a block header with lane count
      ``LANES`` and a non-zero substream count
2     a count above 512
3     the counts of a substream do not sum to 512
4     a substream header before the last chunk of the substream
      2·``LANES`` headers earlier (rule 3)
5     a chunk whose number is not that of the oldest substream still
      expecting payload on any lane, or that carries more beats than that
      substream still expects (rules 1 and 2)
6     TLAST before the block's last beat
7     no TLAST on the block's last beat
8     a substream number that is not the substream's index in the block
      modulo 256
9     a beat of another type where a substream header or chunk header is
      expected, or a substream header after the block's last substream
10    a lane ended a substream having used a different number of payload
      bits than its header gave (found by the lane; the parser goes on)
====  =================================================================

A substream counts as accepted once its last count beat has passed codes 2,
3 and 6. Only accepted substreams take a lane, a table half and a counts
bank. When the parser stops on an error, accepted substreams that still
expect payload are completed with zero beats, which the parser writes into
their FIFOs while it discards the input. Every accepted substream therefore
decodes its full decoded length and ends its packet with TLAST, and no
lane, table or bank is left waiting. Bytes decoded from the zero beats
carry no information. The parser accepts the next block header only when
the discard has reached TLAST and all zero beats are written. A malformed
stream can never hang the block, and a good block that follows decodes
correctly.

The lane's own check (code 10) also covers a header that declares more
payload than its symbols use. The lane reads and drops the rest of its
substream's payload, one 32-bit word a cycle, before it starts the next
substream, so leftover bits never reach the next substream. Where the
excess is large, such a header holds the lane for as long as the drop
takes, and the input as well whenever the lane's FIFO is full.

The lane finds code 10 when it releases the substream's table half, after
the last byte and any dropped payload. Code 10 sets ``format_error`` as a
parser error does, and ``ERROR_CODE`` takes whichever error is found first.
A parser error found in the same cycle as code 10 is recorded instead.

Substream numbers and TDEST
---------------------------

Substream numbers start at 0 in every block and wrap after 255, so two
substreams can carry the same number: the same index in two blocks, or
indices 256 apart in one block. Two packets with the same TDEST must never
interleave on the output. The parser therefore holds a substream header,
without accepting it, while an earlier substream with the same number has
not yet had its TLAST beat taken by the output register slice. The earlier
substream has all its payload by then (it belongs to an earlier block, or
rule 3 applies to it), so the hold always ends.

A substream with decoded length 0 gives one beat with TKEEP all zero and
TLAST set on its TDEST.

Lane
----

Each lane decodes one substream at a time from its active table half. Its
loop has two stages, and the two states take turns in them.

=====  ===================================================================
Stage  Work
=====  ===================================================================
R      the table macro reads word x[8:1] of the active half; x[0] selects
       the entry, which is registered
D      v = the next nb bits of the bit window; the next state is base + v;
       the bit pointer advances by nb; the next state goes through the
       stall mux and the port mux to the macro's address pins
=====  ===================================================================

A state returns to its table exactly two cycles after its last read, and
the bit pointer advances every cycle. Neither stage can be split, so the
whole D stage fits one clock period. The macro's own input register is the
only address register in the loop, so the lane keeps a shadow copy of each
address it issues. A stall freezes the entry register, the window and the
pointer, and the stall mux drives the shadow address back to the macro,
which re-reads the word of the state in flight. The macro's enable stays
high during a stall because its output is undefined while the enable is
low.

A stall comes from registered conditions only:

- the window holds fewer than 9 bits while words of the substream's payload
  are still to be read from the FIFO,
- both staging buffers of the lane are full, or
- the next substream's table is not ready.

The bit window is refilled 32 bits at a time from the FIFO. At the end of a
substream the last symbols decode from the bits already in the window.
After its last byte the lane drops any of the substream's payload words not
yet read, releases the table half to the builder and switches to the other
half.

Output packer
-------------

Each lane writes its bytes into one of its two 16-byte staging buffers,
filling byte 0 first. A buffer is ready when it is full or holds its
substream's last byte. The packer takes ready buffers in round-robin order
over the lanes into an output register slice, so that every output comes
from a register. A beat carries its bytes from byte 0 up, TKEEP marks them,
TDEST is the substream number, and TLAST is set on a substream's last beat.
Beats of one substream leave in order. Beats of different substreams may
interleave in any order.

Throughput
----------

Peak throughput is one byte per lane per cycle (6 bytes a cycle). The
sustained workload is one block of four 4 KiB substreams per lane of
text-like data at 5 to 7 bits a symbol, with the back end always ready. It
must reach five-sixths of peak (83.34%) measured from the first input beat
to the last output beat:

    sustained_pct = 100 · bytes / (LANES · cycles)

Builds are hidden behind decodes except at the start, where the first
``LANES`` builds run one after another. A build takes 256 word writes plus
any cycles stalled behind the parser's counts writes, which have priority on
the one port of the counts macro. A counts header holds the parser for 128
cycles (one counts word a cycle), so each FIFO must cover 128 cycles of
consumption: 8 entries of 128 bits last 146 cycles at 7 bits a symbol.

The sustained figure assumes that the encoder sends each substream header
only when the parser can take it, that is, once the build of the substream
two headers earlier has finished. A header sent earlier is held, and so is
all payload behind it, for every lane.

Clocks
------

There is one clock tree, rooted at ``clk``. The AXI4-Lite registers are
clocked by an integrated clock gate behind ``ansd_clock_gate``. The SoC's
clock controller drives ``s_axil_aclken`` high in each main cycle that ends
on a rising edge of its own 425 MHz AXI4-Lite clock, so the block receives
the phase of the divided clock at its boundary. An ordinary register
captures ``s_axil_aclken``, and the gate's enable is its inverse. Because
``s_axil_aclken`` alternates every cycle, that inverse equals
``s_axil_aclken`` in the cycle that it gates. The RTL asserts the
alternation.

The SDC defines ``axil_clk`` at the gate's output as a generated clock of
``clk`` with edges 1, 2 and 5. Every path between the two domains is then a
timed single-cycle path of one ``clk`` period (1176 ps, or 1000 ps in the
1 GHz grade), and no crossing needs a synchroniser. A
level may cross between the domains but a pulse may not, since an AXI4-Lite
register holds its value for two main cycles. The main domain therefore
takes commands from the AXI4-Lite domain as toggles with a level mask, and
main-domain events reach the AXI4-Lite domain as sticky flags.

The capture register of ``s_axil_aclken`` has no reset. With a reset, a main
reset alone would hold it at 0, leave the gate enabled in every cycle and
run ``axil_clk`` at the main clock's rate, so AXI4-Lite handshakes and
two-cycle paths (2352 ps, or 2000 ps in the 1 GHz grade) would fail during
the reset. It follows the port from the first cycle, at
every reset.

Clock gating is used throughout. Every register bank with an enable sits
behind an ``ansd_clock_gate`` instance whose test enable is ``scan_en``. In
shift mode ``scan_en`` is 1, every gate is open and the whole design runs on
``clk`` at 10 ns.

Clock tree
----------

Every register sits exactly one cell below a single trunk from ``clk``.
That cell is a clock gate, or, for the 499 registers without an enable, a
leaf buffer. The trunk is built after placement by the tree builder with
LVT buffers sized for M5 wires, and its only sinks are the gates and the
free registers. No gate has a subtree of its own, except the AXI4-Lite
gate.

Before the trunk is built, each gate is copied by location. The flops
behind a gate are split in halves along the longer side of their bounding
box until a group holds at most 20 flops within 30 um (half perimeter).
Each group then gets its own copy of the gate at its centre, with the same
enable and test enable. The netlist's 261 gates become 860 this way. A
FIFO entry of 128 flops, for example, becomes nine or ten gates, most of
16 flops, and a lane's descriptor of 66 flops spread along the lane
becomes eleven gates of 2 to 17 flops (run tree-1). Each gate is sized by its load: ICGx2
for up to 6 flops, x3 up to 10, x4 up to 14 and x5 above. ICGx1, once used
for up to 3 flops, is not: a copy on two flops 28.6 um apart gave them
56.5 ps of clock slew at TT on the extracted wires of the release 1.1
build, and 60.4 ps after the I/O ECO, against the 60 ps of the
requirements; an ICGx2 on the same wires gives 30.8 ps (run release-1.1,
clock slew probe). The
AXI4-Lite gate keeps one instance because ``axil_clk`` is defined on its
output, and the builder gives it a subtree of its own that reaches that
domain's register groups and their gates.

Levels
~~~~~~

The ``clk`` pin is in the south-west corner and the trunk's root is at the
centre of the die, so a register's clock passes seven cells, or eight or
nine behind a gate with delay buffers. The arrivals below are at SS on the
extracted wires of the release 1.1 build's base (``17_final.odb``, whose
clock wires the routed repair keeps), with the sign-off derates.

=====  ==========================================  =======================
Level  Cell                                        Arrival at its output
=====  ==========================================  =======================
1, 2   two BUFx6f repeaters on the 130 um from     31 ps, 57 ps
       the pin to the root
3      root, BUFx12 at the centre                  106 ps
4, 5   two levels of the H-tree, BUFx12            154 to 158 ps, 196 to
                                                   209 ps
6      cluster buffer, BUFx8 for up to 16 gates    241 to 287 ps
       or 20 flops within 20 um (73 of them)
(6a)   one or two BUFx2 delay buffers ahead of     262 to 328 ps
       89 early gates
7      gate (859) or free registers' leaf buffer   299 to 368 ps at the
       (40)                                        registers
=====  ==========================================  =======================

The insertion delay is the sum of these levels. The two repeaters bring
the clock to the root's input at 67 ps, the root takes 39 ps, and each
H-tree level about 40 to 50 ps, to at most 209 ps at the cluster buffers'
inputs. A cluster buffer with its load and wire takes 36 to 65 ps, and a
gate 23 to 73 ps. The largest insertion delay, 372.2 ps at SS in ``make
check-clock`` on the routed database (456.8 ps in run route-8), is the
sum of the latest path: 209 ps to the cluster level, about 65 ps in the
most loaded cluster buffer and its wire, and about 73 ps in an ICGx5
gate of 20 flops with a slow input edge, plus the wire to the flop, or
the same depth through the free registers' subtree, whose trunk crosses
166 um to its leaf buffers (360.9 to 368.0 ps at the leaf split
buffers). The mean register arrives at 338.1 ps at SS, against 390 to
396 ps on release 1.0's tree, which had two buffer levels below every
gate and delay buffers ahead of the gates to balance them (runs route-5
and tree-1). Release 1.1's release run, with BUFx8 macro buffers and no
ICGx1, has the same levels: its largest insertion delay is 368.8 ps at SS,
at ``packer.staging[5].send_data_q[63]`` behind an ICGx5 copy on a
cluster buffer, and its mean 338.8 ps (run release-1.1, release run).

The skew follows from the same levels. The last cell's delay varies most:
a gate of one flop took about 25 ps at ICGx1 (run tree-2; the smallest
gate is now ICGx2), a gate of 20 flops at ICGx5
with a slow input edge about 73 ps, and the cluster buffers add up to
30 ps more between a light and a heavy leaf (run tree-2). The H-tree adds
about 13 ps. After the corrections below, the registers arrive over
62.6 ps at placement (run tree-2, trial b) and over 71.2 ps at SS on the
routed database of the release 1.1 build; routing has added 7 to 12 ps to
the placement span (route-8: 106 to 118 ps; route-12: 78.5 to 85.8 ps;
the build: 62.6 to 71.2 ps; the release run: 61.5 to 70.3 ps, runs
tree-3 and release-1.1). The release's target is 80 ps at SS on the
routed database, which ``make check-clock`` holds: a placement span of
about 65 ps leaves 15 ps for routing, more than the 12 ps seen.

Corrections
~~~~~~~~~~~

Four corrections follow in the same stage, so that every later stage
starts from a balanced tree:

* The builder leaves a few flops and gates outside every cluster and hangs
  them on a trunk net a buffer level higher, where they come out about
  65 ps early. Each is moved to the nearest leaf net of its own kind with
  room, up to 20 flops or 16 gates.
* A leaf of free flops that takes such far flops can span 90 um. Every leaf
  net that spans more than 50 um is split into groups of flops within
  20 um, and each group except the one nearest the leaf buffer gets a
  buffer of its own, fed from the leaf buffer's own input. The split flops
  keep the depth of every other leaf.
* The builder balances the free registers' subtree against the gates as
  if a gate had no delay, so those registers came out about 40 ps early.
  The subtree's root is moved to the trunk net that brings both means
  closest together.
* The 60 gates and leaf buffers whose registers lie furthest beyond 20 ps
  from the median driver are corrected. An early one, most often a gate
  copy of one to three flops, gets one or two BUFx2 beside it at
  its clock input, whichever count brings its registers nearest the
  median. A late one is tried on the four nearest trunk nets whose arrival
  would correct it, and keeps the best. Early gates were first moved to
  later leaf nets as well, but each move loaded its new leaf: five small
  gates on one leaf of 16 ICGx5 gates gave that leaf 113 ps of slew, and
  its registers became the latest of the block (run tree-2). A gate that
  is clocked early also shortens its enable path, which is the block's
  worst setup path.

Behind the AXI4-Lite gate come two buffer levels and, for most of its
registers, a register group's own gate. The gate gets its own buffer on an
early trunk net, chosen by measurement so that the mean arrival of the
AXI4-Lite registers matches that of the main registers.

The macros are clocked about 60 ps ahead of the registers, which is the hold
budget at their inputs. Their clock pins are taken off ``clk`` before the
tree is built. Afterwards each macro gets a BUFx8 of its own beside its
clock pin, fed from a tree net with no clock gate above it whose arrival
gives a lead closest to 60 ps. A BUFx4 took 70 to 75 ps at SS on the
macro's 25 fF clock pin, too slow for some macros to reach that lead from
any of the nets tried, and one lead ended at 29.5 ps in the release 1.1
build (run tree-2, trial c). The early clock costs the path into the
macro address the same 60 ps, and that path has about 260 ps of slack.

The port budgets count from the mean arrival at the registers, so the SDC
is read again once the tree exists.

Scan chains are stitched by location after global placement, before any
clock tree exists. Once the tree is built, each chain keeps its flops and
its last flop but is ordered again by clock leaf: its flops are grouped by
leaf net, the groups follow the chain's old path in bands of 20 um, and
inside a band they go from the latest leaf to the earliest, since a shift
from a later leaf to an earlier one needs no hold buffer.

Hold is repaired one corner and mode at a time, because with two corners
loaded the timer gives ``axil_clk`` its slow-corner latency at the fast
corner too. The order is SS with setup, FF in function mode, SS in shift
mode (where the AXI4-Lite inputs hold for no time from the mean arrival),
and FF again on the global routes. Shift mode gets one more session at FF
on the global routes. The margins are 0 ps in the function-mode session at
FF before routing, 10 ps in the shift-mode session at SS, and 5 ps in both
sessions on the global routes. In run route-1, global-route parasitics at
FF read hold at most 15.7 ps better than the extracted wires for 99.9% of
the endpoints, which first set 15 ps there. With the new tree, run tree-1
found 1,955 endpoints below 15 ps at FF on the global routes but only 92
below zero, most of them scan inputs between leaves, so a 15 ps margin
bought about 2,300 hold buffers for endpoints that hold after routing.
With the margins above, the stages before routing placed 1,442 hold
buffers (run route-12, against 3,691 in run route-11), and the routed
repair below closes the few endpoints that the extracted wires put below
zero.

A stage on the routed database (``18_route_repair``) closes the last hold,
slew and capacitance misses against the same parasitics and constraints
as sign-off. Each mode and corner gets a session of its own on wires
extracted with the platform's via resistances, in a session that writes
no database. Each session reads the SDC after the SPEF, so that the port
budgets count from the mean arrival with the wires loaded, and reads
sequential libraries in which the clock gates pass the clock when their
test enable is held at 1.

The stage works in rounds. A check pass times hold in both modes, and
slew and capacitance in function mode with ``scan_en`` free, at SS, TT and
FF on one extraction of the database. When no hold slack is below zero
and no pin is over its limit, that database is the stage's, wires and
all; the check triggers on zero because a checked database is timed
exactly as sign-off times it. Otherwise each hold session repairs every
endpoint below a 5 ps margin while the tree is held, and three slew
sessions repair every pin within 10% of its limit, with the tree's
buffers held but not its gates, which are dont-use cells and cannot be
resized. The stage then removes every signal wire and guide and routes
them all again from a fresh global route on the repaired placement, while
every clock net keeps its wires, guides and non-default rule, because
this router's detailed route over kept signal wires does not converge on
this block (runs route-2, eco-trial-1, route-5 and reroute-1). The next
round's check pass judges that route, since a full route moves hold by
several picoseconds either way: in run route-13 a scan input's wire came
out shorter and its hold at SS went from +8.2 to -7.7 ps. The stage stops
when a check still fails after three routing rounds. Its database is the
one that the GDS, the netlist and the checks take.

The slew check on the extracted wires was added after run route-12, whose
routed database had the test enables of ten gate copies at 323 to 341 ps
at FF against the 320 ps limit, where the placement and global-route
repairs had seen them inside it. With the clock nets' wires kept, the
round leaves the tree as the tree stage and the first detailed route
built it. Taking the root nets' non-default rule off for the round, as a
trial of run reroute-1 had done to avoid the router's spacing markers at
the kept wires' pins, let the new signal wires run at the default spacing
beside the root: its load rose from 19.7 to 27.3 fF and every register's
clock came 10 to 13 ps later (run route-13), so the rules stay on.

The I/O ECO's routing rounds differ. The change order
freezes the tree, and a route of every signal wire moves the coupling of
the kept clock wires all over the die (2.5 ps at SS and 4.9 ps at FF at
the latest register in release 1.1, against a 2 ps tolerance). In the
held round, the default since commit fc9858e and release 1.1.1's, the
rounds (``flow/reroute_held.tcl``) route only
the changed nets, in a scratch session (``flow/held_route.py``) where
every other routed net is a special net with special wires of its wire's
shapes, which the router neither routes nor moves; the new wires are
encoded into the round's database, read back, and checked against the
held wires in a fresh session (``flow/held_check.tcl``). The router
neither avoids nor reports corner spacing between its minimum-area patches
and special wires, so each held VIA23 pad's open end on M3 gets a cap 20
nm long, which its spacing check does respect, and the nets of each
marker that the check still finds are routed again, with every other wire
held, for up to ten sessions. On release 1.1's base that took five
sessions and kept the ECO's clock within 2 ps of the base's (run
eco-held-1), and on release 1.2's base seven, with 16, 11, 7, 1 and 0
markers in the last five (run release-1.2-2).
``ECO_ROUTE_ROUND=full`` gives release 1.1's round.

Three faults of the sessions before routing came to light on the way (run
route-5). The first two are corrected in the flow since commit 0f20375
(run route-8); the third is not:

* The timer of the flow passed no clock through a clock gate whose test
  enable is held at 1, so the shift-mode sessions (``14_hold_shift`` and
  ``15_route_hold_shift``) timed no register behind a gate. Sign-off times
  them, and found the shift-mode misses of runs route-1 to route-4. The
  hold sessions before routing now read the run-time libraries of
  ``flow/icg_liberty.py``, as the routed repair does
  (``flow/timing_session.tcl``).
* Every hold session read the SDC before the parasitics, so the reference
  register of the port budgets was chosen without wires. At SS the
  ``scan_in[6]`` path then read 10 ps better than at sign-off. The
  sessions now estimate the parasitics, read the SDC and estimate them
  again.
* The chain order puts the latest leaf of the first band next to the
  ``scan_in`` port (``scan_in[6]``, run route-4). With the new tree it is
  still the worst hold path at SS and TT, at +8.6 and +10.2 ps (run
  route-11). It stays: the port's path is repaired like every other
  endpoint and holds, while putting an earlier leaf first would add a hop
  to a later leaf, which needs hold buffers, to every chain.

With the first two corrected, the routed repair's check pass found one
endpoint at -0.4 ps where route-4's had found -12.1 ps, the repair added
34 hold buffers where route-5's added 72, and setup at SS rose from +85.2
to +91.9 ps (runs route-6 to route-8).

The repair's route of every wire takes a new global route, whose paths
differ from the first one's, and in run route-6 it left 18 signal pins
over the 320 ps slew limit, since nothing after the first global route
repaired slew. So every reroute (``flow/reroute.tcl``, in the routed
repair and in the I/O ECO's pin stage) also repairs slew and capacitance
on its own global route with the margins of ``flow/route_global.tcl``,
10%, before its detailed route. The clock nets and the tree's buffers are
held, and only the added and resized cells are legalized. That repair
sees global-route parasitics only, so the routed repair's check pass
above judges the result on the extracted wires.

Resets
------

Both resets are active low and synchronous, because ASAP7 has no scan
flip-flop with an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - Domain
     - Minimum length
     - What it clears
   * - ``aresetn``
     - main
     - 8 ``clk`` cycles
     - the datapath, every table valid flag and FIFO, the main-domain status
       (flags, ``ERROR_CODE``, counters), both ends of every toggle pair
   * - ``s_axil_aresetn``
     - AXI4-Lite
     - 4 ``axil_clk`` cycles (8 ``clk`` cycles)
     - ``IRQ_ENABLE``, the flags and ``ERROR_CODE``, any AXI4-Lite
       transaction, both ends of every toggle pair

Each reset is distributed through a two-stage register pipeline in its own
domain. Logic in the other domain uses that pipeline's output, never the
port, so a reset port is only timed in its own domain. The minimum lengths
cover the two pipeline stages, the edge at which the logic takes the reset,
and one edge of the other domain for the far end of each toggle pair, with
a margin of two cycles of the reset's domain. ``s_axil_aresetn`` is sampled
only on ``axil_clk`` edges and must be held through at least four of them.
The flags and ``ERROR_CODE`` stay clear up to and including the second
AXI4-Lite edge at which ``s_axil_aresetn`` is sampled high, so a flag event
until then is lost.

The port handshake registers (``s_axis_tready``, ``m_axis_tvalid`` and the
AXI4-Lite ready and valid registers) are held in reset while either the
reset port or the last pipeline stage is asserted. They fall at the first
edge at which the reset port is sampled low, so a transfer at that edge
still takes place. An input beat taken at that edge is lost with the reset,
and an AXI4-Lite transaction whose address or write data is taken then is
abandoned. A port opens again in the same cycle as the logic behind it.

A main reset alone ends every transfer on both streams. A packet in progress
on the output is cut without TLAST, and the DMA must start again with a
block header. The configuration is kept, and AXI4-Lite reads and writes
continue to work throughout a main reset. An AXI4-Lite command written
while the main domain is in reset is dropped.

An AXI4-Lite reset alone clears ``IRQ_ENABLE``, the flags and
``ERROR_CODE``, keeps the counters, and abandons any AXI4-Lite transaction,
while the decode continues undisturbed.
A command in flight between the domains at either reset is dropped.

Memories
--------

======================  =====  ===================================================
Macro                   Count  Use
======================  =====  ===================================================
``fakeram_256x64``      12     two per lane, one per table half. The lane reads
(16.72 x 42.0 um)              its active half, and the builder writes the idle
                               half through a port mux in ``ansd_table_ram``.
``fakeram7_256x32``     1      counts, two banks of 128 words. Word i of a bank
(8.36 x 42.0 um)               holds count(2i) in [9:0], count(2i+1) in [19:10]
                               and C(2i) in [29:20]. The parser writes one bank
                               while the builder reads the other, on the one
                               port, with the parser first.
======================  =====  ===================================================

The banks are used alternately by accepted substreams. The parser holds a
substream header while the build that reads the bank it would write is not
finished, while the table builder has not yet taken the previous build
request, and while the lane that the header would take has three packets
that the output has not yet completed. The macros have a typical timing view only, so timing derates
them by 10%.

Floorplan
---------

The outline is a 1.5:1 rectangle sized from the synthesized area at 53%
starting utilization. The macros stand in two rows along the north and
south edges, with the logic in a middle band, and data flows from west to
east. Each lane's two table macros face each other across a channel of
about 12 um, the left one mirrored so that both pin edges face the channel
where the lane logic sits.

The north row holds lanes 0 to 2 from the west edge and stops about 60 um
short of the east edge, which keeps the north-east corner free for the
packer's output registers and for the output pins that the I/O ECO moves to
the north edge. The south row holds the counts macro and then lanes 3 to 5,
ending at the east edge, and starts about 50 um from the west edge, which
keeps the south-west corner for the AXI4-Lite block and the south-edge pins.

The keep-out for the die's process and thermal monitor is 20 x 20 um,
centred on the horizontal centre line a third of the way in from the east
edge. It is a hard placement blockage and a routing blockage on M1 to M4,
and the power grid has no rail, strap or via below M5 inside it.

Input stream pins are on the west edge between the rows, output stream pins
on the upper half of the east edge, and AXI4-Lite, clock, resets, scan and
``irq`` on the south edge. Signals route on M2 to M7.

The clock enters at the ``clk`` pin in the south-west corner, about
130 um of wire from the trunk's root at the centre of the die, and the
trunk fans out from there as an H-tree over the middle band and both macro
rows. Each copy of a clock gate is placed at the centre of the flops that
it clocks, so the copies sit inside their register banks, nine or ten
along each FIFO entry's flops. A gate that needs no copy stays where
placement put it, between its flops and its enable logic. The macros'
clock buffers sit beside their clock pins in the lane channels.

The I/O ECO revision moves the 155 output stream pins, ``m_axis_tready``
included, to the north edge on M5, between the halo of the north macro row
and a point 1 um short of the north-east corner. The east edge's order from
south to north becomes the north edge's order from west to east, so
``m_axis_tdata[0]`` is the westernmost pin and ``m_axis_tready`` the one
nearest the corner. This mapping was chosen because every pin list then runs
in increasing coordinate, as on the other edges, and the wires from the port
registers along the east edge nest around the corner without crossing.

Sizes and margins
-----------------

Synthesis of the full RTL at ``LANES`` = 6 gives about 42,800 cells and
6,111 um2 of standard cells (run place-2). The 13 macros add 8,778 um2
(twelve of 16.72 x 42.0 um and one of 8.36 x 42.0 um). At 53% utilization
the core needs about 28,100 um2, which at 1.5:1 gives a core of
206.01 x 136.62 um (28,145 um2) and a die of 208.17 x 138.78 um
(28,890 um2) with a margin of four rows around the core. This outline was
fixed at RTL freeze, so the floorplan no longer follows the synthesized
area. The planned 50,000 placed cells were an estimate. Scan, the clock
tree, repair and about 4,200 hold buffers brought the design to about
49,600 placed cells before detailed routing with the tree of release 1.0
(run route-3), against 55,380 with the 10,000 hold buffers of run route-1.
With the new tree of main, which has 860 gates and 753 tree cells in
all, and 3,691 hold buffers, the routed design has 47,040 placed cells
(run route-11).

Each lane's macro pair takes 2 x 16.72 um plus a 12 um channel, 45.4 um. The
north row of three lanes with 2 um gaps is 140 um long from 6 um in, which
leaves about 60 um free in the north-east corner. The south row, the counts
macro and three lanes, is about 153 um long and ends at the east edge, so it
starts about 50 um in from the west edge.

The lane's D stage has 1176 ps less 35 ps of uncertainty, 5% derates and the
macro's 55 ps setup. The R stage needs the macro's 240 ps read plus a 2:1
select before the entry register. At placement with ideal clocks the worst
path in the main domain has 191 ps of slack (run place-2), in the parser's
input slice. The table loop into the macro address has 262 ps.

A counts header holds the parser for 128 cycles plus one for the sum check.
A FIFO of 8 entries of 128 bits lasts 146 cycles at 7 bits a symbol, so
lanes keep decoding through it. A build takes 256 word writes, about 260
cycles for text-like counts and at most 513 cycles in the worst case found,
with all counts in the last word and 128 reads refused by the parser. Six
lanes finish a 4 KiB substream between them every 683 cycles, so one
builder keeps up.

1 GHz grade
-----------

The SoC's faster part runs the decompression unit at 1 GHz, so the same
silicon is closed at two periods. The 1 GHz grade keeps the function, lane
count, macros, outline, keep-out, pins, power grid and port budgets of the
850 MHz grade, and changes only ``clk`` to 1000 ps and ``axil_clk`` to
2000 ps. The port budgets stay in picoseconds (470 ps on both streams and
``s_axil_aclken``, 1,060 ps on AXI4-Lite), because the neighbours sit one
block away at either period. Each mode's constraints are those of the
850 MHz grade with the periods changed (``constraints/func_1g.sdc`` and
``constraints/eco_func_1g.sdc`` set the period and read the 850 MHz file),
so every exception and its reason carries over. Shift mode is shared.

``make GRADE=1g`` builds the grade: synthesis maps for 1000 ps and every
stage closes setup at that period. The same routed database is then
signed off twice, at 1 GHz (``signoff/ansd_1g.toml``,
``signoff/ansd_eco_1g.toml``) and at 850 MHz (``signoff/ansd.toml``,
``signoff/ansd_eco.toml``). Hold does not depend on the period, and setup
at 850 MHz has the 176 ps of the longer period on top of the 1 GHz slack.

Budget
~~~~~~

A one-cycle path at SS has 1000 ps less 35 ps of uncertainty and the
setup time of the capturing flop (12 to 30 ps). Its launch clock and data
take the 5% late derate and its capture clock the 5% early one, and the
reconvergence credit gives back the derate on the clock path that both
share. A register-to-register path with 340 ps of clock latency at each
end (357 ps late, 323 ps early, about 20 ps of credit) therefore has 920
to 940 ps for its derated data path, or 877 to 894 ps before the derate.
Run grade-1's worst path had 919.4 ps (a setup time of 12 ps) and used
990.9 ps. Every picosecond of skew between launch and capture comes
straight off this budget.

Release 1.1.1's routed databases, timed at 1000 ps on their extracted
wires (run grade-1), miss by up to 71.6 ps on 69 endpoints. The classes
below cover every endpoint under +100 ps in that run.

Path classes
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 14 34 24

   * - Class
     - Release 1.1.1 at 1000 ps
     - Where the time goes
     - Lever
   * - Lane window loop, ``fifo.read_pointer`` to ``decoder.window``, one cycle
     - -71.6 ps
     - select fanout of 503 ps from an x1 scan flop through x1 and x5 buffers to 128 mux inputs, a launch clock 53 ps later than the capture clock, and the mux, mask, shift and OR, 488 ps in 12 gates
     - scan flops may be resized, placement repair at 1000 ps with a 50 ps margin for the tree's skew, SLVT on the loop's cells
   * - Table loop, D stage, ``decoder.entry`` and ``active`` to the macro address, one cycle
     - -1.8 ps
     - entry register, mask and OR, stall and port mux to the address pins, and the macro's 55 ps setup with 10% derate
     - as above, with the macros where they are beside their lane
   * - Table loop, R stage, macro to the entry register
     - over +100 ps
     - 218 ps clock to output (typical view, +10%) and a 2:1 select
     - none needed
   * - Parser gate enables, ``word_index`` and ``skid_head`` to the gate copies
     - -65.8 ps
     - fanout of 35 and 25 loads, and a gate clock pin 49 ps ahead of its flops
     - flop resizing and repair at 1000 ps, SLVT on the enable logic
   * - Input stream to six FIFOs
     - over +100 ps
     - 470 ps outside, the port buffer tree and the entry gates' enables
     - none needed
   * - ``m_axis_tready`` to the packer's gate enables
     - -12.4 ps
     - 470 ps outside, then the packer's send logic
     - port buffer sizing in repair
   * - Builder
     - +32.8 ps
     - pair queue update
     - none needed
   * - Output stream, register to port
     - +267 ps (ECO +13.2 ps)
     - 470 ps outside, one register and the port buffer
     - none needed in the base (section I/O ECO at 1 GHz)
   * - AXI4-Lite ports
     - over +499 ps
     - 2000 ps period, 1,060 ps outside
     - none needed
   * - Crossings between ``clk`` and ``axil_clk``
     - over +100 ps
     - one ``clk`` period (1000 ps), since the edges are 1, 2 and 5
     - none needed
   * - ``registers.byte_count``
     - -0.2 ps
     - 32-bit add of the beat's byte count
     - repair at 1000 ps

Levers
~~~~~~

Every class that misses is closed in the implementation, in this order:

#. **Synthesis at 1000 ps.** ABC maps for the grade's period, which gave
   +30.7 ps at placement with ideal clocks against +15 ps for the 850 MHz
   netlist timed at 1000 ps (run g1-1).
#. **Scan flops may be resized.** The flow maps every register to an x1
   scan flop, and the 850 MHz grade keeps every SDF cell off limits to
   repair. In the 1 GHz grade repair may size the rising-edge scan flops
   (SDFHx1 to SDFHx4, in any flavour), which have the same pins and scan
   function. The lane loop's pointer flop and the parser's ``word_index``
   and ``skid_head`` flops are the first to gain.
#. **Setup repair with a margin for the tree.** The tree adds about 50 ps
   of skew to the lane loops, since the FIFO's pointer flops are free
   registers and the window flops sit behind gate copies. Placement repair
   therefore works to +50 ps with ideal clocks, the repair after the tree
   to +20 ps on propagated clocks, which also see the macros' early clock
   and the gate copies' clock pins, and the repair at global route to
   +20 ps.
#. **Vt.** Synthesis maps to LVT and RVT, and the flops and the clock tree
   are LVT. SLVT enters only through Vt swaps on paths that miss. After
   detailed routing, the Vt stage (``17_vt``) times the routed database at
   SS on its extracted wires. It first swaps every cell of every path under
   +20 ps to SLVT, which needs no placement or routing since the flavours
   share their footprint. It then tries every SLVT cell off the clock tree
   back in LVT, most slack first, and keeps a swap only where every path
   through the cell and the design's worst setup slack keep the 20 ps.
   The routed repair then checks hold again at every corner in both modes.
   Run grade-1 bounds the lever: every cell of every failing path in SLVT
   gave +4 ps at 0.93% SLVT, so the 28% bar is far from binding. ``make
   check-routed`` reports the share by unit, where a gate or buffer counts
   in the unit of the first register that it feeds.
#. **Useful skew**, held back. The registers arrive over 298.5 to
   368.8 ps at SS, a skew of 70.3 ps against the 80 ps bar, so there is
   little room. If a lane loop still misses on the routed database, the
   FIFO's three pointer flops of that lane move to a tap of the trunk
   chosen by its measured arrival, at most 43 ps earlier, so that the
   spread does not grow. A whole trunk level (about 65 ps) would widen it
   to 92 ps. Hold at FF from those flops and setup into them are then
   timed again.
#. **RTL**, held back. If a report shows a lane loop that the levers above
   cannot close, the FIFO's read pointer becomes one-hot, so that each
   select flop drives one entry's 128 mux inputs. The loop keeps its one
   cycle, and the format's two-cycle table loop is not touched.

The grade's tree needs one change of its own. Its placement spreads the
leaf drivers further, and in run g1-1's second build the tree stage's 60
corrections all went to early gate copies, which left the late leaves of
the free registers' subtree as they were: 86 ps of register skew at SS.
In the grade the tree stage corrects the 60 earliest and the 60 latest
drivers beyond 20 ps, which gave a spread of 64 ps at placement (run
g1-1, build g1-3).

Placement is not a lever here. Wires carry 11% of the worst paths' delay
(run grade-1), and each lane's FIFO, decoder and table macros already sit
together beside their macro pair.

I/O ECO at 1 GHz
~~~~~~~~~~~~~~~~

The ECO's output budget of 647 ps leaves 1000 - 647 - 35 = 318 ps inside
the block for the clock to the packer's output registers, their clock to
output and the wire to the north edge, less derates. The ECO freezes the
tree, so the base's tree and placement must already give the output
registers that room. On release 1.1.1 the ECO's worst output path had
+13.2 ps at 1000 ps (run grade-1). Timing the base at the ECO's budgets
with its pins still on the east edge does not show this, since it misses
the wire to the north edge (77 ps on release 1.1.1). So the ECO's own pin
stage is run on each routed base of the grade, and its output and input
stream are timed at 647 and 588 ps before the base is taken further. The
input stream's pins do not move, and it had +36.1 ps at 588 ps.
``m_axis_tready`` keeps the stream budget of 470 ps in the ECO.

Other targets at 1 GHz
~~~~~~~~~~~~~~~~~~~~~~

The grade scales the macros' power for the drop analysis by 1000/850, and
the logic's switching power grows with the clock, so static IR drop grows
by about the same factor. Release 1.1.1 dropped 0.58% and 0.43%, which
gives about 0.7% at 1 GHz against the 3% limit. Hold does not depend on
the period, and the faster cells that the grade brings can only shorten
hold paths, so the hold buffers are expected near release 1.1.1's 1,434,
against the bar of 2,150.

Test
----

Full scan uses 16 chains, stitched by placement and ordered again by
clock leaf once the tree exists, with ``scan_en`` shared by
the clock gates' test enables. The scan ports are declared in the RTL with
their outputs tied low, and the scan flip-flops and chains are inserted in
the flow. No chain mixes the two clock branches, and no chain ends on the
first stage of a reset pipeline.
