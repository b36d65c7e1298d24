rtl-1: the register that the RTL comparison leaves to random cycles
===================================================================

Sign-off's ``rtl`` check passes on both revisions of run route-8, but its
note says that 11,403 of the 11,404 registers' next states are proved and
that ``registers.transfer_bytes[1]`` rests on 64 random runs of 20,000
cycles. The README had called the equivalence proved. This run looked for the
reason on the build of commit 5a4bca4, where the check prints the same
note::

    note: not a full proof: 1 of 35304 compare points rest on 20000 random cycles (registers.transfer_bytes[1])

What was run
------------

The ``rtl`` check alone, in a clean clone of commit 5a4bca4, on copies of
four databases of that commit's build: the synthesized one, the placed
and repaired one, the one before detailed routing with the tree and every
hold buffer, and the routed ``17_final``. Each run used a copy of
``signoff/ansd.toml`` in the build folder whose ``[files]`` name the
database, for example::

    signoff run build/rtl_repair.toml --only rtl -j 4 --out build/signoff/rtl

===========================  ==============  ======  =====================================
Database                     Result          Time    Registers' next states proved
===========================  ==============  ======  =====================================
``1_synth.odb``              PASS with note  226 s   11,403 of 11,404
``11_repair.odb``            PASS with note  200 s   11,403 of 11,404
``15_route_hold_shift.odb``  PASS with note  182 s   11,403 of 11,404
``17_final.odb``             PASS with note  140 s   11,403 of 11,404
===========================  ==============  ======  =====================================

In all four runs the register left out was ``registers.transfer_bytes[1]``.
They proved 197 of 197 outputs, 11,380 of 11,380 registers' clocks, edges,
resets and sets and 943 of 943 macro inputs, and found 0 differences in 64
random runs of 20,000 cycles. The check's folder lists the point as
undecided, not as different, and its solver wrote no counterexample::

    rtl/points.txt:  undecided registers registers.transfer_bytes[1]
    rtl/abc.cases:   # DONE

Cause
-----

The register is loaded every cycle with the number of set TKEEP bits of
the output beat, a sum of 16 one-bit terms in ``ansd_axil_regs``::

    keep_count = keep_count + {4'd0, m_axis_tkeep[position]};
    ...
    transfer_bytes <= keep_count;

In the synthesized netlist all five flops are there under their own names,
and the next state of bit 1 reads only the 16 ``packer.m_axis_tkeep``
flops and the main reset. Synthesis maps adders with ABC's delay script
(``flow/config.mk``), which turns the count into XOR, XNOR and majority
cells::

    DFFHQNx1_ASAP7_75t_L \registers.transfer_bytes[1]$_SDFF_PP0_  ( .CLK(clk), .D(_12150_), ...
    AND2x2_ASAP7_75t_L _59523_ ( .A(_26396_), .B(_29436_), .Y(_12150_) );
    XOR2x2_ASAP7_75t_L _59522_ ( .A(_29394_), .B(_29435_), .Y(_29436_) );
    MAJx2_ASAP7_75t_R _59445_ ( .A(_04108_), .B(_04109_), .C(_04111_), .Y(_29361_) );

So no register was merged or found constant, and there is no counter. The
RTL's next state reads the same 16 flops and the reset, so the comparison
is a combinational one between matched registers and needs no invariant of
the reachable states. The check's last solver round gives each point 3,000
conflicts::

    yosys-abc -s -c '&r abc.aig; &st; &fraig -x -C 3000; &sat -a -z -C 3000; ...'

Bit 1 of a population count is the parity of the number of pairs of set
bits. Such a parity is hard for a SAT solver when the two circuits share
few internal points, and this is the one bit of the five that the round
did not decide. The check then compares it over random cycles, as it does
for any undecided point.

Fix
---

None in the design. The RTL is not at fault, it is frozen, and a correct
count is not restructured to suit a solver's limit. The README and
the integration notes now say what is proved and what rests on
simulation, for both revisions.

========================  ========================  ==================================
Document                  Before                    After
========================  ========================  ==================================
README, table of targets  proved, both revisions    proved except one register, left
                                                    to 64 random runs of 20,000
                                                    cycles
Integration notes         no statement              what is proved and what rests on
                                                    simulation, per revision
========================  ========================  ==================================

Not checked
-----------

The build had not reached the routed repair (``18_route_repair``), so
the check did not run on the base's final database, and the I/O ECO
database was not built. The figures for the final databases of both
revisions are the notes of run route-8. The check's report does not say
how often its random runs changed ``m_axis_tkeep``. From reset, random
stream input should seldom pass the parser's format checks, so those runs
may move this register little, and the bench's check of ``BYTE_COUNT`` on
the final netlist is the stronger evidence. The gate-level
simulation was not run here.
