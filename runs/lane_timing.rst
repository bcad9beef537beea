Lane placement timing (lane-p1 to lane-p3)
==========================================

The first placement of the full lane (lane-p1) missed the 1.0 GHz clock by
160 ps, with 35.5 ns of total negative slack. The paths ran from the control
register through the stop decode and the read arbiter into the trace-buffer
pointers. The lane's units were then pipelined at the control input (lane-p2),
which left 56 failing endpoints::

    wns max -133.59
    tns max -3206.34
    8 -133.6 u_tbuf/u_sram/u_macro
    32 -71.0 u_decode/g_ctx[*].first_q[*]
    16 -43.8 u_decode/g_ctx[*].u_gate/u_icg

All three groups started at the valid flag of the lane's shared window slot
and went through the read pick in the same cycle: a ripple round-robin pick,
an encoded grant (about 570 ps, fanout 34), and a 16-way mux of the read
pointers into the macro address. The same grant was compared with the slot's
owner, which released the slot and drove ``first_q`` and the bank clock gate.

The fix (a43a213) changed no function. The pick is a prefix OR over a doubled
request vector, the macro address an AND-OR of the pointers with the one-hot
grant, each context keeps its own slot-ownership flop, and the word-count
zero tests and the run state of a requested context are registered.

.. list-table::
   :header-rows: 1

   * - Endpoint group
     - lane-p2 (ps)
     - lane-p3 (ps)
   * - trace-buffer address
     - -133.6
     - +75.6
   * - ``first_q``
     - -71.0
     - +10.9
   * - bank clock-gate enables
     - -43.8
     - +43.1
   * - WNS / TNS
     - -133.6 / -3,206
     - 0 / 0

The lane testbench passed all 8 runs after the change. The worst path is now
the slot's valid flag through the read pick into ``first_q`` at +10.9 ps,
which leaves little for the clock tree and routing. Flow files changed
between the runs as well (scan swap refactored, hold margin 20 to 10 ps), so
the comparison is not purely one of RTL. Hold and everything after placement
were not checked.

The repaired lane RTL (lane-p5 to lane-p7)
------------------------------------------

The lane was synthesized and placed again after four repairs of its decoder,
trace buffer and input FIFO (early refill of a window slot, early free of a
waiting head word, give-back of the shared slot, port priority). The first
placement (lane-p5, 81df708) read -86.0 ps before the tree, with ideal
clocks, because the early refill put the add of a context's offset and
length into the read pick::

    u_decode/g_ctx[11].field_q[0]  ->  _31362_ OA211 .. MAJx2 .. OR3  ->  u_tbuf/u_read_arbiter  ->  u_decode/extra_valid   -86.0
    u_tbuf/u_sram/u_macro/addr_in[6]                                                                                   -39.9

The decoder now keeps whether the record at each decode point crosses or
ends its word in two flops, loaded beside the offset and length from the L3
datapath, where each of the 32 view bytes gives its own pair (3ae5048). That
placement (lane-p6) read -32.9 ps, from ``fill_select`` through the owner's
readiness and the count of words given back into the trace buffer's
``read_q``. A give needs every read landed, so its stall test now reads the
words held and the cross flag, and the count is taken from the owner
whether it gives back or not (af540cf).

.. list-table::
   :header-rows: 1

   * - Run
     - RTL at
     - WNS (ps)
     - TNS (ps)
   * - lane-p5
     - 81df708
     - -86.0
     - -12,414.6
   * - lane-p6
     - 3ae5048
     - -32.9
     - -635.1
   * - lane-p7
     - af540cf
     - -7.5
     - -14.2

From lane-p7 the tree stage (lane-c5) met setup at +0.27 ps after repair
and hold with 3,448 buffers, and global route (lane-g4) had no overflow. Its
setup repair left -21.3 ps at three test-enable pins of clock gates, reached
from ``scan_en``, which the flow times at the functional period and sign-off
holds by case analysis (func) or times at the shift period. The lane bench
passed all twelve runs at each step.
