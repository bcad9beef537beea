Top sign-off groups on the routed top (top-s1)
==============================================

The routed top of top-f1 (no ECO at the top, the lane's views and GDS from
before its ECO) was given to ``signoff run signoff/trf_top.toml`` in two
groups side by side, ``--only timing`` and ``--only layout``, each with a
folder of its own. The function, logic and decks groups (DRC, LVS) were not
run, and there is no whole lane run for the ``levels`` check. The timing
group gave::

    PASS  parasitics   3 of 3 items passed, 369 s
    FAIL  electrical   6 of 13 items passed, 369 s
            fail slew/func/SS: 108 pins over; worst clkbuf_leaf_167_clk_regs/A 0.6965 ns (at most 0.32), clkbuf_leaf_166_clk_regs/A 0.6958 ns (at most 0.32)
            fail port_buffers: 3 ports meet logic with no buffer or pad between: scan_out[16], scan_out[17], scan_out[18]
    FAIL  slack        41 of 48 items passed, 371 s
            fail setup/func/SS: -0.076157 ns (at least 0), u_fetch/running[61]$_SDFFE_PP0P_/QN to u_test_ctrl/status_fail[24]$_SDFFE_PP0P_/D; 130 of 19805 endpoints miss, by 4.473 ns in all
            fail hold/func/FF: -0.061431 ns (at least 0), u_distributor/repeat_data[41]$_SDFF_PP1_/QN to u_fetch/control_address[14]$_DFFE_PP_/SI; 153 of 19770 endpoints miss, by 2.448 ns in all
    PASS  corners      11 of 11 items passed, 372 s
    PASS  exceptions   3 of 3 items passed, 1259 s
    PASS  constrained  19 of 19 items passed, 1260 s
    FAIL  clocks       11 of 16 items passed, 1260 s
            fail port_skew/func/TT/clk: 0.16123 ns (at most 0.05), u_distributor/done_id[6]$_SDFF_PN0_/CLK at 0.731, mean 0.5697; 60 of 340 port registers over
            fail slew/func/TT: 82.368 ps (at most 60), u_tap/tdo$_DFF_N_/CLK; 3 of 9311 pins over
    PASS  sdc          21 of 21 items passed, 1262 s
    figures: period_ns=1 setup_slack_ns=-0.076157 hold_slack_ns=-0.061431 timed_endpoints=40807 exceptions=10 excepted_endpoints=328 max_delays_ns=11

Setup and hold agree with the flow's final report (-76.2 and -63.7 ps).
The lanes are timed by their Liberty views, not flat. The worst slews are
on the inputs of two leaf buffers of the top's register tree (697 ps), so
one of the stock tree's upper nets is left unbuffered over a long wire;
that net has not been read. Port skew is the stock tree's spread over the
top's port registers, which the planned trunk was meant to cure.

The layout group gave::

    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 154 s
    PASS  grid         9 of 9 items passed, 323 s
    FAIL  macros       10 of 11 items passed, 811 s
            fail lef/trf_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
    PASS  power        4 of 4 items passed, 1102 s
    FAIL  ir           1 of 3 items passed, 1704 s
            fail drop/VDD: 5.7211 % (at most 1.2), 36 mV at clkbuf_leaf_239_clk_regs (303.102, 229.77)
            fail drop/VSS: 17.875 % (at most 1.2), 113 mV at wire7660 (109.728, 21.06)
    FAIL  routing      5 of 6 items passed, 1821 s
            fail rules/Metal_Spacing/M3: 15 in .../trf_top.layout/routing/violations.txt: VSS and net7362 at 40.725 26.976 um, VSS and net7395 at 2.925 82.644 um, VSS and net7405 at 3.069 126.876 um and 12 more
    figures: die_area_um2=1.1618e+05 core_area_um2=1.1456e+05 cell_area_um2=7063.4 wire_length_um=4.3711e+05 power_mw=28.201

The top draws 28.2 mW at the workload, counting the lanes only by what
their Liberty views state, so it is an estimate. VDD_RPL passes IR with the
bumps as sources. VDD drops 5.7% and VSS 17.9%, the worst VSS point in the
south strip. scripts/ir_map.py drew images/trf_top_ir_VDD.png and
images/trf_top_ir_VSS.png from sign-off's voltage reports (2 um tiles, red
at the worst drop). The VSS drop lies along a single row of cells just
below the westmost lane's south edge, and nowhere else: that row's VSS rail
seems joined to the straps only at its ends. VDD_RPL has only the four
lanes' pins at the top, so its pass says nothing about the lanes' rail; the
lane's own run read 0.76% fed over its pins (lane-s1). The cause of the
VSS row was not looked for further. The 15 M3 spacing faults
are the detailed route's markers.

The top was routed with the lane's abstract written from its tree, and
sign-off compares the routed lane's, whose obstructions on the implant
layers differ. Each miss is a row of signoff/pending.


Whole top run (top-s2)
======================

