Lane sign-off on the routed lane (lane-s1)
==========================================

The routed lane of lane-r3, with the flow's final report and GDS and no ECO
(lane-f1), was given to ``signoff run signoff/trf_lane.toml`` in four
groups side by side, each with ``--only`` and a folder of its own under
build/signoff (timing, logic, layout, decks), since a whole run would not
have ended before the session did. The function group (lock, design, bench,
coverage, mutants) was not run again; it last passed on the same RTL, with
the lane's mutants listed (``make function``).

The groups that ended gave::

    PASS  size         2 of 2 items passed, 51 s
    PASS  structure    6 of 6 items passed, 58 s
    PASS  equiv        6 of 6 items passed, 93 s
    PASS  crossings    2 of 2 items passed, 107 s
    PASS  rtl          6 of 6 items passed, 184 s
    FAIL  gatesim      6 of 16 items passed, 368 s
    PASS  placement    4 of 4 items passed, 87 s
    PASS  grid         7 of 7 items passed, 105 s
    N/A   antenna      the kit has no antenna rules
    PASS  lvs          7 of 7 items passed, 200 s
    PASS  drc          3 of 3 items passed, 1860 s
    PASS  routing      6 of 6 items passed, 1474 s
    PASS  macros       11 of 11 items passed, 1475 s
    ERROR power        0 of 1 items passed, 924 s
    ERROR ir           0 of 1 items passed, 924 s
    PASS  corners      11 of 11 items passed, 472 s
    PASS  parasitics   3 of 3 items passed, 467 s
    FAIL  slack        35 of 36 items passed, 472 s
    FAIL  electrical   6 of 13 items passed, 466 s
    FAIL  clocks       8 of 10 items passed, 889 s
    PASS  exceptions   3 of 3 items passed, 888 s
    PASS  constrained  19 of 19 items passed, 889 s
    PASS  sdc          20 of 20 items passed, 889 s
    figures: die_area_um2=20521 core_area_um2=19892 cell_area_um2=10700 wire_length_um=3.987e+05
    figures: period_ns=1 setup_slack_ns=-0.06511 hold_slack_ns=0.002826 timed_endpoints=52256 exceptions=2 excepted_endpoints=0

The misses, each now a row of signoff/pending:

- Setup at SS misses by 65.1 ps on 40 endpoints (TNS 0.88 ns), worst from
  ``u_input/read_slot[0]`` to the trace buffer SRAM's ``wd_in[8]``. Hold
  passes at every corner, by 2.8 ps at FF, so flat timing may read a few
  ps of hold miss inside the lane.
- 37 data pins exceed the 320 ps slew limit at SS and 41 at FF, worst
  ``u_rebuild/_3650_/A2`` at 375 ps. The flow's report shows the same 37.
- ``scan_in[3]`` and ``scan_out[0]`` meet logic with no port buffer: the
  stitcher joins chain ends to the ports directly.
- Clock slew reaches 99.2 ps (limit 60 ps) at TT on 13 of 12,484 clock
  pins, at ``u_rename/g_macro[3].u_buffer`` flops.
- gatesim: on the synthesized netlist, the two runs that reset the lane in
  mid-traffic (``test=reset``, ``test=bist``) fail from every start, with
  ``rec_valid`` still 1 a cycle into reset, although equiv and rtl prove the
  netlists equal to the RTL. On the routed netlist every run fails at its
  first cycles, because the lane bench requires ``scan_out`` to be 0 while
  ``scan_en`` is 0. The interface document asks that only of the top's
  pins, and the lane's chains end on a flop. The same check failed the
  workload run on the routed netlist, so power and IR stopped with an error.
  The lane bench's check was taken out (the top bench keeps it on the top's
  pins), and gatesim, power and IR were run again (below). The mid-traffic
  reset on the synthesized netlist was not looked at further.

The ECO stage that should mend setup and slew before this run (lane-e1)
repaired setup to +0.1 ps and hold to +5.0 ps in its own estimate, with 13
resized cells, one slew buffer and 20 hold buffers, but its detailed route
started over the whole lane (1,161 markers at 40% of the first pass, 23.6
GB) and was stopped.

