Top placement and the clamp enable (top-p1 to top-p2)
=====================================================

The first placement of the top (top-p1) missed by 426 ps with 827 ns of total
negative slack over 5,961 endpoints. Two causes covered nearly all of them::

    Startpoint: u_tap/test_mode
    Endpoint: rec_ctx[7] (output port clocked by clk)
    ...
    123   99.91  619.11 v g_clamp[1].u_north/place6095/Y (BUFx6f_ASAP7_75t_L)
     2   87.62  706.73 v g_clamp[1].u_north/g_bit[131].u_and/Y (AND2x2_ASAP7_75t_R)
               -206.80   slack (VIOLATED)

    Startpoint: scan_en (input port clocked by clk)
    Endpoint: u_parser/cmd_address[4]$_SDFFE_PN0P_
    ...
          3.40 1339.20 ^ u_parser/cmd_address[4]$_SDFFE_PN0P_/SE (SDFHx1_ASAP7_75t_L)

The single isolation enable ran from the power sequencer in the west column
to the 604 clamps under and over all four lanes, 490 um, in the same cycle in
which the clamped records must reach the north ports and the record credit
counters. And in the flow's own mode ``scan_en`` was timed at 1 GHz with a
400 ps input budget into every scan flop of the die.

Each clamp group now takes its enable from a register of its own
(``trf_iso_enable``, eight in all), which the synchronized block reset clears
at once, so the lanes stay clamped from the first cycle of ``rst_n``. The
clamps act one cycle later than before, still before ``pwr_off_req`` rises.
The flow bounds ``scan_en`` at 9 ns, since it changes only between shift and
capture at 100 MHz. Sign-off holds it by case analysis in both modes, so that
bound applies to the flow alone. The north pin regions were also widened to a
0.25 um pitch, which the pin placer needs for the 138 record and credit pins
above each lane.

.. list-table::
   :header-rows: 1

   * - Figure
     - top-p1
     - top-p2
   * - WNS (ps)
     - -425.8
     - 0
   * - TNS (ps)
     - -827,040
     - 0
   * - Setup endpoints failing
     - 5,961
     - 0
   * - Instances
     - 50,524
     - 50,383

The top testbench (10 runs) and the four-state checks passed on the changed
RTL. The top was placed against a lane abstract from lane-p2, not lane-p3.
The shift mode and hold were not timed.
