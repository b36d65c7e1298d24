Design review
=============

The plan was reviewed before design work by reading it against the
requirements and working concrete cases through it. Each row gives the
failing case that was shown, its severity, the fix now in the specification
and the bench run or flow run that covers it. Rows R11 to R15 come from a
second review of the plan, after the first RTL was written. Rows C1 to C6
come from a review of the new clock tree of release 1.1 (the clocking and
floorplan sections only, with the requirements), before its first routed
run. Rows G1 to G6 come from a review of the 1 GHz grade's timing plan
(the requirements, the grade's limits and the specification's sections 1
GHz grade, Lane, Clocks and Clock tree), before the grade's first routed
run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A lane stall loses the other state's table read. The macro's input
       register is the only address register, so holding the entry register
       leaves the next address on the pins and the word of the state in
       flight is never captured.
     - high
     - A shadow register keeps each issued address, and a stall mux drives
       it back so that the macro re-reads the word in flight. Stalls come
       from registered conditions only.
     - bench run ``test=stress``; placed timing of the D stage
   * - R2
     - Lane, table half and counts bank derived from the 8-bit substream
       number break when the number wraps or restarts in a new block.
     - high
     - Lanes are assigned round robin in header order, halves and banks by
       toggles. The number is only TDEST.
     - bench run ``test=many`` (300 substreams, blocks back to back)
   * - R3
     - Port handshake registers that take the reset port directly leave
       reset before the pipelined logic behind them, so a transfer in the
       first cycle after reset is lost.
     - high
     - Port handshake registers are held in reset while the port or the
       last pipeline stage is asserted.
     - bench run ``test=resets``
   * - R4
     - Toggle pairs reset on one side only repeat or run a command after a
       reset of one domain.
     - high
     - Either reset clears both ends of every toggle pair. A command in
       flight at a reset is dropped.
     - bench run ``test=resets``; four-state reset simulation
   * - R5
     - The counts macro has one port. Sharing it evenly stretches a counts
       header to about 256 cycles, longer than a FIFO covers, and all lanes
       starve.
     - high
     - The parser has strict priority. A build takes about 260 cycles for
       text-like counts and 513 at worst, within the 683-cycle cadence of
       six lanes.
     - bench runs ``test=workload`` and ``test=headers``
   * - R6
     - The south macro row with 14 um channels does not fit beside the
       south-west corner on a 205 um die.
     - high
     - Channels of about 12 um (45.4 um a lane). The south row starts about
       50 um from the west edge.
     - floorplan stage and the floorplan check
   * - R7
     - A malformed stream hangs the block (early header, count above 512,
       wrong sum, wrong lane count, TLAST against the lengths).
     - medium
     - The parser checks every header and TLAST, sets a sticky error with a
       code and discards to TLAST.
     - bench run ``test=errors``
   * - R8
     - The tail of a substream waits for the next one when the packer sends
       only full beats or a lane stalls on an empty FIFO. A substream
       without payload never starts.
     - medium
     - A staging buffer is ready when full or holding the last byte. A lane
       stalls on its window only while payload remains. Empty payloads and
       zero lengths are legal.
     - bench run ``test=lengths``
   * - R9
     - The sustained figure falls short: serial first builds, and one
       staging buffer loses a cycle per beat.
     - medium
     - Two staging buffers per lane. The workload is four 4 KiB substreams
       per lane, measured over the whole run.
     - bench run ``test=workload`` (FIGURE sustained_pct)
   * - R10
     - With ``s_axil_aclken`` on the clock gate's enable, the port is
       captured by a gate whose clock is early, beyond the port skew
       allowance.
     - medium
     - An ordinary leaf register captures ``s_axil_aclken``, and the gate's
       enable is its inverse. An RTL assertion checks the alternation.
     - sign-off timing (clocks, gating); the RTL assertion in every run
   * - R11
     - Two blocks in flight send different substreams under one TDEST:
       block A's substream 0 still decodes on lane 0 while block B's
       substream 0 starts on lane 1, and their beats mix.
     - high
     - Numbers restart in every block and wrap. The parser holds a header
       while an unfinished packet has the same number, until that packet's
       TLAST beat is in the output slice.
     - bench run ``test=many`` (blocks A and B)
   * - R12
     - Discarding input after a format error leaves started lanes waiting
       for payload, and a later block's chunk is decoded as the rest of the
       old substream.
     - high
     - Accepted substreams that still expect payload are completed with
       zero beats while the parser discards to TLAST. The next block is
       taken only after that.
     - bench run ``test=errors`` (code 3 after a partial payload)
   * - R13
     - A header that declares more payload than its symbols use leaves
       payload in the FIFO, which fills and blocks the parser, or is decoded
       as the next substream.
     - medium
     - The lane drops the rest of its substream's payload words before it
       starts the next substream, and reports code 10.
     - bench run ``test=errors`` (code 10); the second bench
       ``ansd_leftover_tb`` (leftover payload on every lane and table half,
       then a block that must raise no error, with no reset between them)
   * - R14
     - A main reset alone holds the ``s_axil_aclken`` capture register at 0,
       so the gate stays enabled and ``axil_clk`` runs at 850 MHz during the
       reset.
     - high
     - The capture register has no reset. AXI4-Lite reads and writes are
       tested throughout a main reset.
     - bench run ``test=resets``
   * - R15
     - Ready inputs that only feed a register cannot control a valid/ready
       output register in time, so a beat is sent twice or lost.
     - high
     - ``m_axis_tready``, ``s_axil_bready`` and ``s_axil_rready`` select the
       load of their output register in the same cycle. These paths stay in
       the port budgets.
     - bench run ``test=stress``; sign-off timing of the ready ports
   * - C1
     - The ``s_axil_aclken`` capture register, a free register that may sit
       on an early leaf, has only about 24 ps for wire and setup if the
       port takes the AXI4-Lite budget of 1,060 ps.
     - high
     - Not a fault of the tree: the port has the stream budget of 470 ps
       (Ports), which the clocking sections did not repeat. The capture
       register then has over 600 ps.
     - sign-off timing of the ports (``[[timing.port]]``), run route-11
   * - C2
     - The skew target did not follow from the levels given: the gate
       stage spans at least 62 ps in the level table, not 40 ps, and the
       placement spread of 77 ps plus 12 ps of routing exceeds 80 ps.
     - medium
     - The derivation now takes the stage spreads from the level table
       and the routed skew from run route-11. Where the routed figure is
       over 80 ps the target stays open in the pending list.
     - ``make check-clock`` on run route-11 (fails above 80 ps at SS)
   * - C3
     - The macros' 60 ps lead is counted from the mean register, but a
       macro input driven by a register on the earliest leaf (316 ps) sees
       a lead of about 21 ps at SS and less at FF with OCV, so the macro
       inputs need hold buffers that the plan did not count.
     - medium
     - The lead is a target against the mean only. Hold at the macro
       inputs is repaired with delay cells like every other endpoint, and
       the cell report counts the hold buffers on macro inputs.
     - sign-off hold at SS, TT and FF; hold buffers on macro inputs in run
       route-11
   * - C4
     - Slew after a reroute is repaired on global-route parasitics only.
       The worst pin was 26 ps worse extracted than on the global route,
       so a reroute whose paths differ can break the 320 ps limit unseen
       until sign-off.
     - medium
     - The routed repair stage checks slew and capacitance on extracted
       wires at SS, TT and FF in every round. A pin over its limit starts
       a repair; the repair's slew sessions repair every pin within 10%
       and split a net that the resizer leaves over its limit; the next
       round's check judges the new route. The reroute's own repair on
       its global route takes 20% margins.
     - ``flow/route_repair.sh`` and ``flow/route_slew.tcl``; runs route-13
       (the check stopped the stage on two pins at 320.8 ps), route-14
       (26 pins over after a round, repaired in the next) and release-1.1
       (worst 297.7 ps at SS in sign-off)
   * - C5
     - The routed repair stage routes every wire again after its hold
       sessions and writes the GDS without timing the result, so a buffer
       added at FF can break SS setup, and the route can move hold by
       several ps.
     - medium
     - The stage works in rounds: after each route its check pass times
       hold in both modes and slew and capacitance at SS, TT and FF on
       the new extraction, and another repair and route follow while any
       hold slack is below zero or any pin over its limit, up to three
       routes. Setup is reported by each session but does not start a
       round; sign-off times it.
     - ``flow/route_repair.sh``; run route-13 (hold -7.7 ps at SS after one
       route), route-14 (passed after two), release-1.1 (passed after one)
   * - C6
     - The insertion delay derivation did not add up: 80 ps to the root
       already holds two repeaters, and the sum gives 320 to 360 ps with
       340 ps for the mean, not 360 ps.
     - low
     - The derivation now gives the arrivals of the level table.
     - run tree-1 (level table); ``make check-clock`` on run route-11
   * - G1
     - The plan checked the ECO in advance by timing the base at the ECO's
       budgets with its output pins still on the east edge. That cannot
       see the wire to the north edge: on release 1.1.1 such a check reads
       267.2 - 177 = +90.2 ps where the ECO itself gave +13.2 ps, so 77 ps
       of the north route go unseen.
     - high
     - The ECO's own pin stage (``io_eco_pins``) is run on each routed
       base of the grade and its output and input stream are timed at 647
       and 588 ps. ``m_axis_tready`` keeps the stream budget of 470 ps in
       the ECO, as its sign-off configuration states.
     - the ECO built from the grade's base and its 1 GHz sign-off
       (``signoff/ansd_eco_1g.toml``)
   * - G2
     - Nothing closed setup after global route. Repair there works to
       +10 ps, global-route timing has differed from extracted wires by up
       to 15.7 ps (run route-1), and the routed repair starts rounds on
       hold, slew and capacitance only. A loop at +10 ps on global routes
       can end near -6 ps, unrepaired.
     - high
     - The grade's Vt stage (``17_vt``) on the routed database first swaps
       the cells of every path under +20 ps at SS to SLVT, on extracted
       wires, which needs no placement or routing, and then recovers SLVT
       cells with slack to spare. Global-route repair works to +20 ps in
       the grade. The routed repair reports setup at SS in every check.
     - ``flow/vt.tcl`` report; the routed repair's check lines; 1 GHz
       sign-off
   * - G3
     - The 50 ps placement margin covers the lane loop's skew but not the
       offsets that ideal clocks cannot see: the macros' clock runs about
       60 ps early and a gate copy's clock pin 49 ps ahead of its flops.
       A parser enable repaired to +50 ps with ideal clocks can end near
       -10 ps once the tree exists.
     - medium
     - None at placement. The repair after the tree times propagated
       clocks, so it sees both offsets and works to +20 ps.
     - ``13_cts_repair`` report against ``11_repair`` for these endpoints
   * - G4
     - Useful skew by trunk level can break the 80 ps skew bar: the
       registers span 298.5 to 368.8 ps at SS, and a pointer flop moved one
       level up (about 65 ps) would arrive at 276.8 ps, a span of 92 ps.
     - medium
     - If useful skew is used, the tap is chosen by measured arrival, at
       most 43 ps earlier, and hold at FF and setup into ``read_pointer``
       are timed again.
     - ``make check-clock`` at SS; hold at FF in both modes
   * - G5
     - The budget text did not reproduce. A path with 340 ps of clock
       latency at each end has about 920 to 940 ps for its derated data
       path, not 840 ps.
     - low
     - The Budget section gives the derivation and the figures.
     - the worst path of run grade-1 (919.4 ps of derated budget)
   * - G6
     - Paths between ``clk`` and ``axil_clk`` get 1000 ps, not 2000 ps: with
       edges 1, 2 and 5, a launch on one clock is captured one ``clk``
       period later on the other. The class table listed only the ports,
       and the Clocks section gave the 850 MHz figures only.
     - low
     - The crossings are a class of their own at 1000 ps, and the Clocks
       section gives both grades' figures.
     - run grade-1 (no crossing under +100 ps); 1 GHz sign-off
