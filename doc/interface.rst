Amesburyite-ANSD interface
==========================

This is what the block shows at its ports and registers. It is written to
be verified against, together with the stream format, decoding rules and
resets of the specification.

Ports
-----

==================  ===  =====  ==========  ====  ===================================
Port                Dir  Width  Clock       Edge  Function
==================  ===  =====  ==========  ====  ===================================
``clk``             in   1                  S     main clock, 850 MHz or 1 GHz
``aresetn``         in   1      clk         S     main reset, active low, synchronous
``s_axis_tdata``    in   128    clk         W     input stream data
``s_axis_tvalid``   in   1      clk         W
``s_axis_tlast``    in   1      clk         W     last beat of a block
``s_axis_tready``   out  1      clk         W
``m_axis_tdata``    out  128    clk         E     decoded bytes, byte 0 in [7:0]
``m_axis_tkeep``    out  16     clk         E     one bit per valid byte, from byte 0
``m_axis_tdest``    out  8      clk         E     substream number
``m_axis_tlast``    out  1      clk         E     last beat of a substream
``m_axis_tvalid``   out  1      clk         E
``m_axis_tready``   in   1      clk         E
``s_axil_aclken``   in   1      clk         S     high in each clk cycle that ends
                                                  on a rising edge of the AXI4-Lite
                                                  clock, so it alternates
``s_axil_aresetn``  in   1      axil_clk    S     AXI4-Lite reset, active low,
                                                  synchronous
``s_axil_awaddr``   in   12     axil_clk    S
``s_axil_awvalid``  in   1      axil_clk    S
``s_axil_awready``  out  1      axil_clk    S
``s_axil_wdata``    in   32     axil_clk    S
``s_axil_wstrb``    in   4      axil_clk    S
``s_axil_wvalid``   in   1      axil_clk    S
``s_axil_wready``   out  1      axil_clk    S
``s_axil_bresp``    out  2      axil_clk    S     always OKAY (0)
``s_axil_bvalid``   out  1      axil_clk    S
``s_axil_bready``   in   1      axil_clk    S
``s_axil_araddr``   in   12     axil_clk    S
``s_axil_arvalid``  in   1      axil_clk    S
``s_axil_arready``  out  1      axil_clk    S
``s_axil_rdata``    out  32     axil_clk    S
``s_axil_rresp``    out  2      axil_clk    S     always OKAY (0)
``s_axil_rvalid``   out  1      axil_clk    S
``s_axil_rready``   in   1      axil_clk    S
``irq``             out  1      axil_clk    S     level, high while an enabled flag
                                                  is set
``scan_en``         in   1      clk         S     scan shift enable; 0 in function
``scan_in``         in   16     clk         S     scan chain inputs
``scan_out``        out  16     clk         S     scan chain outputs; 0 in the RTL
==================  ===  =====  ==========  ====  ===================================

The AXI4-Lite clock is ``clk`` divided by two, with its rising edges at the
ends of the cycles in which ``s_axil_aclken`` is high. AXI4-Lite inputs are
sampled and outputs change only at those edges.

Every output comes straight from a register. Every input goes only into
registers, except the three ready inputs (``m_axis_tready``,
``s_axil_bready``, ``s_axil_rready``). Each of these also selects, in the
same cycle, whether its output register slice holds its beat or takes the
next, as every valid/ready output needs.

Both streams follow AXI4-Stream and the register port follows AXI4-Lite. A
transfer takes place at a rising edge at which valid and ready are both
high. Valid, once high, stays high with stable data until the transfer,
except during a reset of its domain.

Stream behaviour
----------------

``s_axis_tready`` is low during a main reset and from the first edge at
which ``aresetn`` is low. It may be low at other times, for example while
the parser writes counts or holds a substream header.

Each substream gives one packet on ``m_axis``, in byte order, with TDEST
equal to the substream number and TLAST on its last beat. Every beat but
the last of a packet is full (TKEEP all ones). The last beat holds the
remaining 1 to 16 bytes in bytes 0 up, or no byte (TKEEP zero) for a
substream of decoded length 0. Packets with different TDEST values may
interleave. Two packets with the same TDEST never interleave, and the one
whose substream came first in the input ends first. A main reset cuts a
packet in progress without TLAST.

Registers
---------