``signoff run signoff/trf_top.toml -j 6 --record`` ran on the same top-f1
database and GDS (lane-f1's views and GDS) from 01:25 to 03:14 (1 h 49 min), beside the
lane's ECO. It ended ``SIGNOFF FAIL``::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 60 s
    PASS  size         2 of 2 items passed, 71 s
    PASS  design       14 of 14 items passed, 84 s
    FAIL  structure    5 of 6 items passed, 109 s
    PASS  equiv        6 of 6 items passed, 122 s
    PASS  grid         9 of 9 items passed, 320 s
    FAIL  crossings    1 of 2 items passed, 454 s
    OPEN  macros       10 of 11 items passed, 464 s
    OPEN  electrical   6 of 13 items passed, 609 s
    PASS  parasitics   3 of 3 items passed, 609 s
    OPEN  slack        41 of 48 items passed, 625 s
    PASS  corners      11 of 11 items passed, 626 s
    PASS  power        4 of 4 items passed, 1388 s
    PASS  coverage     3 of 3 items passed, 1516 s
    PASS  exceptions   3 of 3 items passed, 1544 s
    OPEN  clocks       11 of 16 items passed, 1546 s
    PASS  constrained  19 of 19 items passed, 1548 s
    PASS  sdc          21 of 21 items passed, 1559 s
    PASS  bench        14 of 14 items passed, 1698 s
    PASS  rtl          6 of 6 items passed, 1801 s
    PASS  lvs          7 of 7 items passed, 1826 s
    OPEN  ir           1 of 3 items passed, 2191 s
    OPEN  routing      5 of 6 items passed, 2256 s
    FAIL  gatesim      19 of 20 items passed, 2268 s
    PASS  mutants      2 of 2 items passed, 5048 s
    FAIL  drc          3 of 4 items passed, 6512 s
    FAIL  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

New against top-s1:

- structure and crossings had no entries at the top: 14 constant outputs
  (``axi_araddr[5:0]``, ``axi_arlen``) and 82 crossings (``pwr_good``, the
  MBIST start level, the 32 status bits, ``rst_n``, ``trst_n``, CTRL_BASE and
  TEST_MODE). signoff/trf_top.toml now lists them from the specification's
  Clocking and Resets sections and the interface's Block ports; run top-s3
  (``--only structure,crossings``) then passed, 7 of 7 and 9 of 9. The two
  static crossings are taken on their reasons; sign-off does not check them.
- gatesim failed ``test=power`` on the routed netlist from all four starts:
  ``scan_out 40000 while scan_en is 0`` in the cycle in which the bench
  lowered ``scan_en``. The bench changed ``scan_en`` at the rising edge from
  an initial block, the race already seen at the lane with ``rst_n``; the
  synthesis netlist and the RTL tie ``scan_out`` low and could not show it.
  With ``scan_en`` and ``scan_in`` changed on the falling edge, run top-s4
  (``--only bench,gatesim``) passed: bench 14 of 14 in 154 s, gatesim every
  run on both netlists in 340 s. Coverage and mutants were not rerun on the
  changed bench.
- drc found 65,876 V6 spacing markers (34 nm against 45 nm) in the 240
  windows that it drew of 1,200, at the grid's stacked vias from M2 to M7
  in the south strip. pdngen's default cut pitch of 66 nm made them; the
  lane's own grid already used 78 nm and its DRC passed. flow/top/pdn.tcl
  now gives the top grid's M2 to M7 connect and the column macros' M4 to M7
  connect ``-cut_pitch 0.078``. On the top's tapcell database at the grid
  stage every V6 array then has 46 nm between cuts; nothing was routed with
  it.
- lvs passed (metal and vias traced to the cells' pins; the kit has no LVS
  deck). Coverage 99.7% of lines and 99.6% of branches; mutants 28 of 30 and
  14 of 20 in control logic (bars 85% and 70%).
- levels failed: the lane had no whole run (its groups ran with ``--only``).

The VSS drop of 17.9% was traced on the routed database: the VSS rail at
y = 21.06 um has no via stack between x = 59 and 160 um (under the westmost
lane), while the rails below it have 19 there. The lanes' macro grid halo of
1 um ends the top grid's M7 straps at 21.08 um, 20 nm short of the stack on
that rail, so pdngen left it out under every lane. With a halo of 0.9 um on
the south side (flow/top/pdn.tcl) the rail gets its 19 stacks a lane at the
grid stage. The VDD drop of 5.7% in the north strip was not traced; no VDD
bump lies over the lanes or the north strip.

Both grid changes need the top rerun from its floorplan, which this run
does not include.

Whole run on the rebuilt top (top-s6)
-------------------------------------

``signoff run signoff/trf_top.toml -j 8 --record`` on the top of top-f3
(own clock trunk, mended grid, routed lane's abstract by the DEF round trip,
no ECO swap), signoff 1.6d, 62 minutes. It ended::

    SIGNOFF FAIL trf_top (not signed off): 19 passed; failed: macros, routing, ir, drc, lvs, electrical; open: slack, clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The groups that failed or stayed open gave (lines shortened)::

    FAIL  electrical   7 of 14 items passed
            fail pending/port_buffers: nothing fails under the pending row trf_top:electrical:port_buffers: remove the row
            fail slew/func/SS: 41 pins over; worst u_distributor/g_lane[2].u_slice/lk_data[113]$_DFF_P_/SI 0.3597 ns (at most 0.32)
            fail slew/func/FF: 30 pins over; worst u_distributor/g_lane[1].u_slice/_3651_/A 0.3534 ns (at most 0.32)
    OPEN  slack        45 of 48 items passed
            fail setup/func/SS: -0.095155 ns (at least 0), scan_in[12] to u_lane3/scan_in[0]; 34 of 19805 endpoints miss, by 0.3551 ns in all
            fail hold/func/FF: -0.009926 ns (at least 0), u_distributor/beat_data[90]$_DFF_P_/QN to u_parser/entry[208]$_DFF_P_/SI; 4 of 19770 endpoints miss, by 0.02119 ns in all
    FAIL  macros       11 of 12 items passed
            fail pending/lef/trf_lane: nothing fails under the pending row trf_top:macros:lef/trf_lane: remove the row
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/clk: 0.074236 ns (at most 0.05), u_record_credits/return_ctx[15]$_SDFF_PN0_/CLK at 0.4509, mean 0.5251; 12 of 340 port registers over
            fail slew/func/TT: 68.786 ps (at most 60), u_tap/dr[3]$_DFFE_PP_/CLK; 10 of 9311 pins over
    FAIL  lvs          6 of 7 items passed
            fail shorts: 2 shorts: VDD to lk_data[254] to net143 to u_distributor/g_lane[0].u_slice/_1306_, VSS to net1312 to net6148 to net6192
    FAIL  ir           0 of 3 items passed
            fail drop/VDD_RPL: 6.3835 % (at most 1.2), 40.2 mV at u_lane3 (434.994, 123.957)
            fail drop/VDD: 6.2063 % (at most 1.2), 39.1 mV at trunk_branch_north3_5 (399.654, 230.85)
            fail drop/VSS: 4.3452 % (at most 1.2), 27.4 mV at clkbuf_4_14__f_clk_branch_north1_5 (226.962, 227.88)
    FAIL  routing      4 of 10 items passed
            fail rules/Metal_Spacing/M2: 2 ... inst:u_lane0 and u_distributor/_0709_ at 60.039 22.140 um, inst:u_lane1 and u_power_seq/net5874 at 168.615 22.293 um
            fail rules/Short/M3: 44 ... VDD and lk_data[254] at 218.169 6.210 um, VDD and net143 at 12.897 142.290 um and 42 more
            fail rules/Metal_Spacing/M3: 37 ... VDD and u_distributor/g_lane[3].u_slice/net6954 at 309.681 11.586 um and 36 more
    FAIL  drc          3 of 4 items passed
            fail pending/rule/V6.S.1-2-3: nothing fails under the pending row trf_top:drc:rule/V6.S.1-2-3: remove the row
    OPEN  levels       0 of 1 items passed
    OPEN  goals        1 of 2 items passed
    figures: ... cell_area_um2=6764.3 wire_length_um=4.2243e+05 power_mw=302.01 period_ns=1 setup_slack_ns=-0.095155 hold_slack_ns=-0.009926

What it shows, against the earlier top (top-s1, top-s2):

- The trunk and the port buffers did what they were for. Setup went from
  -76.2 ps on 130 endpoints to -95.2 ps on 34, hold from -61.4 ps on 153 to
  -9.9 ps on 4, slew misses from 108 to 41 (worst 697 to 360 ps), port skew
  from 161 ps on 60 port registers to 74 ps on 12, and every port now meets
  a buffer. The grid's V6 cut pitch removed all 65,876 V6 markers, and the
  sign-off DRC deck passes. The routed lane's abstract in the top removed
  the 12 LEF differences.
- The worst setup paths are all port paths: scan_in[12] reaches u_lane3's
  scan_in[0] through three HB4xp67 hold buffers (350 ps at SS) against a
  budget of 40% of the period, and axi_arready and crd_ctx pass one or two
  of them. The flow's own SDC mode gives the scan ports no outside budget,
  so the flow's ECO saw +6.7 ps and swapped nothing (top-f3).
- The flow's view and sign-off's differ by more than the ports: on one
  path (u_distributor/repeat_data[74] to g_slot[2].beat[74]) the data took
  57 ps at FF in the flow's report and 193 ps in an OpenSTA session that
  read sign-off's FF.spef with the same netlist and SDC, and the flow's
  1,442 hold misses are 4 in sign-off's. The clock paths agreed. Where the
  extractions part was not traced.
- The 44 M3 shorts and 37 M3 spacing faults are the detailed route's
  markers against the grid's via landings (top-r6); two of the shorts merge
  nets for LVS. The four M2, M4 and M5 spacing faults lie at the south
  edge of u_lane0 and u_lane1, between top wires and the routed lane's
  obstructions, which differ from those of the tree-stage abstract that the
  top was routed against.
- IR with the bumps as sources misses at all three nets, worst in the north
  strip for VDD and VSS (no bump row lies over it) and inside lane 3's
  area for VDD_RPL. The VSS rail under the lanes, 17.9% before, no longer
  shows.
- The power figure rose from 28.2 to 302.0 mW. The cause was not traced;
  four lanes at the lane's own 68.7 mW (lane-s2) and the top's 28.2 mW
  would make 303 mW, which suggests that the routed lane's views now carry
  the lanes' power.

The own checks on this run's layout (``make own-checks``, checks-s6) gave:
SLVT share lane 22.1%, top 16.6%, die 21.4% (pass); north strip 7.68 um
and lane utilization 65.8% (fail, as before); die clock insertion 596.9 ps
(pass, at most 600; 943.0 ps on the earlier top), die skew 112.0 ps (fail,
at most 100; 313.6 ps before), each lane's own insertion 314 to 317 ps
(fail, at most 250), the trunk to the farthest lane pin 253.5 ps (pass);
flat die setup -99.5 ps at SS and hold -14.4 ps at FF in func mode.

Whole run after the top's ECO (top-s7)
--------------------------------------

The same command on top-f4, the top of top-f3 with the 29 threshold swaps
that flow/top/eco.tcl chose on sign-off's extraction (runs/top_eco.rst),
67 minutes. The pending rows had been updated from top-s6, and the setup
row was still in. It ended::

    SIGNOFF FAIL trf_top (not signed off): 21 passed; failed: slack; open: routing, ir, lvs, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

with, among the lines::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 23 pins over; worst u_distributor/g_lane[2].u_slice/lk_data[113]$_DFF_P_/SI 0.3597 ns (at most 0.32), u_distributor/g_lane[3].u_slice/_2979_/A 0.3495 ns (at most 0.32)
    FAIL  slack        46 of 49 items passed
            fail pending/setup/*: nothing fails under the pending row trf_top:slack:setup/*: remove the row
            fail hold/func/FF: -0.001177 ns (at least 0), u_distributor/beat_data[90]$_DFF_P_/QN to u_parser/entry[208]$_DFF_P_/SI; 1 of 19770 endpoints miss, by 0.001177 ns in all
    PASS  macros       11 of 11 items passed
    PASS  drc          3 of 3 items passed
    figures: ... power_mw=302.01 period_ns=1 setup_slack_ns=0.009702 hold_slack_ns=-0.001177 ...

Setup is met (+9.7 ps; -95.2 ps before the swaps), and the setup row is
removed. Hold misses by 1.2 ps at the one endpoint that the ECO had left at
-1.2 ps in its own view; the other three of top-s6 pass. Slew misses at SS
fell from 41 to 23 pins. Clocks, IR, routing and LVS read as in top-s6:
the swaps touch no clock cell and no wire. The FAIL comes only from the
stale setup row; with it removed the run would end OPEN.

Whole run after the clock-gate swap (top-s8)
--------------------------------------------

The same command on top-f5 (the 29 swaps of top-f4 and
u_parser/g_slot[2].u_gate/u_icg from R to L), with the setup and hold
pending rows removed, 65 minutes::

    PASS  slack        48 of 48 items passed, 368 s
    OPEN  clocks       13 of 16 items passed, 903 s
            fail port_skew/func/SS/clk: 0.074159 ns (at most 0.05), u_record_credits/return_ctx[15]$_SDFF_PN0_/CLK at 0.4509, mean 0.525; 12 of 340 port registers over
            fail slew/func/TT: 68.786 ps (at most 60), u_tap/dr[3]$_DFFE_PP_/CLK; 10 of 9311 pins over
    OPEN  ir           0 of 3 items passed, 1391 s
    OPEN  lvs          6 of 7 items passed, 1411 s
    OPEN  routing      4 of 10 items passed, 1451 s
    PASS  drc          3 of 3 items passed, 3882 s
    figures: ... power_mw=302.01 period_ns=1 setup_slack_ns=0.009808 hold_slack_ns=0.00202 timed_endpoints=40807 ...
    SIGNOFF OPEN trf_top (not signed off): 22 passed; open: routing, ir, lvs, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

Setup (+9.8 ps) and hold (+2.0 ps) are met in both modes at every corner,
the first time at the top; the clock gate swap moved setup by 0.1 ps.
Electrical (23 slew pins at SS), clocks, IR, routing and LVS read as in
top-s7, each under its pending row. scripts/ir_map.py drew
images/trf_top_ir_VDD.png, images/trf_top_ir_VDD_RPL.png and
images/trf_top_ir_VSS.png from this run's voltage reports (2 um tiles, red
at the worst drop). The VDD map is worst along the north strip and best in
the south strip, over the bump row at y = 11 um; VDD_RPL's report holds one
point for each lane, at its centre (5.4%, 4.4%, 5.7% and 6.4% for lanes 0
to 3).

Whole run on the top with two-cut grid stacks (top-s9)
------------------------------------------------------

The same command (``signoff run signoff/trf_top.toml -j 12``) on top-f6,
the rebuilt top of top-p4 to top-r7 (runs/top_route.rst) after the final
stage's 27 threshold swaps, 43 minutes. The pending rows were still those
of top-s8::

    FAIL  electrical   13 of 14 items passed, 174 s
            fail pending/slew/*: nothing fails under the pending row trf_top:electrical:slew/*: remove the row
    FAIL  slack        46 of 48 items passed, 178 s
            fail hold/func/FF: -0.00389 ns (at least 0), crd_ctx[4] to u_record_credits/return_ctx[4]$_SDFF_PN0_/D; 1 of 19770 endpoints miss, by 0.00389 ns in all
            fail hold/shift/FF: -0.00389 ns (at least 0), crd_ctx[4] to u_record_credits/return_ctx[4]$_SDFF_PN0_/D; 1 of 19770 endpoints miss, by 0.00389 ns in all
    FAIL  clocks       15 of 17 items passed, 717 s
            fail pending/slew/*: nothing fails under the pending row trf_top:clocks:slew/*: remove the row
            fail port_skew/func/SS/clk: 0.06531 ns (at most 0.05), u_record_credits/return_valid[3]$_SDFF_PN0_/CLK at 0.4572, mean 0.5225; 5 of 340 port registers over
    FAIL  routing      6 of 9 items passed, 790 s
            fail pending/rules/Short/M3: nothing fails under the pending row trf_top:routing:rules/Short/M3: remove the row
    OPEN  ir           0 of 3 items passed, 1052 s
    FAIL  lvs          7 of 8 items passed, 1154 s
            fail pending/shorts: nothing fails under the pending row trf_top:lvs:shorts: remove the row
    PASS  drc          3 of 3 items passed, 2566 s
    figures: ... wire_length_um=4.1759e+05 power_mw=302.01 period_ns=1 setup_slack_ns=0.010983 hold_slack_ns=-0.00389 ...
    SIGNOFF FAIL trf_top (not signed off): 22 passed; failed: routing, lvs, slack, clocks, electrical; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Against top-s8:

.. list-table::
   :header-rows: 1

   * - Item
     - top-s8
     - top-s9
   * - Router markers (M3 shorts, spacing)
     - 44, 41
     - 0, 0
   * - LVS merged nets
     - 2
     - 0
   * - Slew pins over 320 ps at SS
     - 23
     - 0
   * - Clock pins over 60 ps at TT
     - 10 (68.8 ps)
     - 0 (57.3 ps)
   * - Port skew at SS
     - 74.2 ps, 12 registers
     - 65.3 ps, 5 registers
   * - Setup, hold (ps)
     - +9.8, +2.0
     - +11.0, -3.9
   * - IR VDD, VSS, VDD_RPL
     - 6.21%, 4.34%, 6.38%
     - 6.18%, 4.37%, 6.38%

The routing, LVS, electrical and clock-slew rows are removed from
signoff/pending, and every FAIL above except the hold miss came from them.
The hold miss has no cell left to slow: its path runs through two HB4xp67,
a BUFx2 and an AND2x2, all at R, into a register whose clock arrives
100.1 ps after the port budget's reference register
(u_distributor/g_lane[0].u_slice/free_ctx[0]). The final stage's ECO read
it at -17.9 ps, because it reads the SDC before sign-off's SPEF and so puts
the port budgets on another register (lk_data[123] at 304.6 ps, against
318.6 ps). The new hold stage (flow/top/eco_hold.tcl) reads them in
sign-off's order, and its fast session read -3.89 ps, as sign-off did.

scripts/ir_map.py drew images/trf_top_ir_VDD.png, images/trf_top_ir_VSS.png
and images/trf_top_ir_VDD_RPL.png again from this run's voltage reports.

Whole run with the pending rows updated (top-s10)
-------------------------------------------------

The same layout and command as top-s9, with the stale rows removed and the
hold row added, written to a folder of its own (``--out
build/signoff/trf_top.s10``, -j 8, 62 minutes)::

    OPEN  slack        46 of 48 items passed, 224 s
    OPEN  clocks       15 of 16 items passed, 710 s
    OPEN  ir           0 of 3 items passed, 1025 s
    PASS  mutants      2 of 2 items passed, 2922 s
    PASS  drc          3 of 3 items passed, 3635 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN trf_top (not signed off): 25 passed; open: ir, slack, clocks, levels, goals; not applicable: frozen, antenna, rebuilt, faults

Every group that fails is under a pending row. Routing, LVS and
electrical now pass at the top.

Whole run after the clock and hold ECO (top-s11)
-------------------------------------------------

The whole run on top-f7's GDS, with the hold and port skew rows taken out
of signoff/pending beforehand (``--out build/signoff/trf_top.s11``, -j 14,
40 minutes)::

    PASS  slack        48 of 48 items passed, 159 s
    PASS  clocks       16 of 16 items passed, 668 s
    PASS  routing      6 of 6 items passed, 699 s
    OPEN  ir           0 of 3 items passed, 915 s
    PASS  lvs          7 of 7 items passed, 1111 s
    PASS  mutants      2 of 2 items passed, 1266 s
    PASS  drc          3 of 3 items passed, 2400 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN trf_top (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-s10
     - top-s11
   * - Setup at SS (ps)
     - +11.0
     - +24.7 (crd_ctx[10] to return_ctx[10])
   * - Hold at FF (ps)
     - -3.9 (crd_ctx[4])
     - +0.05 (crd_valid[3] to return_valid[3])
   * - Port skew at SS, at FF (ps)
     - 65.3, 47.1
     - 45.0 (return_ctx[11]), 46.8 (return_ctx[4])
   * - Clock skew figure (ps)
     - 117.2
     - 96.7
   * - Clock slew at TT (ps)
     - 57.3
     - 57.3
   * - IR VDD, VSS, VDD_RPL
     - 6.18%, 4.37%, 6.38%
     - 4.54%, 3.11%, 4.67%
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

Slack and clocks now pass, so only IR, the lane's own OPEN and the goal
stay open, each under a pending row. The hold margin is thin: the
return_valid[3] input path passes by 0.05 ps at FF. Its register is on the
slowed north3 branch and got no delay cell, because the hold stage's fast
session read it above its 2 ps margin after the ECO's threshold swaps; the
stage's own view of that endpoint was not printed. Port skew keeps 5.0 ps
at SS and 3.2 ps at FF.

The IR figures fell because scripts/bumps.py now feeds each bump along the
whole 16 um pad on every strap under it, not at its middle alone (a probe
on top-s9's layout with the same change read VDD at 4.65%). The grid is the
same. VDD and VSS are still worst in the north strip, where no bump lies,
and VDD_RPL at lane 3. scripts/ir_map.py drew images/trf_top_ir_VDD.png,
images/trf_top_ir_VSS.png and images/trf_top_ir_VDD_RPL.png from this run.
The routed picture images/trf_top_routed.png is the flow's own rendering
of top-f7, scaled down.

A probe of wider straps on top-s11
----------------------------------

To see how far the grid's straps alone can take the drop, a copy of
sign-off's own IR script of top-s11 was run on the same database with every
M8 and M9 strap of the analysed net drawn 2.4 um wide in place of 1.6 um
(a box added over each strap, same bumps and currents). The widened straps
break the 1.6 um spacing between neighbouring VDD and VSS straps, so the
probe is an upper bound on what a re-pitched grid could give:

.. list-table::
   :header-rows: 1

   * - Net
     - top-s11
     - straps 2.4 um (probe)
   * - VDD
     - 4.54%
     - 3.41%
   * - VSS
     - 3.11%
     - 2.59%
   * - VDD_RPL
     - 4.67%
     - 3.68%

The worst points stayed where they were (the north strip for VDD and VSS,
lane 3 for VDD_RPL). A half again as much metal takes off about a quarter
of the drop, so the 1.2% limit needs bumps nearer the north strip (a new
floorplan) as well as a denser grid. The probe is not a sign-off run and
its figures stand in no table.

Where the drop comes from (probes on top-s11)
---------------------------------------------

Copies of sign-off's own IR scripts of top-s11 were run on its database in
OpenROAD, one net a session, with one thing changed in each. They are not
sign-off runs, and their figures stand in no table of targets.

Each layer's resistance halved in turn (VDD_RPL, 29.4 mV of drop at lane 3
in top-s11):

.. list-table::
   :header-rows: 1

   * - Halved
     - M9
     - V8
     - M8
     - V7
     - M7
     - V6
     - M6
     - V5 and below
   * - Drop (mV)
     - 26.4
     - 29.0
     - 21.6
     - 29.1
     - 26.9
     - 29.2
     - 24.4
     - 29.4

M8, which carries the current east and west, holds about half of the drop
and the lanes' own M6 pins about a third; the vias hold almost none. The
segment currents show why the M6 pins count: sign-off attaches each lane's
whole current (0.109 A at 68.7 mW and 0.63 V) to one node on each of its 38
M6 pin straps, at the lane's middle (x = 109.314 um for lane 0), so the
current has to reach a line down the middle of each lane, along M8 from the
bump columns and along each M6 strap from the M7 straps that cross it.

Over the lanes the top's grid had only VDD_RPL and VSS straps on M9, and
they end at the lanes' edges, so the north strip's VDD and VSS pair reached
the bumps only along its own M8 from the west column. flow/top/grid_eco.tcl adds a VDD and a VSS strap on M9 in
the free half of each 12.8 um pitch over the lanes, strip to strip, and
fills the west column's empty M8 tracks with VDD:

.. list-table::
   :header-rows: 1

   * - Net
     - top-s11
     - grid step, the same bumps
     - grid step, bumps from the new DEF
     - grid step, lane current along its pins
   * - VDD
     - 4.54%
     - 1.84%
     - 1.84%
     - not run
   * - VSS
     - 3.11%
     - 2.57%
     - 2.15%
     - 1.55%
   * - VDD_RPL
     - 4.67%
     - 4.67%
     - 4.67%
     - 1.46%

The worst VDD point moved from the north strip to the west column at
(16.2, 91.5) um, beside the trunk's west branch buffers. In the last column
the lane's pins were cut into 5.4 um pieces in the probe's copy of the
lane's abstract, so that the lane's current enters along each strap, as the
lane's cells draw it, and not at the strap's middle. Even so VDD_RPL and
VSS stay over the 1.2% limit, with the lane drawing 68.7 mW.

Trial of the grid step (top-gt1)
--------------------------------

The grid step ran on a copy of top-f7's database after its hold stage
(variant ``gridtrial``, 4 threads), followed by the flow's final report and
GDS, and sign-off's grid and drc groups ran on that GDS with a copy of the
configuration pointed at it (own folder, -j 4, 89 minutes)::

    PASS  grid         9 of 9 items passed, 117 s
    FAIL  drc          3 of 4 items passed, 5316 s
            fail rule/M9.L.1: 8 of 'Minimum feature length of M9 : 40nm' at (288.61, 16.08) in trf_top, (285.41, 12.88) in trf_top, (298.21, 12.88) in trf_top and 5 more; stock blocks have none

In the south strip the top grid's short M9 straps lie 34 nm to 0.4 um from
the new straps' places over some lanes, and the two overlapping straps left
steps shorter than 40 nm at the short straps' ends (y = 12.88 and 16.08 um).
The step now moves a new strap onto the existing strap of its net that it
would overlap. A probe on top-s11's database counted 64 such overlapping
pairs of different x with the first form and none after the change. The
change was made while top-f8 was in its threshold-swap step, before its grid
step ran.

Whole run after the grid step (top-s12)
---------------------------------------

The whole run on top-f8's GDS, with the bump sources printed again by
``make top-bumps`` from top-f8's final DEF (``--out
build/signoff/trf_top.s12``, -j 14, 51 minutes)::

    PASS  slack        48 of 48 items passed, 218 s
    PASS  clocks       16 of 16 items passed, 834 s
    PASS  routing      6 of 6 items passed, 869 s
    OPEN  ir           0 of 3 items passed, 1239 s
    PASS  lvs          7 of 7 items passed, 1328 s
    PASS  drc          3 of 3 items passed, 2757 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF OPEN trf_top (not signed off): 27 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - top-s11
     - top-s12
   * - Setup at SS (ps)
     - +24.7
     - +24.2 (crd_ctx[10] to return_ctx[10])
   * - Hold at FF (ps)
     - +0.05 (crd_valid[3] to return_valid[3])
     - +1.7 (repeat_data[82] to g_lane[0] slot 1 beat[82])
   * - Port skew at SS, at FF (ps)
     - 45.0, 46.8
     - 45.0 (return_ctx[11]), 46.7 (return_ctx[4])
   * - Clock skew figure, clock slew at TT (ps)
     - 96.7, 57.3
     - 96.5, 57.2
   * - IR VDD, VSS, VDD_RPL
     - 4.54%, 3.11%, 4.67%
     - 1.84%, 2.15%, 4.67%
   * - Wire (um), vias
     - 417,620, 524,483
     - 417,615, 524,355
   * - Router markers, DRC, LVS
     - 0, pass, pass
     - 0, pass, pass

The grid step's straps pass DRC in the whole die, and the IR figures equal
the probes' (runs/top_signoff.rst, Where the drop comes from). VDD is now
worst in the west column beside the trunk's west branch buffers, VSS at
lane 1's middle and VDD_RPL at lane 3's, where sign-off takes each lane's
current in. return_valid[3] got its delay cell, and the worst hold is now a
register-to-register path in the distributor at +1.7 ps, which the hold
stage's fast session had read above its 5 ps margin. scripts/ir_map.py drew
the three IR maps from this run, and images/trf_top_routed.png is the
flow's rendering of top-f8, scaled down.

Gate-level run with the pairs test (top-gs1)
--------------------------------------------

top-s11 ran before the top bench gained its ``pairs`` run, so sign-off's
gatesim group was run again alone on the same netlists (``--only gatesim
--out build/signoff/trf_top.gs1``, -j 12)::

    PASS  gatesim      22 of 22 items passed, 221 s

The other groups of top-s11 were not run again with the new bench.

Memory power and the column's M9 (ir-p1)
----------------------------------------

Sign-off adds ``power.macro_mw`` to each memory's own Liberty power. The
kit's fakeregfile_128x64 view draws 5.38 mW at 1 GHz on its two clock pins
alone, and fakeram_256x128 and fakeram7_64x256 2.7 mW each, so every lane
counted its six register files at 7.5 mW and its trace SRAM at 6.0 mW
(51.1 of its 68.7 mW), against the specification's 2 mW for a two-port and
3 mW for a single-port macro. Sign-off now reads run-time copies of the
three kit views without their power groups (scripts/macro_liberty.py, ``make
macro-views``); their timing is the kit's, line for line. By the instance
powers of lane-s5 a lane then counts 32.6 mW.

Sign-off's own IR scripts of top-s12 were run again by hand with those
powers (each lane 32.578 mW, each fakeram7_64x256 3 mW) and then on a copy
of top-f8's hold-stage database with the grid step as it now is, which also
fills the west column's free M9 slots with a VDD and a VSS strap (4 VDD and
5 VSS straps), with the sources from scripts/bumps.py on that
copy's DEF:

.. list-table::
   :header-rows: 1

   * - Net
     - top-s12
     - memories at the specification's power
     - and the column's M9 straps
   * - VDD
     - 1.84%
     - 1.58%
     - 1.33%
   * - VSS
     - 2.15%
     - 1.38%
     - 1.28%
   * - VDD_RPL
     - 4.67%
     - 2.22%
     - 2.22%

VDD stays worst at clkbuf_0_clk_branch_west1_1 (16.2, 91.5), on the short
row between the column's west edge and the state SRAM, and VSS at the
column's east edge beside lane 0 (52.9, 152.8). With the straps in place,
halving M7, M8 or M9 in turn took VDD to 1.28%, 1.26% and 1.22%, so most of
the column's drop lies below M7, in the rails and via stacks that feed the
trunk's branch buffers. These were probes, not sign-off runs.

Whole run with the memories at their power (top-s13)
----------------------------------------------------

The final stage ran again (top-f9) with the grid step that also fills the
column's free M9 slots. Its ECO repeated top-f8's exactly (34 swaps, 32
delay cells, 2013, 300, 268, 8 and 0 markers), and the grid step placed 36
VDD and 37 VSS straps on M9. The bump sources were printed again from its
DEF, and sign-off's whole run (``--record --out build/signoff/trf_top.s13``,
-j 14, 38 minutes) read each lane at lane-s7's 32.7 mW::

    PASS  power        4 of 4 items passed, 797 s
    OPEN  ir           0 of 3 items passed, 1037 s
            fail drop/VDD: 1.3329 % (at most 1.2), 8.4 mV at clkbuf_0_clk_branch_west1_1 (16.2, 91.53)
            fail drop/VDD_RPL: 2.2267 % (at most 1.2), 14 mV at u_lane3 (434.994, 123.957)
            fail drop/VSS: 1.2837 % (at most 1.2), 8.09 mV at u_parser/state[2]$_DFF_P_ (52.893, 152.82)
    PASS  drc          3 of 3 items passed, 2245 s
    SIGNOFF OPEN trf_top (not signed off): 26 passed; open: ir, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-s12
     - top-s13
   * - Power (mW)
     - 302.0
     - 152.7
   * - IR VDD, VSS, VDD_RPL
     - 1.84%, 2.15%, 4.67%
     - 1.33%, 1.28%, 2.23%
   * - Setup at SS, hold at FF (ps)
     - +24.2, +1.7
     - +24.4, +1.7
   * - Port skew, clock skew, clock slew at TT (ps)
     - 46.7, 96.5, 57.2
     - 46.7, 96.5, 57.2
   * - Wire (um), vias
     - 417,615, 524,355
     - 417,615, 524,355

The IR figures equal the probes' (ir-p1). The record check wrote the new
figures to runs/signoff.csv. scripts/ir_map.py drew the three IR maps from
this run, and images/trf_top_routed.png is the flow's rendering of top-f9,
scaled down.

Lane pins in pieces (seg-p1 to seg-p3, top-f10, top-s14)
---------------------------------------------------------

Sign-off's power grid analysis (PSM) gives each rectangle of a block's pin
one terminal, at its centre, and draws the block's current there. The
routed lane's abstract held each M6 supply strap as one rectangle of
98.5 um, so each lane's current left the top's grid at the middle of its 38
straps a net and ran along 49 um of a 0.288 um M6 strap. Sign-off's IR
script of top-s13 was run again by hand on top-s13's layout with each strap
of the lane's master cut into 19 rectangles, halfway between the lane's M5
straps of the same net (seg-p1). Probes on the same copy then halved the
resistance of M1 and M2, or of V1 to V6 (seg-p2), and moved nine clock
trunk and tree buffers (BUFx12 and BUFx24) at the worst spots onto the
middle of a VDD and VSS via-stack pair, ignoring legality (seg-p3). These
were probes, not sign-off runs:

.. list-table::
   :header-rows: 1

   * - Probe
     - VDD
     - VSS
     - VDD_RPL
   * - top-s13
     - 1.33%
     - 1.28%
     - 2.23%
   * - seg-p1, pins in pieces
     - 1.33%
     - 1.29%
     - 0.59%
   * - seg-p2, M1 and M2 at half resistance
     - 1.15%
     - not run
     - not run
   * - seg-p2, V1 to V6 at half resistance
     - 1.20%
     - not run
     - not run
   * - seg-p3, nine buffers on stack pairs
     - 1.24%
     - 1.03%
     - not run

Only 15 cells on VDD and 16 on VSS read over 1.2% in seg-p1, all beside
clock trunk and tree buffers of 20 to 30 uW each: on VDD at the east end of
the row between the column's edge and the state SRAM (trunk_branch_west1_1
and clkbuf_0_clk_branch_west1_1, 3.0 and 3.4 um from the row's last VDD
stack) and in the north strip; on VSS on the short row between the state
SRAM and lane 0 (trunk_branch_gate1_2 and gate2_2, 1.6 um from the nearest
VSS stack). After seg-p3, VDD is worst at trunk_branch_north0_4 and
north1_4, two BUFx24 on one rail in the north strip, already 0.4 um from a
stack. The trunk's buffers are placed by flow/top/clock_trunk.tcl, so the
cure lies in the tree stage and a top run from there; it was not made.

flow/common/abstract.tcl now writes the routed lane's abstract that way
(1,444 rectangles on M6; the three timing views came out byte for byte as
before), and the top's final stage ran again on it (top-f10, with
``-o`` on top-route.done, since the top's route reads the same strap
outlines; a build from clean routes the top on the cut abstract). Its ECO
repeated top-f9's exactly (34 swaps, 32 delay cells, no marker after the
hold route, the same M8 and M9 straps), and the bump sources printed from
its DEF were the same. Sign-off's whole run (``--record --out
build/signoff/trf_top.s14``, -j 8, 60 minutes) read the same figures as
top-s13 in every group but ir::

    FAIL  ir           1 of 4 items passed, 1160 s
            fail pending/drop/VDD_RPL: nothing fails under the pending row trf_top:ir:drop/VDD_RPL: remove the row
            fail drop/VDD: 1.3329 % (at most 1.2), 8.4 mV at clkbuf_0_clk_branch_west1_1 (16.2, 91.53)
            fail drop/VSS: 1.2794 % (at most 1.2), 8.06 mV at u_parser/state[2]$_DFF_P_ (52.893, 152.82)
    PASS  drc          3 of 3 items passed, 3605 s
    SIGNOFF FAIL trf_top (not signed off): 26 passed; failed: ir; open: levels, goals

VDD_RPL reads 0.57% (3.62 mV) and passes, so its pending row was removed,
and the VDD and VSS rows were rewritten with the probes above. The record
check wrote the same 15 figures to runs/signoff.csv. scripts/ir_map.py
drew the three IR maps from top-s14. The VDD_RPL map shows only four points:
sign-off's voltage report lists cell pins, and on VDD_RPL the top holds no
cell but the four lanes, so it is no map of the grid.

With the row removed, sign-off's ir group ran again alone (``--only ir
--out build/signoff/trf_top.s14ir``, top-s14ir)::

    OPEN  ir           1 of 3 items passed, 601 s

VDD and VSS stay open under their pending rows; the rest of top-s14
stands as read above.

The top on the lane with its route ECO (top-f11, top-s15)
---------------------------------------------------------

The lane's final stage now holds its route ECO (lane-f12, runs/lane_eco.rst),
so the top's final stage ran again on the lane's new views and GDS (top-f11,
``-o`` on top-route.done as in top-f10). Its ECO was top-f10's again: 34
threshold swaps (setup +25.2 ps in its view), 32 delay cells for the 32
endpoints under 5 ps at FF, and a hold route of 2021, 300, 267, 8 and 0
markers in 33 minutes on 8 threads; the grid step placed the same straps,
and the bump sources printed from its DEF were the same. Sign-off's whole
run (``--record --out build/signoff/trf_top.s15``, -j 14, 37 minutes, after
lane-s9 had written its report) ended::

    PASS  slack        48 of 48 items passed, 175 s
    PASS  power        4 of 4 items passed, 815 s
            note: each trf_lane counts with the 32.75 mW of its own run
    OPEN  ir           1 of 3 items passed, 1048 s
            fail drop/VDD: 1.3329 % (at most 1.2), 8.4 mV at clkbuf_0_clk_branch_west1_1 (16.2, 91.53)
            fail drop/VSS: 1.2794 % (at most 1.2), 8.06 mV at u_parser/state[2]$_DFF_P_ (52.893, 152.82)
    PASS  lvs          7 of 7 items passed, 1104 s
    PASS  drc          3 of 3 items passed, 2203 s
    SIGNOFF OPEN trf_top (not signed off): 26 passed; open: ir, levels, goals

VDD_RPL reads 0.57% as in top-s14. Setup (+24.4 ps), hold (+1.7 ps) and
the other figures equal top-s14's; the record check wrote power 152.66 mW
and 417,619 um of wire to runs/signoff.csv. The levels group stays open
because the lane's run (lane-s9) is OPEN on clock slew and its goal. The
IR maps were drawn again from top-s15, and images/trf_top_routed.png is the
flow's rendering of top-f11, scaled down.

Clock buffers on via stack pairs (snap-p1, top-c11, top-r8, top-f12, top-s16)
-------------------------------------------------------------------------------

The VDD and VSS misses of top-s15 lay only at or beside strong clock
buffers, and seg-p3 had moved nine of them by hand. flow/top/clock_snap.tcl
now moves every strong buffer on a clock net (BUFx12, BUFx24 and the
trunk's INVx13) to the nearest row and site whose two rails both have a via
stack of their net within 0.8 um of the buffer's middle, one buffer to a
stack, and fixes it there (FIRM). It runs at the top's tree stage, after
the tree and before the stage's timing repair (flow/top/post_cts.tcl, named
from flow/top/clock_trunk_pre.tcl).

Before the flow change, the script and a legalization were run on a copy of
top-s15's layout, and sign-off's own IR scripts of top-s15 were run again
by hand on it (snap-p1, a probe, not a sign-off run): 1,112 of 1,122 strong
clock buffers moved, by 1.59 um on average and 7.40 um at most; VDD read
1.11% (7.02 mV) and VSS 0.89% (5.63 mV). The ten left in place are the
north branches' climbing buffers in the channels between the lanes, the
TAP's clkbuf_4_9_0_tck and one parser slot buffer, which had no free pair
within reach.

The top was then run again from its tree stage (``make -f flow/flow.mk
top-final``). The lane's early views were written again first, since
flow/common/abstract.tcl had changed, and came out byte for byte as before.
The tree stage (top-c11) built the same trunk (91 delay buffers) and moved
the same 1,112 buffers. Its first global route stopped in
flow/top/pre_grt.tcl: the check that the routed lane's abstract has the
tree's pins compared their rectangles one by one, and the routed abstract
now gives each M6 supply strap in 19 pieces. So the earlier record's
statement that a build from clean routes the top on the cut abstract was
wrong until this fix. The check now compares each pin as the union of its
rectangles (434 joined rectangles, equal on both abstracts; a copy of the
routed abstract with one VDD_RPL piece left out compares as different).

The route (top-r8, 14 threads) had no global-route overflow and ended the
detailed route clean in seven passes (19,681, 2,831, 1,956, 44, 5, 5 and 0
markers; 9 min 36 s global, 1 h 12 min 40 s detailed, 22.0 GB peak). The
final stage (top-f12) swapped 28 cells (setup +28.3 ps and hold +2.6 ps in
its view), added 23 delay cells for 23 endpoints under 5 ps at FF, and its
hold route ended clean (1,056, 273, 230, 10 and 0 markers, 39 min 48 s on
14 threads, 22.9 GB peak); the grid step placed the same M8 and M9 straps
as before. 1,112 clock buffers are still FIRM in its 6_final.odb. The bump
sources printed from its DEF equal those in signoff/trf_top.toml.

Sign-off's whole run (``--record --out build/signoff/trf_top.s16``, -j 11,
after lane-s9) read::

    PASS  slack        48 of 48 items passed, 241 s
    FAIL  clocks       14 of 16 items passed, 1024 s
            fail slew/func/TT: 67.1 ps (at most 60), u_tap/tdo$_DFF_N_/CLK; 3 of 9311 pins over
            fail slew/shift/TT: 67.1 ps (at most 60), u_tap/tdo$_DFF_N_/CLK; 3 of 9311 pins over
    PASS  power        4 of 4 items passed, 1157 s
    PASS  ir           3 of 3 items passed, 1526 s
    PASS  lvs          7 of 7 items passed, 1614 s
    PASS  drc          3 of 3 items passed, 3407 s
    OPEN  levels       0 of 1 items passed, 0 s
    OPEN  goals        1 of 2 items passed, 0 s
    SIGNOFF FAIL trf_top (not signed off): 26 passed; failed: clocks; open: levels, goals

IR passes on every net: VDD 1.1079% (6.98 mV beside trunk_branch_north1_4 in
the north strip), VSS 0.93857% (5.91 mV beside trunk_branch_north1_2 in
the channel between lanes 1 and 2, one of the climbing buffers that the
script left in place) and VDD_RPL 0.57429%. The two IR rows were taken out
of signoff/pending before the run, on the strength of snap-p1. Setup is
met by 24.3 ps (crd_ctx[10] to u_record_credits/return_ctx[10]) and hold
by 5.0 ps (beat_data[201] to repeat_data[201] in the distributor); power
reads 152.65 mW and the wire 417,215 um, which the record check wrote to
runs/signoff.csv. Port skew passes with 0.09 ps of room at FF (49.9 ps
against 50 ps; 46.7 ps in top-s15), and sign-off's clock skew figure reads
98.4 ps (96.5 ps in top-s15).

The new miss is the test clock's slew at three TAP flops, u_tap/tdo and the
two stages of u_tap/u_reset_sync: 67.1 ps at TT, against 56.4 ps in
top-s15. They are the far sinks of one leaf of the ``tck`` tree,
clknet_4_8_0_tck, whose ten sinks run 75 um from (52.5, 79.1) um down to
(50.7, 3.2) um; the script moved the leaf's BUFx12 and its parent about
3.5 um east onto stack pairs, and the top was routed again. The test
clock's 21 tree buffers draw 0.92 uW at most at the workload (the powers in
top-s16's IR script), so leaving them where the tree put them costs the IR nothing; a
leaf buffer of their own for the far sinks would also mend it. Either needs
a top run from its tree, which did not fit in this session. The item got a
pending row after the run, and sign-off's clocks group was run again alone
with it (``--only clocks --out build/signoff/trf_top.s16c``, top-s16c),
which read ``OPEN  clocks  14 of 16 items passed``, both slew items open
under the row.
The IR maps were drawn again from top-s16, and images/trf_top_routed.png
is the flow's rendering of top-f12, scaled down.

The repaired RTL's top (top-s18)
--------------------------------

top-s18 is the whole ``signoff run --record`` on top-f14 (the repaired
RTL's top, runs/top_eco.rst) with lane-s13's files in
build/signoff/trf_lane, 13 threads, 32 minutes, after the bump sources in
signoff/trf_top.toml were written again from top-f14's DEF (``make
top-bumps``). It ends::

    SIGNOFF FAIL trf_top (not signed off): 26 passed; failed: ir; open: levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - top-s16 (RTL before the repairs)
     - top-s18
   * - Setup, func SS (ps)
     - +24.3
     - +28.3 (``scan_in[8]`` to ``u_lane2/scan_in[0]``)
   * - Hold, func FF (ps)
     - +5.0
     - +5.2 (``u_distributor/repeat_ctx[2]`` to ``g_lane[0].u_slice/g_slot[2].beat[258]``)
   * - Port skew, SS (ps)
     - 49.9
     - 47.6 (``g_clamp[2].u_north_enable/enable`` at 478.1 ps, mean 525.7 ps)
   * - Clock slew at TT (ps)
     - 67.1 at 3 TAP flops (failed)
     - 36.6, no pin over 60
   * - IR drop VDD, VSS, VDD_RPL
     - 1.11%, 0.94%, 0.57%
     - 1.80% (fails), 1.00%, 0.56%
   * - Power (mW)
     - 152.6
     - 154.5
   * - Mutants caught
     - not read here
     - 27 of 30, 16 of 20
   * - DRC, LVS
     - pass
     - pass

The IR group's failure::

    fail drop/VDD: 1.8021 % (at most 1.2), 11.4 mV at trunk_branch_north1_2 (166.32, 80.19)

Sign-off's VDD voltages (ir/VDD.voltage.csv, read by scripts/ir_map.py for
images/trf_top_ir_VDD.png) put 1.80% at ``trunk_branch_north0_2`` and
``trunk_branch_north1_2``, two BUFx24 of the clock trunk in the channel
between ``u_lane0`` (x 59.0 to 161.5 um) and ``u_lane1`` (from 169.5 um),
in rows 292 and 293 with their VDD terminal at the same point, (166.32,
80.19) um, and the cells around them. The next worst cells are that pair's
partners at 156.3 um up the same channel (1.28%), the north2_5 branch root
in the north strip (1.24%) and the trunk's gate pair at the die's corner
(1.20%). The channel has no VDD bump of its own: the bumps over the lanes
carry VSS and VDD_RPL. The trunk's buffers are fixed by the trunk builder,
so the snap step that moved the tree's strong buffers onto stack pairs in
top-s15 leaves them alone. A pending row names the item. The same group
alone with the row in place (top-s18ir, own folder) is listed in the run
table.

The test clock's slew passes: the far ``tck`` sinks have a leaf buffer of
their own (flow/top/post_cts.tcl), and the test clock's buffers are no
longer moved by the snap step. Port skew passes after the resize stage
slowed four leaf buffers of the north2_5 branch (runs/top_eco.rst).

The IR maps were drawn again from top-s18, and images/trf_top_routed.png
is the flow's rendering of top-f14.
