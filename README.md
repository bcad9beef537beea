# Madrone-TRF

Madrone-TRF is the four-lane instruction-trace replay frontend of a
trace-driven performance-simulation accelerator, in ASAP7 at 1.0 GHz. It
reads compressed traces as 256-bit AXI4 read data, decodes them in four lane
partitions of 16 interleaved contexts each, annotates every instruction with
the distances to its source producers, and emits up to four 128-bit records
per cycle to the timing pipelines north of it. The lanes run on a rail
(`VDD_RPL`) that the package regulator can remove. The design holds 30 SRAM
macros.

![trf_top routed with its own clock trunk, delay cells and the added M8 and M9 supply straps, run top-f12](runs/images/trf_top_routed.png)

![trf_lane of the repaired RTL routed after its threshold-swap and route ECOs, run lane-f14](runs/images/trf_lane_routed.png)

**Status: not signed off.** Six faults were repaired after the RTL freeze
(see RTL freeze below), and both levels are being laid out again from
synthesis. Figures in the tables below that name lane-s9, top-s16 or
checks-s16 are those of the RTL before the repairs. On the repaired RTL the
function checks pass at both levels (lane-m5, top-cm3: bench, coverage and
mutants), as do `make fourstate-rtl`, the four-state netlist runs on the
synthesis netlists (fourstate-n1) and sign-off's early checks of both levels.
The repaired lane is routed and through its final stage (lane-f14), and its
whole `signoff run` (lane-s11, runs/lane_signoff.rst) ends SIGNOFF FAIL on
slack alone: 26 groups pass, the clock slew is 46.2 ps at TT (99.0 ps in
lane-s9, so the SRAM leaf buffers cure that miss and its pending row is
gone), hold is met by 5.3 ps, and setup misses by 12.8 ps at 7 endpoints of
the decoder's L3 view select, which has a pending row. The top has been
placed and clocked on the lane's early views and routed globally on the
routed lane's abstract with no overflow (top-c16, top-g5: setup and hold
met, own clock check 527.6 to 617.4 ps), but its detailed route, final stage
and sign-off would have outlasted this session and were not run. The tree
stage also carries the cure for the top's tck slew row (a copy of the leaf
buffer for far tck sinks, flow/top/post_cts.tcl), which no routed top has
yet confirmed.

The last complete runs on the earlier RTL were these. The lane is
routed, and its final stage swaps thresholds, then adds a slew buffer and
buffers for two bare scan ports and routes them (flow/lane/eco_route.tcl,
with the clock nets' non-default rules off for that route), then swaps
thresholds once more (lane-er8, runs/lane_eco.rst). Its latest whole
`signoff run` (lane-s9, runs/lane_signoff.rst) ends SIGNOFF OPEN: setup is
met by 0.96 ps and hold by 2.8 ps, slew and port buffers pass, and what
stays open is clock slew (99 ps against 60 ps at 13 of 12,484 clock pins)
and the throughput goal. The top's whole run (top-s16,
runs/top_signoff.rst) passes 26 groups, IR among them (VDD 1.11%, VSS
0.94%, VDD_RPL 0.57% against 1.2%), with setup met by 24.3 ps and hold by
5.0 ps, and ends SIGNOFF FAIL on the test clock's slew at three TAP flops
(67.1 ps against 60 ps at TT), which has its pending row, and stays open on
the goal and on the lane's own OPEN. The open items are in
[signoff/pending](signoff/pending) and below. Hand-off views are written by
`make handoff` (build/handoff, see Hand-off views).

## RTL freeze

The RTL (rtl/ and macros/) was frozen at a43a213, with 63,831 cells in the
lane and 40,891 in the top at synthesis (lane-p4, top-p3). From there an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Six faults have been repaired since, each with a test of the
project's own that failed before and passes after:

| Fault | Level | Commits | Test |
|---|---|---|---|
| `trst_n` did not reset the test access port while `tck` was stopped | top | 5a87d9f | `trf_top_tb +test=powerup`, four-state `reset_idle` |
| a memory test after a port reset restarted the control stream from address 0 | top | 5a87d9f | `trf_top_tb +test=powerup` |
| a block reset during the power-off request released the lanes on a rail still being removed | top | 5a87d9f | `trf_top_tb +test=power` (phase `power_reset`), four-state `power_reset` |
| a region of one step hung on a record across a 64-byte block | lane | 81df708 | `trf_lane_tb +test=region` |
| a lane fell below one record per cycle (a stalled owner of the shared slot, two crossing records in a row, paired reads) | lane | 81df708, 3ae5048, af540cf | `trf_lane_tb +test=hold`, `mixed`, `burst` |
| the top's hand-off Liberty carried a port driver, and its SDC was the flow's own mode | flow | b0b8464 | `make sdc-modes` (in CI); the hand-off itself not yet run |