The flow's own drop analysis of the routed lane (its final report, fed over
all of the lane's top straps, vectorless power at SS) read 1.83% on
VDD_RPL and 1.69% on VSS; its map is images/trf_lane_flow_ir_vdd_rpl.png. The routed lane's
picture, images/trf_lane_routed.png, now shows lane-e11, whose wires are
those of this run.

The scan shift simulation passed on the routed lane's netlist, 4 chains of
3,121 flops (tests/scan, 346 s).

With the lane bench's ``scan_out`` check taken out, gatesim, power and IR
were run again on the same layout (``--only gatesim,power,ir``), and the
function group on the changed bench::

    PASS  power        3 of 3 items passed, 556 s
    OPEN  gatesim      12 of 16 items passed, 574 s
    PASS  ir           2 of 2 items passed, 824 s
    figures: power_mw=68.664
    drop/VDD_RPL  0.75746 % (at most 1.2), 4.77 mV at u_rename/g_macro[3].u_map/u_macro (95.342, 74.592)
    drop/VSS      0.76111 % (at most 1.2), 4.79 mV at u_rename/g_macro[3].u_map/u_macro (95.342, 74.208)
    PASS  bench        11 of 11 items passed, 144 s
    PASS  coverage     3 of 3 items passed, 153 s
    OPEN  mutants      1 of 2 items passed, 608 s   (25 of 30, as before)

Power is 68.7 mW at SS on the workload run, of which 51.1 mW is the SRAM
macros' Liberty power, so it is an estimate. The drop is fed over the
lane's 38 M6 pin shapes of each net, not from the bumps, since the top is
not routed. scripts/ir_map.py drew images/trf_lane_ir_VDD_RPL.png and
images/trf_lane_ir_VSS.png from sign-off's ir/NET.voltage.csv (2 um tiles,
red at the worst drop, which lies at the rename SRAMs' pins). gatesim now
fails only the two mid-traffic reset runs, on both netlists.

The own SLVT check on the routed lane and the top's tree (``make check-vt``)
read 22.1% in the lane (16,980 of 76,938 cells), 16.3% in the top and 21.3%
across the die, against 32%.

The mid-traffic reset failure was a race in the lane bench, not in the
netlists. The bench changed ``rst_n`` at the rising edge of ``clk`` from an
initial block, and Verilator runs an initial block's nonblocking writes as
blocking ones (its INITIALDLY warning on each of those lines), so the RTL
flops took the new ``rst_n`` at that edge and the netlist flops one edge
later. In a separate Verilator build of the bench on sign-off's flattened
synthesized netlist, the first error was the same as sign-off's
(``cycle 1590: in reset: rec_valid 1``), and the waves showed the
``rec_valid`` flop's D input already 0 at the edge where the RTL's flop
was. The lane has no reset synchronizer, and every lane register resets
synchronously (Madrone-TRF interface, Lane partition ports), so the netlist
is right. The bench now changes ``rst_n`` at the falling edge, and gatesim
was run again on the same two netlists (``--only gatesim``)::

    FAIL  gatesim      16 of 18 items passed, 570 s
            fail pending/*/test=reset: nothing fails under the pending row trf_lane:gatesim:*/test=reset: remove the row
            fail pending/*/test=bist: nothing fails under the pending row trf_lane:gatesim:*/test=bist: remove the row

All 16 runs passed, and the two rows were taken off the pending list. The
function group on the changed bench kept mutants at 25 of 30 (bench,
coverage and design passed). The top bench also drives ``rst_n`` at the
rising edge; the top's netlist has not been simulated.


Whole lane run (lane-s2)
========================

