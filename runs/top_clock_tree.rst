Top clock tree with stitched chains (top-c3, top-c4, top-g2, top-g3)
=====================================================================

The top's first tree with scan chains in place (top-c3) was built from the
placed top of top-p3 against the lane's early views (from the lane's own tree,
lane-c2). Repair after the tree found 5,902 hold misses, almost all at the SI
pins of chain neighbours::

    Iteration | Resized | Buffers | ... |   WNS    |    TNS     | Endpoint
            0 |       0 |       0 | ... | -120.746 | -69777.750 | u_distributor/g_lane[1].u_slice/lk_data[84]$_DFF_P_/SI
        final |       0 |   10475 | ... |  -53.162 |  -7900.906 | u_distributor/g_lane[0].u_slice/ctl_ctx[1]$_SDFF_PN0_/SI
    [ERROR RSZ-0060] Max buffer count reached.

The chains were stitched after global placement, before the tree, so that a
chain ran between flops on different leaves, and between ungated flops and
flops behind a clock gate. In the worst path the launching flop
(``u_test_ctrl/lane_fail[19]``) was clocked at 603 ps and the capturing one,
behind ``u_link_gate``, at 780 ps. Over the top's own registers the tree's
arrivals spread from 392 to 835 ps at SS (placement estimates), since the
register tree starts behind about 200 ps of delay buffers that balance it to
the lanes' insertion, and its branches to the north strip cross the lanes,
where no buffer can stand.

The fix was to stitch the top's chains a second time after the tree, with the
flops grouped by clock leaf (``post_cts.tcl``, ``TRF_SCAN_BY_CLOCK``), and to
free the HB delay cells for hold repair (``TRF_HOLD_CELLS``). Chain lengths
stay at 2,280 and 2,281 flops.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c3 (stitched by place)
     - top-c4 (stitched again by leaf)
   * - Hold misses after the tree
     - 5,902
     - 1,293
   * - Hold WNS / TNS before repair
     - -120.7 ps / -69,778 ps
     - -123.7 ps / -22,327 ps
   * - Hold WNS after repair
     - stopped at RSZ-0060
     - -16.8 ps (``u_record_credits/return_valid[3]/D``)
   * - Hold buffers
     - 10,475
     - 27 (and HB cells resized in)

Global route of top-c4 with the stock layer settings (top-g2) put clock nets
on M2 and M3, whose resistance is about twice the M5 figure the tree was built
against, and hold fell to -168.4 ps (``u_fetch/credits[531]/D``, TNS
-42,708 ps) before repair. That run was stopped. With the clock kept on M5 to
M7 (``flow/top/pre_grt.tcl``, top-g3), global route had no overflow on any
layer, and setup repair went from -104.8 ps (653 endpoints) to -29.8 ps (one
endpoint, ``u_fetch/found_complete``). top-g3 was ended by mistake during its
hold repair, and its settings were taken into the routed run, top-r1. There
hold repair at global route, which may not use the HB cells, stopped at
-108.6 ps (``u_fetch/load_base[4]/SI``, TNS -2,020 ps) after 401 buffers,
with setup at -29.8 ps. Its detailed route was stopped in its first pass to
give the lane's route the memory (lane_route.rst), so the top has no routed
database yet.

Not solved by these runs: the spread of the top's own register arrivals
(392 to 835 ps) and the die's insertion against the 600 ps limit. The top's
tree is the stock tree with the lanes as macro sinks, not the trunk along the
south strip that the specification plans.


The trunk as the flow's tree (top-c5)
=====================================

After top-s2, flow/top/config.mk took the trunk (clock_trunk_pre.tcl,
``CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list
BUFx12_ASAP7_75t_SL``, to which the trunk adds ``-clk_nets``), and the top
was built again from synthesis in the base variant with the two grid changes
of flow/top/pdn.tcl (the config change counts as a synthesis input), on 8
threads. At the tree stage (SS, placement estimates, the lane's views from
its tree):

- the trunk settled in three passes: 8 inverters to 4 lane stations, 85
  delay buffers, 41 groups, 38 nets for the tree builder; lane pins at
  254.8 ps, registers aimed at 553.4 ps;
- ``make check-clock-top`` on 4_cts.odb: the top's 9,136 register and 2
  macro clock pins at 541.4 to 601.3 ps (skew 59.8 ps, stock top-c4 188 ps),
  the trunk to the farthest lane pin 257.2 ps (bar 300, pass), the top's
  worst insertion 601.3 ps against 600 (fail by 1.3 ps);
- repair after the tree with the SDC sourced again: setup -33.8 ps on one
  endpoint (``scan_out[19]``), hold +6.7 ps after 1,227 hold buffers (828
  endpoints before repair).

ORFS's own report of the tree stage (4_cts_final.rpt) is written from the
SDC without the tree's port budgets (``SKIP_CTS_REPAIR_TIMING``), and reads
-530 ps on input ports with no external delay; it was not used. The die's
insertion and skew with the routed lanes have not been measured with this
tree.