The repaired RTL has 67,586 cells in the lane and 41,053 in the top at
synthesis (lane-p7, top-c14). Coverage runs in CI with the sign-off
`function` checks.

## Targets

| Target | Specification | Measured | Run or commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | repaired lane -12.8 ps at 7 endpoints after its ECOs (lane-s11); before the repairs lane +0.96 ps, top +24.3 ps, flat die +2.0 ps between registers (func SS) | lane-s11, lane-s9, top-s16, checks-s16 |
| Hold at FF | met | repaired lane +5.3 ps (lane-s11); before the repairs lane +2.83 ps; top +5.0 ps (beat_data[201] to repeat_data[201]) after its ECO and 23 delay cells; flat die +2.8 ps between registers (func) | lane-s11, lane-s9, top-s16, checks-s16 |
| Records per 1,000 cycles, block | at least 4,000 in every run without back-pressure | 4,000 (single), 3,958 (workload) | sign-off bench, top-cm3 |
| Records per 1,000 cycles, lane | at least 1,000 | 1,000 (single, neighbours, long, and the worst 1,000-cycle window of hold, mixed and burst), 994 (workload) | sign-off bench, lane-m5 |
| AXI accept to north port | at most 20 cycles | 13 cycles | `trf_top_tb +test=latency` |
| Lane size | 22,000 instances estimated | repaired RTL 67,586 cells at synthesis, 72,891 routed; before the repairs 63,831 and 79,516 at global route | lane-p7, lane-f14, lane-p4, lane-g2 |
| Top size | 15,000 instances estimated | 40,891 cells at synthesis, 52,281 after the tree with lanes as abstracts | top-p3, top-c4 |
| Utilization | 53% to start | lane 52.1% at synthesis, 65.8% routed; top logic 21.3% at synthesis, 26.6% routed | own check, checks-s16 |
| Outline | about 2:1 | 494.3 x 235.1 um (2.10:1) | own check, top-c4 |
| Channels between lanes | at most 12 um | 8.01, 8.01 and 7.96 um | own check, top-c4 |
| Clock insertion | at most 600 ps to every flop and macro | die 627.5 ps at a top register (routed, SS, flat with sign-off's SPEF; 616.4 ps in checks-s13, 596.9 ps on the earlier top, checks-s6); lanes' own 315.1 to 318.0 ps against 250 ps (Madrone-TRF specification, Clocking) | own check, checks-s16 |
| Clock skew | at most 100 ps | die 133.3 ps (124.9 ps in checks-s13); each lane 70.9 ps; the top's own registers 103.2 ps; sign-off's top figure 98.4 ps | own check, checks-s16, top-s16 |
| SLVT share | at most 32% of cells | lane 22.1%, top 16.7%, die 21.4% (routed) | own check, checks-s16 |
| Static IR drop | 1.2% per level | lane VDD_RPL 0.41%, VSS 0.45% over its own M6 pins; top with the bumps VDD 1.11%, VSS 0.94%, VDD_RPL 0.57% (runs/images/trf_top_ir_*.png; the VDD_RPL map holds only the four lanes' pins) | lane-s9, top-s16 |
| Coverage | 90% of lines and branches | lane 99.6% and 99.5%, top 99.7% and 99.6% | sign-off `coverage`, lane-s4, top-cm1 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 16, top 28 and 15 | sign-off `mutants`, lane-m4, top-cm2 |
| Scan chains | 4 per lane, 4 in the top | lane 4 x 3,121 flops, top 4 x 2,280 or 2,281 | lane-p4, top-c4 |
| Power at the workload | (estimate, finding B4) | repaired lane 33.2 mW (lane-s11); before the repairs lane 32.7 mW, of it 15.2 mW in its memories at the specification's power; top 152.6 mW with the four lanes | lane-s11, lane-s9, top-s16 |

Run names refer to the table in [runs/README.rst](runs/README.rst).

## Running

The checks that run on every landing:

    .ci/run

which installs what it needs and runs `make -j4 ci`: the reference model's
self-checks and case check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane through
placement, the floorplan check on the placed lane, `signoff run --early`
at both levels, and the check of each level's SDC in the timing views and in
the func and shift modes (`make sdc-modes`, scripts/checks/README.rst). The top's early check reads a netlist synthesized against
timing views of the placed lane (`make top-synth-placed`, its own flow
variant), so CI builds no clock tree and paths through the lanes are judged
with the placed lane's arcs. Other targets:

| Target | What it does |
|---|---|
| `make cases` | regenerates tests/cases from the reference model |
| `make model` | runs the two Murphi models with rumur (outside CI; `apt-get install rumur`) |
| `make lane-final`, `make top-final` and the stages before them | the flow stages, rebuilt when their inputs' content changes (Madrone-TRF floorplan, Running the flow) |
| `make unit` | unit tests of the March engine and the TAP |
| `make fourstate-rtl` | four-state Icarus checks of the UPF names, reset and the power cycle on the RTL (2 minutes) |
| `make fourstate-netlist` | the reset and power-cycle checks on the top netlist with the lanes filled in (13 minutes with lane netlists) |
| `make signoff` | every level to GDS, the full sign-off at both levels, the scan shift simulation, the own checks, the hand-off views and the four-state netlist run |
| `make macro-views` | writes the kit's memory Liberty views without their power tables to build/macros, which sign-off reads so that each memory counts at the specification's power (the sign-off targets run it first) |
| `make own-checks` | flat timing, die-wide clock insertion and skew, SLVT share and floorplan figures (scripts/checks/README.rst) |

The four-state netlist runs pass on the synthesis netlists of the repaired
RTL (fourstate-n1). On the RTL before the repairs they had also passed on
the routed `6_final.v` netlists of top-f1 and lane-f1 (fourstate-f1); the
repaired RTL has no routed top yet (Madrone-TRF power intent, Results).

## Required tools

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and,
for `make model`, rumur.

## Open items

- The repaired RTL has not been routed at the top, and its lane's sign-off
  fails on slack (see Status). The lane was routed again from its global route with
  the tree's non-default rules taken off (lane-r6,
  flow/lane/pre_detail_route.tcl), since the lane's clk pin stands one M5
  track (0.024 um) from the port pins beside it, where the tree's
  double-spacing rule can never be met (lane-r5 kept 7 markers). The
  floorplan still places the other port pins that close to clk; keeping
  them a few tracks away is not done, because it would change the lane's
  floorplan.
- With placement estimates, the lane's own clock insertion reads 322.1 ps
  against 250 ps (checks-c5), and the top's registers 527.6 to 617.4 ps
  (top-c16), the latest being the distributor's 256 `repeat_data`
  registers, spread over 55 x 110 um of the west column. The lane's global
  route leaves -21.3 ps at three clock-gate test enables reached from
  `scan_en`, in the flow's own mode only (lane-g4).
- A probe in a scratch run (not a bench run) gave one context with 1- to
  11-byte records and the flits of two reads back to back 999 records in
  its worst 1,000-cycle window: in a stretch of long records the input FIFO
  fills and writes take the trace-buffer port. The runs `mixed` (single
  reads) and `burst` (4 to 8 bytes, paired reads) each hold 1,000
  (tb/README.rst, What is not checked).

- Lane: the clock slew of lane-s9 (99.0 ps at the 13 SRAM clock pins'
  leaves) is cured by a leaf buffer for each SRAM (46.2 ps, lane-s11). The
  lane's final stage swaps thresholds, buffers bare scan ports and routes
  them (flow/lane/eco_route.tcl, with the clock nets' non-default rules off
  and the wires freed at the pins listed in flow/lane/access_pins.txt, each
  of which once stopped an incremental route on DRT-1231), swaps thresholds
  again and renames nets left with a port's name (runs/lane_eco.rst). Its
  threshold swaps time the flow's own mode, in which `scan_en` into
  clock-gate test enables is worst, so they left lane-s11's 7 setup misses
  in func. eco_route.tcl counts a port whose only load is an HB delay cell
  as bare when run on its own result; the flow runs it once.
- Top routing (top-r6 to top-r7): the earlier route ended after eight
  passes with 44 M3 shorts and 35 M3 spacing faults against the 0.5 um M3
  landings of the grid's M2-to-M7 stacks. With two cuts a level in those
  stacks (0.11 um landings), the route of the rebuilt top ended clean in
  seven passes (54 minutes on 14 threads), and sign-off's routing, LVS and
  DRC groups pass (top-s9). The top is now routed against the routed
  lane's abstract, which removed the four lane-edge spacing faults.
- The top's final stage (top-f9) reads sign-off's SPEF before the SDC, so
  the port budgets' reference register is the one sign-off chooses, and
  its hold stage (flow/top/eco_hold.tcl) routes delay cells in place: the
  router leaves other nets' wires alone in its first passes but visits the
  whole die in each (28 minutes for 32 cells). The stage's margin is 5 ps,
  since at 2 ps its view had passed return_valid[3], which sign-off read at
  +0.05 ps. Hold at the top passed by 1.7 ps in top-s15 and by 5.0 ps in
  top-s16 (23 cells, 40 minutes on 14 threads). Port skew passed with 3.3
  ps of room at FF in top-s13 and passes with 0.09 ps in top-s16.
- IR with the bumps as sources passes on every net at the top: VDD 1.11%,
  VSS 0.94% and VDD_RPL 0.57% (top-s16). Sign-off adds `power.macro_mw` to a
  memory's Liberty power, and the kit's views carry power tables of their
  own (5.4 mW for a 128x64 register file), so it reads run-time copies of
  those views without them (`make macro-views`, scripts/macro_liberty.py)
  and counts each memory at the specification's 2 or 3 mW; a lane draws
  32.7 mW (lane-s9). Sign-off's analysis draws a block's current at the
  centre of each pin rectangle, so the routed lane's abstract gives each M6
  supply strap one rectangle per M5 crossing (doc/floorplan.rst). VDD and
  VSS read 1.33% and 1.28% in top-s15, all at or beside strong clock
  buffers between via stacks; the top's tree stage now moves each of them
  onto a VDD and VSS stack pair (flow/top/clock_snap.tcl, doc/floorplan.rst,
  runs/top_signoff.rst). VDD is now worst beside trunk_branch_north1_4, a
  BUFx24 of the north branches in the north strip (1.11%, 0.09 points
  under the limit).
- The test clock's slew at the top misses at three TAP flops (67.1 ps
  against 60 ps at TT, top-s16): they are the far sinks of a 75 um leaf of
  the `tck` tree, which read 56.4 ps before the buffer move and the new
  route. The test clock's buffers draw under 1 uW each at the workload, so
  the cure is leaving them where the tree put them, or a buffer of their
  own for the far sinks, and a top run from its tree; not done. Port skew
  at FF passes by 0.09 ps (49.9 ps against 50 ps) and sign-off's top clock
  skew reads 98.4 ps.
