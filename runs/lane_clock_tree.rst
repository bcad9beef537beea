Lane views from the clock tree (lane-c1, top-c1)
================================================

The first clock tree of the top (after top-p2) was built against lane views
written from the placed lane, which has no clock tree. In those views the
lane's ``clk`` pin carries the clock input of every lane flop, and the clock
path is the unbuffered net::

    pin("clk") { ... capacitance : 1724.6704;
    timing_type : max_clock_tree_path;   values("761.52722");

The top's tree builder took the 1.7 pF pin as a sink and padded the top's own
registers to match, with chains of about a hundred ``BUFx24`` delay buffers.
The mean clock arrival at the top's registers came to 8,048 ps at SS, and
repair after the tree started at::

    0* | ... | -7545.482 | -2259449.5 | -5109166.0 | 8344 | u_power_seq/u_good_sync/first_stage$_DFF_P_/D
    0  | ... | -3079.797 | -9815517.000 | u_record_credits/g_lane[3].g_ctx[10].count[2]$_SDFFE_PN0P_/D

(setup, then hold). The run was stopped.

The flow now builds the lane's own clock tree (``lane-cts``, with the same
repair after the tree as the top) and writes the views from it, each corner
in a session of its own. The lane's repair after its tree ended at a setup
WNS of +0.2 ps and a hold slack of +10.0 ps at both corners, with 2,536 hold
buffers (2.3% of the area). The top's tree, built against the new views, no
longer pads its registers.

.. list-table::
   :header-rows: 1

   * - Figure
     - Placed lane views
     - Lane views after its tree
   * - Lane ``clk`` pin capacitance
     - 1,724.7 fF
     - 19.3 fF
   * - Lane clock tree path, min to max (SS)
     - 0 to 762 ps
     - 312 to 435 ps
   * - Top setup WNS after the tree, before repair
     - -7,545 ps
     - -102.6 ps
   * - Top setup WNS after repair
     - not reached
     - -42.5 ps (3 endpoints)
   * - Top hold WNS after repair
     - not reached
     - -138.0 ps

The three setup misses end at ``u_lane3/rst_n``, the lane reset of the lane
farthest from the power sequencer in the west column, over about 400 um of
the south strip in one cycle. A lane reset register in each distributor
slice, under its own lane, would remove them. The hold misses start at the
``crd_ctx`` ports and end at ``u_record_credits/return_ctx[*]``: the credit
registers in the north strip are clocked up to 240 ps after the mean arrival
that the port budget counts from, and the repair inserted only 8 buffers.
The lane's insertion (312 to 435 ps) is over the 250 ps that the
specification allows a lane, and the top's tree was built with the stock
settings. Neither tree has had the clock wire set to M5 or the SRAM clock
pins moved onto the register tree yet.

Lane rebuilt on a new machine (lane-c3, lane-c4, lane-g3)
---------------------------------------------------------

The machine that held every earlier database was replaced, so the lane was
built again from synthesis with the committed flow, now with a leaf buffer
of its own for each SRAM (flow/common/post_cts.tcl). Synthesis, floorplan
and placement took about 35 minutes at 8 threads.

The tree stage with the chains as placement stitched them (lane-c3) found
9,327 hold misses after the tree; the worst, ``scan_in[0]`` into
``u_input/g_entry[0].data_q[38]`` at SI, starts at a flop clocked 61 ps
earlier than its endpoint's. Repair stalled there::

    [INFO RSZ-0046] Found 9327 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -75.489 | -22833.451 | u_input/g_entry[0].data_q[38]$_DFF_P_/SI
         3520 |       0 |    4596 |            0 |    +2.6% | -51.586 | -3176.762 | u_input/g_entry[0].data_q[38]$_DFF_P_/SI
         9120 |       0 |   10085 |            0 |    +5.7% | -51.586 | -3150.954 | u_input/g_entry[0].data_q[38]$_DFF_P_/SI

and it was stopped. The top had met the same fault in its first tree, and
stitches its chains again by clock leaf after the tree (TRF_SCAN_BY_CLOCK);
the lane now does too (flow/lane/config.mk). Run so in a variant of its own
(lane-c4), whose results were then taken as the lane's tree stage, since
the only changed input is that setting::

    scan_stitch: 12484 flops on 4 chains
    scan_stitch: 4 buffers without loads removed
        final |       5 |     103 |       11 |      7 |     2 |    +0.0% |    1.330 |        0.0 |        0.0 |      0 | u_decode/g_ctx\[15\].u_gate/u_icg/ENA
    [INFO RSZ-0046] Found 1470 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -56.840 | -9218.049 | u_input/g_entry[3].data_q[102]$_DFF_P_/SI
        final |       0 |    3157 |            0 |    +1.8% |  10.004 |   0.000 | u_decode/g_ctx[9].fresh_q$_SDFFE_PP1P_/SI
    [INFO RSZ-0032] Inserted 3157 hold buffers.

The seven SRAMs each got a copy of their nearest register leaf's BUFx12::

    post_cts: u_tbuf/u_sram/u_macro clk on trf_sram_clkbuf_6 (BUFx12_ASAP7_75t_SL), a copy of the driver of clknet_leaf_0_clk_regs
    post_cts: 7 SRAM leaf buffers added

With placement estimates (clock wires on M5) at TT, our own probe (tt-p2,
not sign-off's extraction) read at most 31.0 ps at a flop clock pin and
31.8 ps at an SRAM clock pin; the buffers' inputs, on the nets above the
leaves, read up to 66.2 ps (``trf_sram_clkbuf_6/A``, a long wire into the
trace buffer's macro). The stage's own final report reads the stock
parasitics and the stock copy of the constraints, so its -322.4 ps and
17,516 hold misses are not the repair's figures.

Global route (lane-g3) had no overflow (M2 54.5%, M3 56.5%, M4 27.1%, M5
14.1%, against 51% and 54% on M2 and M3 in lane-g2), and its repair met
setup (+0.25 ps) and hold with 243 buffers, at 65.6% utilization. The
detailed route was started from it on 10 threads.

The own clock check on lane-c4's tree with placement estimates (checks-c4)
read the lane's own insertion at 320.7 ps, from its first clock cell to the
latest register, against the 250 ps that the specification gives a lane
(Madrone-TRF specification, Clocking); routed, lane-f12 read 315 to 318 ps.
A register's clock passes the root buffer, three levels of the register
tree and, on ungated branches, the tree builder's delay buffers, or else a
clock gate (``ICGx1``, R) and two more levels below it: 82 of the 135 gated
nets carry 112 to 140 registers (a window slot or a bank) and the rest 12 to
20. A trial with every gate swapped to ``ICGx4`` (SL) before the tree
(lane-ct1, no repair, not applied) read 298.7 ps, 22 ps less. The RTL
instantiates ``ICGx1_ASAP7_75t_R`` in trf_clock_gate.sv, so that swap is an
RTL change under the freeze, and it leaves about 49 ps to find in the levels
below the gates.

The detailed route of lane-g3 (lane-r4, 10 threads) left fewer markers than
lane-r1 from its fourth pass on (266, 59 and 36 after passes 3 to 5, against
326, 126 and 39), reached 13 markers after passes 6 and 7, and was still
running, in its ninth pass, when this
record was written; the session's end stops it. The lane's final stage, its
abstract and the top's route were queued behind it and were not reached.