Global route of top-c5 (top-g4, 40 minutes on 8 threads) ended with no
overflow on any layer after the extra iterations; the router took the
non-default rule off some of the trunk's branch nets to get there
(GRT-0273). Its report (5_global_route.rpt, global-route parasitics, SS)
after repair:

- setup: one endpoint misses, ``scan_out[19]`` at -1,076.9 ps (TNS equal);
  every other endpoint meets. The re-stitch by clock leaf after the tree
  ends that chain at ``u_record_credits/g_lane[0].g_ctx[7].available[2]``
  in the north strip (its AND at 412.4, 230.3 um), while the port lies at
  (50.4, 0.0) on the south edge. repair_design buffered the first stretch
  (``wire7646``, ``wire7645`` at 379.2, 175.0 um), and the rest, about
  500 um, drives the port with 137.7 fF and a 5.2 ns slew;
- hold: no endpoint misses after 42 more buffers;
- 44 slew misses (worst ``u_fetch/_18361_/B`` 552 ps), no capacitance or
  fanout miss.

The chain's end is a fault of the stitcher, which cuts one serpentine over
the clock leaves into four chains, so that the last chain ends at the
northmost leaf, far from the ports on the south edge. It is not mended; the
top was not routed in detail with this tree.

Two trials against the chain end (top-c6, top-c7), not kept
-----------------------------------------------------------

A top-only copy of the stitcher (run from a top post-tree hook) gave each
of the four chains every fourth flop of the leaf order, out along every
second of them and back along the others, so that each chain starts and
ends at the southwest leaves. Both trials redid the tree stage from top-c5's
placement:

- top-c6: ``scan_out[19]`` went to -1,541 ps before repair (-290 ps at the
  27th iteration, when it was stopped): the chain's AND gate had stayed at
  the old chain end, where the first stitch had put it.
- top-c7, with the gate moved to the new last flop: -747.0 ps after
  repair, and 4,021 hold buffers (top-c5: 1,227). The gate sat at (8.8,
  15.1) um, but its output still ran through the placement stage's wire
  buffers (``wire7646``, ``wire7645``), left along the old route to the north
  strip. Spreading each leaf's flops over eight chain legs quadrupled the
  shift paths between leaves, hence the hold buffers.

Both trials were stopped and their scripts removed; the flow is as in
top-c5, whose tree stage and global route were started again (top-c8) to
rebuild its databases. A mend for the next run: keep the stretches, take
the placement's buffers off a scan output's net when its chain is stitched
again, and let repair buffer the new route, or place the scan ports by
their chains' ends.

top-c8 repeated top-c5 and top-g4 on 8 threads and gave the same figures
(setup -33.8 ps and 1,227 hold buffers at the tree, -1,076.6 ps at
``scan_out[19]`` after global route) and a 5_1_grt.odb with the same
checksum (sha1 62d6086b2f8f...), so build/ holds top-g4's global route for
the next run.

Scan output gates and the trunk's routing rule (top-r5, top-c9)
---------------------------------------------------------------

The miss at ``scan_out[19]`` came from the chain's AND gate. The first
stitch had put it at the serpentine's end, at (412.4, 230.3) um, and the
placement's repair had buffered its output along the way to the port. After
the stitch by clock leaf the chain ended at (122.8, 228.7) um, so the signal
ran 290 um east to the gate through three rebuffers and 500 um back to the
port through two wire buffers. Before the global route, flow/top/pre_grt.tcl
now moves each scan output's AND gate to its port, takes the buffers of the
old route out (5 for chain 3, 13 left without loads), ties the gate's enable
to the ``scan_en`` port's net, buffers the 7 ports that then meet logic
directly (``scan_en``, ``scan_in[17]``, ``scan_in[18]`` and the four
``scan_out``), and runs repair_design (15 buffers on 6 nets). On 4_cts.odb
with placement estimates ``scan_out[19]`` then met setup by 586 ps.

The first route with that change (top-r5) did not get past the global
route. After the first 30 extra iterations the router took the routing rule
of a trunk net off (GRT-0273) and began another 30, and so on for seven
rounds and 65 minutes, when it was stopped. Its congestion reports put each
trunk net at about 180 tracks in a gcell of the south strip (capacity 18 to
24), for example::

    srcs: net:clk_0 net:clk_pad_late1_6 net:clk_pad_north0_5 net:clk_pad_north0_6
    comment: capacity:23 usage:206 overflow:183

The rule (double spacing on M6 and M7, from flow/top/clock_trunk.tcl) was
dropped, since top-g4 had passed the same stage only because the first
rule it took off happened to clear the strip. The trunk and its branches
stay do-not-touch. top-c9 rebuilt the tree stage with that change; the trunk
settled as in top-c5 (lane pins at 254.8 ps, registers aimed at 553.4 ps,
1,227 hold buffers). Its global route then took 2 min 25 s, with no extra
iterations and no overflow on any layer, and after repair (SS, global-route
parasitics):