- The die's clock with the trunk (own clock check, checks-s16, on top-f12 and
  lane-f12): insertion 627.5 ps at a top register (limit 600) and skew
  133.3 ps (limit 100), against 616.4 and 124.9 ps in checks-s13 on top-f9;
  the top's own registers span 524.4 to 627.5 ps, and each lane's own
  insertion is 315 to 318 ps against 250 ps (Madrone-TRF specification,
  Clocking). The flat timing check judges the paths between registers and
  macros, which pass in every session (setup +2.0 ps at func SS, hold +2.8
  ps at func FF), and prints the port paths apart: in the flat die their
  budget counts from a lane register, not from sign-off's reference, so
  their hold reads down to -7.0 ps there (shift, SS) while sign-off passes
  them.
- The north strip is 7.68 um against the 8 um of the floorplan document,
  because the core height is cut to whole rows (own floorplan check), and
  the lane's routed utilization is 65.8% against the placement density of
  62%.
- The workload runs miss their throughput goals (994 and 3,958 records per
  1,000 cycles, lane-m5 and top-cm3): each pad record takes a decode cycle and emits nothing
  (Madrone-TRF specification, Lane pipeline).
- `CONTEXTS` is 16. Twelve would come nearer the size estimates, but the
  rename and output-queue units are not yet parameterized for fewer
  contexts.