Addresses are byte addresses of 32-bit registers. Bits [1:0] of the address
are ignored. A write changes only the bytes whose ``wstrb`` bit is set.
Every access gets an OKAY response. An address not listed reads as zero and
ignores writes.

=======  ======================  ======  ==========  ==========================================
Address  Name                    Access  Reset       Content
=======  ======================  ======  ==========  ==========================================
0x000    ``ID``                  RO      0x414E5344  constant, "ANSD"
0x004    ``LANES``               RO      ``LANES``   lane count in [3:0]
0x008    ``IRQ_ENABLE``          RW      0           [0] format error, [1] block received
0x00C    ``STATUS``              RO/W1C  0           [0] ``format_error``, sticky, write 1 to
                                                     clear; [1] ``block_received``, set at
                                                     each block that ``BLOCK_COUNT`` counts,
                                                     sticky, write 1 to clear; [8] ``busy``,
                                                     read only
0x010    ``ERROR_CODE``          RO      0           [3:0] code of the first format error
                                                     since ``format_error`` was last clear,
                                                     0 while ``format_error`` is clear
0x014    ``COMMAND``             WO      0           [0] write 1 to clear the three counters;
                                                     reads as 0
0x018    ``BLOCK_COUNT``         RO      0           blocks whose TLAST beat the parser took,
                                                     including blocks with a format error,
                                                     wrapping at 2^32
0x01C    ``SUBSTREAM_COUNT``     RO      0           packets completed on ``m_axis`` (TLAST
                                                     transfers), wrapping at 2^32
0x020    ``BYTE_COUNT``          RO      0           bytes transferred on ``m_axis`` (set TKEEP
                                                     bits), wrapping at 2^32
=======  ======================  ======  ==========  ==========================================

``busy`` is high while any of the following holds:

- the parser is inside a block, including while it discards input and
  writes zero beats after a format error,
- a lane has an unfinished substream, which stays unfinished until the lane
  has dropped the substream's unused payload,
- the packer holds a byte.

``irq`` is high while a flag in ``STATUS`` bits 1 and 0 is set together with
the same bit of ``IRQ_ENABLE``. It is updated at each AXI4-Lite edge.

Requests that meet
------------------

The outcome wherever two requests can meet on one register or resource:

==============================================  ===============================================
Case                                            Outcome
==============================================  ===============================================
A flag is set by the hardware in the same main  The flag stays set. For ``format_error``,
cycle in which a write of 1 clears it           ``ERROR_CODE`` takes the new error's code.
A second format error while ``format_error``    ``ERROR_CODE`` keeps the first code.
is set
A counter event in the same main cycle as a     The counter is cleared and that event is not
counter clear                                   counted.
A read and a write in flight together           The order is free, except that a read whose
                                                address handshake follows the write's response
                                                returns the written value. A W1C and a counter
                                                clear are also visible to such a read.
AW and W channels                               Each is taken when its ready is high,
                                                independently. The write is done when both
                                                have been taken, and its response follows.
                                                ``awready`` and ``wready`` are low from the
                                                transfer until the response has been taken.
A second read address before the first          ``arready`` is low from the address transfer
response is taken                               until the read response has been taken.
A W1C or counter clear written during a main    Dropped. The write completes with OKAY. The
reset, or in flight when either reset starts    flags and counters are cleared by the main
                                                reset anyway.
Reads and writes during a main reset alone      Served normally. ``IRQ_ENABLE`` keeps its value
                                                and takes writes. ``STATUS``, ``ERROR_CODE``
                                                and the counters read as zero, and ``ID`` and
                                                ``LANES`` read their constants.
A transfer on ``s_axis`` or ``m_axis`` during   None takes place: ``s_axis_tready`` and
a main reset                                    ``m_axis_tvalid`` are low.
An AXI4-Lite reset during a transaction         The transaction is abandoned. No response is
                                                given for it, and ready and valid outputs are
                                                low until the reset ends.
An access in the first cycle after a reset      It is served normally: each port opens in the
ends                                            same cycle as the logic behind it.
A format error while substreams are in          Accepted substreams complete from zero beats
flight                                          (see Format errors in the specification).
A substream header whose number is in use by    The header waits until that packet's TLAST beat
an unfinished packet                            has been taken by the output slice.
==============================================  ===============================================
