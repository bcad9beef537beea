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