``signoff run signoff/trf_lane.toml -j 6 --record`` ran on lane-f1 (the
lane without an ECO, the GDS that top-f1 holds) from 03:42 to 04:17, after
the lane bench's reset change. It ended ``SIGNOFF OPEN``: every failing
item is a row of signoff/pending::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 62 s
    PASS  design       14 of 14 items passed, 66 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  structure    6 of 6 items passed, 92 s
    PASS  grid         7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 227 s
    PASS  lvs          7 of 7 items passed, 403 s
    OPEN  electrical   6 of 13 items passed, 532 s
    PASS  parasitics   3 of 3 items passed, 536 s
    OPEN  slack        35 of 36 items passed, 540 s
    PASS  corners      11 of 11 items passed, 540 s
    PASS  bench        11 of 11 items passed, 663 s
    PASS  crossings    2 of 2 items passed, 785 s
    PASS  macros       11 of 11 items passed, 873 s
    PASS  power        3 of 3 items passed, 924 s
    PASS  exceptions   3 of 3 items passed, 1087 s
    PASS  constrained  19 of 19 items passed, 1088 s
    OPEN  clocks       8 of 10 items passed, 1088 s
    PASS  sdc          20 of 20 items passed, 1089 s
    PASS  rtl          6 of 6 items passed, 1218 s
    PASS  coverage     3 of 3 items passed, 1421 s
    PASS  ir           2 of 2 items passed, 1422 s
    PASS  gatesim      16 of 16 items passed, 1561 s
    PASS  routing      6 of 6 items passed, 1788 s
    PASS  drc          3 of 3 items passed, 1859 s
    OPEN  mutants      1 of 2 items passed, 2105 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    OPEN  goals        0 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       13 figures were written to runs/signoff.csv, not compared

The figures agree with the groups run one by one before (setup -65.1 ps,
hold +2.8 ps, power 68.7 mW, 37 slew misses, clock slew 99.2 ps at 13 pins).
gatesim passed all 16 runs and mutants stayed at 25 of 30 (bar 85%, 16 of 20
in control logic). The deck drew 47 of the lane's 231 windows. runs/signoff.csv
holds the figures (--record). The lane's ECO (lane-e8, runs/lane_eco.rst) did
not reach a routed database, so this is the lane's state at the end of the
session.


Whole lane run after the threshold-swap ECO (lane-s4)
-----------------------------------------------------

lane-s4 judged the lane of lane-e11: the routed lane of lane-f1 with 15
threshold swaps applied by flow/common/eco_apply.tcl (runs/lane_eco.rst),
and the bench whose ``long`` run takes the trace through both halves of the
sequence numbers in every context. Two earlier attempts are not counted.
lane-e9's database had lost the wires of 36 nets on swapped cells, which
sign-off's LVS found as opens (``u_decode/_29434_/D on M1 ... does not reach
u_decode/_32260_/A``, lane-s3, stopped). lane-e10, with the incremental
global route left open, still lost 34; the swaps are now made in a session
that reads only the database.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-s2 (lane-f1)
     - lane-s4 (lane-e11)
   * - Setup, SS
     - -65.1 ps, 40 endpoints
     - +0.5 ps
   * - Hold, FF
     - +2.8 ps
     - +2.8 ps
   * - Slew misses, SS and FF
     - 37 and 41
     - 35 and 41 (worst 368 and 400 ps)
   * - Clock slew, TT
     - 99.2 ps at 13 pins
     - 99.2 ps at 13 pins
   * - LVS, DRC, IR
     - pass, pass, 0.76%
     - pass, pass, 0.76%
   * - gatesim
     - 16 of 16
     - 16 of 16, with the longer ``long``
   * - Mutants, all and control
     - 25 of 30, 16 of 20
     - 26 of 30, 16 of 20
   * - Power at the workload
     - 68.7 mW
     - 68.7 mW