.. list-table::
   :header-rows: 1

   * - Figure
     - top-g4
     - top-c9 global route
   * - Worst setup slack
     - -1,076.9 ps (``scan_out[19]``)
     - +2.57 ps (TNS 0)
   * - Worst hold slack (FF)
     - met after 42 buffers
     - +7.70 ps after 51 buffers
   * - Slew misses
     - 44
     - 0
   * - Global route time
     - 40 min
     - 2 min 25 s
   * - Wire length
     - not read
     - 506,073 um

Top rebuilt on a new machine (top-c12, top-c13)
-----------------------------------------------

The top was synthesized, placed and given its tree again against the views
of the rebuilt lane's tree (lane-c4), with the test clock's tree now left
out of the stack-pair move (flow/top/clock_snap.tcl)::

    clock_snap: 1083 of 1092 strong clock buffers on stack pairs, mean move 1.53 um, largest 9.29 um
    clock_snap: 21 strong buffers of the trees of tck left in place

Our own TT probe with placement estimates (tt-p3, not sign-off's
extraction) still read 57.0 ps at the two flops of ``u_tap/u_reset_sync``
and 53.3 ps at ``u_tap/tdo``: the tree builder hung them on leaves whose
buffers stand by the rest of the TAP at y = 81 to 82 um, while they lie at
y = 3 to 4 um. Left in place, they read 56.4 ps in sign-off's top-s15, 3.6
ps under the limit; moved, 67.1 ps in top-s16. The tree stage now gives
every tck leaf's sinks farther than 30 um from its driver a copy of the
driver, fed from its input net and placed at their middle
(flow/top/post_cts.tcl). In top-c13 that took exactly those three::

    post_cts: 2 far sinks of clknet_4_10__leaf_tck on trf_far_clkbuf_0 (BUFx12_ASAP7_75t_SL): {u_tap/u_reset_sync/first_stage$_DFF_PN0_/CLK} {u_tap/u_reset_sync/rst_n$_DFF_PN0_/CLK}
    post_cts: 1 far sinks of clknet_4_9__leaf_tck on trf_far_clkbuf_1 (BUFx12_ASAP7_75t_SL): {u_tap/tdo$_DFF_N_/CLK}

and the probe then read 43.4 ps at worst over every clock sink
(``u_lane3/clk``), with the TAP flops under 27 ps; the new buffers' inputs,
at the end of the long wire, read 64.5 ps, as the trunk's own buffer inputs
do (66 to 78 ps), which are not clock sinks. Repair after the tree met hold
with 1,475 buffers; setup misses only at ``scan_out[19]`` (-35.5 ps), which
the flow times at the functional period and sign-off at the shift period.
The top has not been routed from this tree: its route reads the routed
lane's abstract, and the lane was still in its detailed route.

The repaired top RTL (top-c14 to top-c16)
-----------------------------------------

The top was synthesized and placed again after its repairs of the test
access port's reset, the control-stream base and the power sequencer, on
lane-c5's early views. Its tree stage (top-c14) stopped in the scan stitch::

    [ERROR ODB-0362] Attempt to destroy dont_touch instance trunk_late_4

The new placement left no register group at station 4, so that station's
shared delay drove nothing, and the stitch removes buffers without loads.
The trunk now removes such a buffer and its net before padding (6d4bc25).

top-c15 then met setup (+19.0 ps) and hold (1,741 buffers), but the own
clock check read the top's registers at 534.2 to 635.3 ps (skew 101.1 ps)
with placement estimates. The latest were the distributor's 256
``repeat_data`` registers. Their gate stood 71 um from the centre of its
registers, and the distributor's other gates 27 to 62 um from theirs, while
the trunk allows for a gate's tree by its load alone. Before the trunk is
built, a gate farther than 15 um from the centre of its sinks now goes onto
the sink nearest that centre, and the placement is legalized (2cad5f4).

.. list-table::
   :header-rows: 1

   * - Figure
     - top-c15
     - top-c16
   * - Gates moved
     - 0
     - 26
   * - Top registers (ps, own check)
     - 534.2 to 635.3
     - 527.6 to 617.4
   * - Skew (ps)
     - 101.1
     - 89.8
   * - Setup after repair (ps)
     - +19.0
     - +16.5
   * - Hold buffers
     - 1,741
     - 1,228

The ``repeat_data`` registers stay the latest, since they spread over
55 x 110 um of the west column, and the top's own insertion still misses
600 ps by 17.4 ps with placement estimates. After the run, the comment in
flow/top/clock_trunk.tcl that described the case was shortened, which
changed the stage's checksum, so its stamp was refreshed by hand; the
database is the one of the run. The tree has not been routed.
