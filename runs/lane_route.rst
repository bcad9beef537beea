Lane tree and routing (lane-c2, lane-g2, lane-r1, lane-r3)
===========================================================

The lane's tree (lane-c2) was built from SLVT ``BUFx12`` with the clock wires
estimated on M5, and its 13 SRAM clock pins were hung on the nearest register
leaves after the tree. Repair after the tree ended with setup met and a few
hold misses at the trace buffer's write data, which global-route repair then
closed::

    final |       5 |     101 |       13 |      7 |     2 |    +0.0% |    0.018 | ... | u_decode/g_ctx\[15\].u_gate/u_icg/ENA
    final |       0 |    1681 |            0 |    +7.7% | -17.568 |  -79.237 | u_tbuf/u_sram/u_macro/wd_in[30]
    [INFO RSZ-0032] Inserted 1681 hold buffers.

At SS with placement estimates, the flops are clocked 304 to 375 ps after
the ``clk`` pin and the SRAM clock pins up to 409 ps (fall 420 ps), so the
lane's insertion is over its 250 ps share of the die's 600 ps. The own clock
check reads 333.7 ps from the lane's first clock cell and 64.4 ps of skew.

Global route (lane-g2) had no overflow, with M2 and M3 at 51% and 54% of
their derated tracks and M4 and M5 at 23% and 12%. Repair there added 1,014
hold buffers, and the flow's report after it read setup -28.9 ps and hold
+7.5 ps.

Detailed routing (lane-r1) converged slowly at first. The markers after
each pass were mostly end-of-line keep-outs and shorts on M2::

    Number of violations = 27927     (pass 0, 40 minutes)
    Number of violations = 3884      (pass 1, 50 minutes)
    Number of violations = 3179      (pass 2, 55 minutes)
    Number of violations = 326       (pass 3, 35 minutes)
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5
    eolKeepOut           0   1056      0    152      0    123      0      9    (after pass 2)
    Metal Spacing       14     79      0    530      0     65      0     16

In pass 4, at 263 markers and 3 hours 25 minutes into the route, the kernel's
out-of-memory killer ended the router (25.0 GB resident), while the top's
detailed route (19.5 GB) and two scan simulations ran beside it on the
48 GB machine::

    Out of memory: Killed process 1758 (openroad.bin) total-vm:25580552kB, anon-rss:25031148kB

The route was started again from the same global route (5_1_grt.odb), alone
and on 14 threads (``LANE_ROUTE_CORES``), and the top's detailed route was
stopped so that the lane could use the memory.

A second route with lower global-route capacities on M2 and M3 (0.7 and
0.6) and the clock kept on M4 and M5 was started beside the first and
stopped during its global route, which took over 15 minutes at 4 threads,
when the first run had passed its first pass. The lane's density after the
tree (65.3% of the core against a placement density of 62%) and the four
routing layers it may use are the likely causes of the slow first passes. A
lower placement density, or the M2 and M3 adjustments from the start, are the
changes to try before the next full run.

The route was then run again from the same global route (lane-r3), on 10
threads beside the top's detailed route on 5, with the top's router given an
out-of-memory score of 1000 so that the kernel would take it first. The
lane's route converged to no marker after 27 passes, in 3 hours 21 minutes,
with a peak of 26.2 GB. The passes repeated lane-r1's counts exactly::

    Number of violations = 27927     (pass 0)
    Number of violations = 3884      (pass 1)
    Number of violations = 3179      (pass 2)
    Number of violations = 326       (pass 3)
    Number of violations = 126       (pass 4)
    Number of violations = 39        (pass 5)
    Number of violations = 2         (passes 8 to 26)
    Number of violations = 0         (pass 27)
    Total wire length = 398695 um.
    Total number of vias = 788936.

The flow's final report on the routed lane, before any ECO, read setup
-65.11 ps (TNS -882.8 ps, 42 endpoints, worst at the trace buffer's SRAM
write data ``u_tbuf/u_sram/u_macro/wd_in[8]``), hold +2.8 ps and 37 slew
misses. That is 36 ps worse than the global route's -28.9 ps.

The ECO stage (flow/common/eco.tcl) first stopped at its repair with
RSZ-0074, because the routed database keeps no global routes::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_input/place6781/Y' and net 'u_input/net6780' at grid (25365, 4845): found route to 2 pins, expected 34

Placement estimates ahead of the SPEF then gave EST-0104 (inconsistent
parasitics state). The stage now reads the global route's guides back
before ``global_route -start_incremental``.