The run ended SIGNOFF FAIL, on two pending rows under which nothing fails
any more (setup and mutants)::

    FAIL  slack        36 of 37 items passed, 1185 s
            fail pending/setup/func/SS: nothing fails under the pending row trf_lane:slack:setup/func/SS: remove the row
    FAIL  mutants      2 of 3 items passed, 3059 s
            fail pending/*: nothing fails under the pending row trf_lane:mutants: remove the row
    SIGNOFF FAIL trf_lane (not signed off): 23 passed; failed: mutants, slack; open: clocks, electrical, goals

Both rows were removed from signoff/pending. What stays open: the slews of
one ``u_rebuild`` net, the clock slew of seven leaves, the port buffers of
``scan_in[3]`` and ``scan_out[0]`` and the throughput goal.

lane-s5 repeated the whole run on the same lane with the two rows removed
and ended::

    SIGNOFF OPEN trf_lane (not signed off): 25 passed; open: clocks, electrical, goals

The memories at the specification's power (lane-s6, lane-s7)
------------------------------------------------------------

With sign-off reading the memories' Liberty views without their power
tables (runs/top_signoff.rst, Memory power and the column's M9), the whole
run on lane-e11's GDS (lane-s6, -j 4) read the lane at 32.7 mW, 15.2 mW of
it in the memories, and ended SIGNOFF FAIL on the record check alone::

    FAIL  record       14 of 15 items passed, 0 s
            fail power_mw: 32.745, recorded as 68.661 (within 1.37)

It was run again whole with ``--record`` (lane-s7, -j 8), which wrote the
new figures to runs/signoff.csv::

    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    N/A   record       13 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN trf_lane (not signed off): 25 passed; open: clocks, electrical, goals

The lane's own drop fell from 0.76% to 0.41% on VDD_RPL (2.58 mV at
clkbuf_leaf_43_clk_regs) and 0.45% on VSS. Every other figure equals
lane-s5's, since the layout is the same. scripts/ir_map.py drew
images/trf_lane_ir_VDD_RPL.png and images/trf_lane_ir_VSS.png from lane-s7.

The lane with its route ECO (lane-s8, lane-s9)
----------------------------------------------

The whole run on lane-f12's GDS (``--record``, -j 6, lane-s8) failed only on
the two pending rows that no longer had a miss under them::

    FAIL  electrical   13 of 15 items passed, 527 s
            fail pending/slew/*: nothing fails under the pending row trf_lane:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row trf_lane:electrical:port_buffers: remove the row

With both rows removed, the whole run again (``--record``, -j 6, lane-s9,
44 minutes beside the top's final stage) ended::

    PASS  electrical   13 of 13 items passed, 896 s
    PASS  slack        36 of 36 items passed, 901 s
    OPEN  clocks       8 of 10 items passed, 2272 s
            fail slew/func/TT: 98.992 ps (at most 60), u_rename/g_macro[3].u_buffer/entry_data[1][51]$_DFFE_PP_/CLK; 13 of 12484 pins over
    OPEN  goals        0 of 1 items passed, 0 s
    SIGNOFF OPEN trf_lane (not signed off): 26 passed; open: clocks, goals

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-s7 (lane-e11)
     - lane-s9 (lane-f12)
   * - Setup at SS, hold at FF (ps)
     - +0.5, +2.8
     - +0.96, +2.83
   * - Slew misses, bare ports
     - 35 pins, 2 ports
     - none
   * - Clock slew at TT (ps)
     - 99.2
     - 99.0
   * - Power (mW), IR VDD_RPL and VSS
     - 32.7, 0.41%, 0.45%
     - 32.7, 0.41%, 0.45%
   * - Wire (um)
     - 398,696
     - 398,710

The record check wrote the new figures to runs/signoff.csv.
images/trf_lane_routed.png is now the flow's rendering of lane-f12.

The repaired lane (lane-s10, lane-s11)
--------------------------------------

The lane was rebuilt from synthesis after the repairs of its decoder, trace
buffer and input FIFO, with each SRAM on a leaf buffer of its own in the
tree stage (lane-c5) and the detailed route under the default rules
(lane-r6). The first sign-off attempt stopped on structure::

    fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

The scan stitch after the tree had moved the port onto its chain's new end,
and the net it left, still named ``scan_out[0]``, kept a repair buffer from
placement, so the written netlist gave the port two drivers. The final stage
now renames such a net (flow/lane/port_names.tcl). On the renamed database
(lane-s10) every group but slack, clocks and record passed, and clocks
failed only because nothing failed under the clock slew pending row::

    fail pending/slew/*: nothing fails under the pending row trf_lane:clocks:slew/*: remove the row

With the row taken out, lane-s11 (``--record``) ends::

    SIGNOFF FAIL trf_lane (not signed off): 26 passed; failed: slack; open: goals

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-s9 (RTL before the repairs)
     - lane-s11
   * - Clock slew at TT (ps)
     - 99.0 at 13 pins
     - 46.2, no pin over 60
   * - Setup, func SS (ps)
     - +0.96
     - -12.8 (7 of 26,105 endpoints, -41.4 in all)
   * - Hold (ps)
     - +2.8
     - +5.3
   * - Port skew (ps)
     - not read here
     - 26.3
   * - Cells at synthesis
     - 63,824
     - 67,579
   * - Power (mW)
     - 32.7
     - 33.2

The seven setup misses run from the L3 context register (``free_ctx[0]``
after synthesis merged it) through the view select into ``l4_bytes``, the
path that the repaired decoder loads with a cross and end test on each of
the 32 view bytes. The final stage's threshold-swap ECO did not reach them:
it times the flow's own mode, in which the worst paths are ``scan_en`` into
the test enables of clock gates (-35.9 ps there), and sign-off holds
``scan_en`` by case analysis in func. An ECO round that times the func mode
on sign-off's parasitics, as the top's ECO does, is the next step; it was
not run in this session.

The func-mode round (lane-f15, lane-s13)
----------------------------------------

The final stage now ends with one more threshold-swap round
(flow/common/eco_signoff.tcl, the top's swap script made common): after
the port-name step and a report, ``signoff run --only parasitics`` extracts
the lane, and the round reads that SPEF for each corner and the SDC in the
func mode, as sign-off does. Its setup margin for the lane is 5 ps. The
port-name step also writes the global route's guides under the new net
names (6_named.guide), which the round reads back; with route.guide it
stopped on GRT-0234 (net ``scan_out[0]``).

A trial of the round on lane-f14 with lane-s11's parasitics read -12.8 ps
at func SS, as sign-off had, with 25 endpoints under the margin. In
lane-f15 (``make lane-final``, 61 minutes) the earlier rounds repeated
lane-f14's result exactly (28 and 15 swaps, the same route ECO), and the
round made 22 swaps on 21 cells, 11 from L to SL (buffers among them) and
11 from R to L (OA211, NAND2 and OR gates among them)::

    eco: before, setup -12.8 ps at 25 endpoints under 5.0 ps, hold 4.9 ps at 0 under 2.0 ps
    eco: setup round 1, 25 endpoints, 22 swaps, worst 5.4 ps
    eco: after, setup 5.4 ps at 0 endpoints under 5.0 ps, hold 4.9 ps at 0 under 2.0 ps

lane-s12 failed slack only on the stale pending row and was stopped; with
the row gone, lane-s13 (``--record``, 5 threads, 33 minutes) ends::

    SIGNOFF OPEN trf_lane (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-s11
     - lane-s13
   * - Setup, func SS (ps)
     - -12.8 (7 endpoints)
     - +5.4 (``u_decode/free_ctx[0]`` to ``u_decode/g_ctx[4].ends_q``)
   * - Hold, func FF (ps)
     - +5.3
     - +5.3
   * - Clock slew at TT (ps)
     - 46.2
     - 46.2
   * - Port skew (ps)
     - 26.3
     - 26.3
   * - IR drop (VDD_RPL, VSS)
     - not read here
     - 0.71%, 0.78%
   * - Power (mW)
     - 33.2
     - 33.2
   * - Mutants caught
     - not read here
     - 90%, 80% in control

The lane's abstract written from lane-f15 is byte-identical to lane-f14's,
so the top's route (top-r9) stands; its Liberty views and GDS are new.
