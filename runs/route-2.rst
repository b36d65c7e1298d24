route-2: repair on the routed database, not finished
=====================================================

This run tried to mend the misses of route-1 on ``17_final.odb`` with the
stage ``flow/eco.tcl`` (``make eco``), started four times with
``THREADS=8``. It never reached the end of detailed routing, and the GDS
and sign-off stay those of route-1.

The stage reads the database at FF, extracts parasitics with the
platform's rules, gives a buffer to each group of flops whose clock slew is
over 50 ps, raises the hold requirement of the AXI4-Lite inputs by the lag
of their registers, and repairs hold with a 12 ps margin::

    clknet_3_4_0_lanes\[0\].decoder.g_descriptor\[0\].gate.gated_clock: 7 flops behind slew_clock_buffer_0
    clknet_2_2_0_clk_regs: 1 flops behind slew_clock_buffer_5
    AXI4-Lite registers lag the main registers by 41.6 ps
    [INFO RSZ-0046] Found 3947 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4263 hold buffers.
    nets routed again: 8316

Six slew buffers and 4,263 hold buffers were placed with every other cell
locked, and the wires of the 8,316 nets on new or moved cells were removed.
The third attempt bracketed the edits with ``global_route
-start_incremental`` and ``-end_incremental``, the fourth ran a full
``global_route`` after them. Neither printed any global routing report, and
in both the first pass of the detailed router ran clean up to 20% and then
jumped to half a million violations (825,769 at 60% in the third)::

        Completing 20% with 0 violations.
        Completing 30% with 517316 violations.
        Completing 40% with 517316 violations.

The first attempt put buffers on 139 leaf nets, since its rule took any
buffer on a clock net for a tree level. That shifted the tree and raised the
hold misses to 4,476 endpoints. The second found only the two trunk nets
and left out the flops far from their leaf buffer. Both were stopped during
hold repair.

The cause is not found yet. The routed database carries no global routes,
and the absent report suggests that the global router did nothing, so the
detailed router met the removed nets without guides. The next attempt
should check ``grt::have_routes`` after global routing and route the
changed nets alone, or follow the round that has worked elsewhere: read
the database, global route from scratch for guides, then the edits inside
one incremental bracket. Until then the hold and clock slew misses of
route-1 stay open.

=============================  ===================  ===================
Figure                         route-1 (17_final)   route-2
=============================  ===================  ===================
hold buffers added             9,964 before route   +4,263 (not routed)
clock slew buffers             none                 6 (not routed)
detailed route                 clean                stopped, 517,316
                                                    violations at 30%
=============================  ===================  ===================
