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