- The lane's `long` run now takes 1.1 million cycles (22 s in RTL), so that
  every context's rename half flags pass both halves of the sequence
  numbers; gatesim passes it on both netlists (lane-s4). The CI run of the
  landing that brought it passed in 1,564 s.
- `make handoff` wrote the hand-off views of both levels to build/handoff
  from top-f12 and the lane's lane-f12 (GDS, LEF, Liberty per corner,
  netlist, SPEF and one SDC in the flow's own mode). It has not been run
  since it writes the top's Liberty without port drivers in the func mode
  and one SDC per signed-off mode. `make signoff` has not been run end to
  end.

## Hand-off views

`make handoff` writes the views of both levels to build/handoff/LEVEL/ from
the final databases.

| File | Contents |
|---|---|
| LEVEL.gds | layout |
| LEVEL.lef | abstract |
| LEVEL_slow.lib, LEVEL_fast.lib, LEVEL_typical.lib | timing views per corner, without port drivers. The top's are written in the func mode, the lane's are those that the top reads (the flow's own mode) |
| LEVEL.v | routed netlist |
| LEVEL.spef | the flow's extraction, not sign-off's |
| LEVEL_func.sdc | func mode: `scan_en` held at 0, `clk` at 1.0 GHz |
| LEVEL_shift.sdc | shift mode: `scan_en` held at 1, `clk` at 100 MHz |

Each SDC is the level's own constraints read with `SIGNOFF_MODE` set to the
mode on the routed tree with its parasitics, and written out resolved
(flow/common/handoff_sdc.tcl).

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| macros/ | the project's behavioural models of the three SRAM macros |
| tb/ | the two testbenches and their models |
| model/ | Python reference model, case generator, Murphi models |
| tests/ | generated cases, unit tests, four-state checks |
| flow/ | constraints, ORFS settings and the floorplan, grid, scan and report scripts |
| signoff/ | sign-off configurations, locked limits, pending list |
| doc/ | specification, interface, design review, floorplan, power intent, protocol models |
| runs/ | the run table, run records and pictures |
