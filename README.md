# Madrone-TRF

Madrone-TRF is the four-lane instruction-trace replay frontend of a
trace-driven performance-simulation accelerator, in ASAP7 at 1.0 GHz. It
reads compressed traces as 256-bit AXI4 read data, decodes them in four lane
partitions of 16 interleaved contexts each, annotates every instruction with
the distances to its source producers, and emits up to four 128-bit records
per cycle to the timing pipelines north of it. The lanes run on a rail
(`VDD_RPL`) that the package regulator can remove. The design holds 30 SRAM
macros.

![trf_top routed with its own clock trunk, delay cells and the added M8 and M9 supply straps, run top-f11](runs/images/trf_top_routed.png)

![trf_lane routed after its threshold-swap and route ECOs, run lane-f12](runs/images/trf_lane_routed.png)

**Status: not signed off.** The RTL is frozen (see below). The lane is
routed, and its final stage swaps thresholds, then adds a slew buffer and
buffers for two bare scan ports and routes them (flow/lane/eco_route.tcl,
with the clock nets' non-default rules off for that route), then swaps
thresholds once more (lane-er8, runs/lane_eco.rst). Its latest whole
`signoff run` (lane-s9, runs/lane_signoff.rst) ends SIGNOFF OPEN: setup is
met by 0.96 ps and hold by 2.8 ps, slew and port buffers now pass, and
what stays open is clock slew (99 ps against 60 ps at 13 of 12,484 clock
pins) and the throughput goal. The top was
rebuilt with its own clock trunk, two-cut grid stacks and a 25% slew
margin, and routed clean (top-r7, runs/top_route.rst). Its final stage
(top-f11, runs/top_eco.rst and runs/top_signoff.rst) swaps thresholds on sign-off's own extraction,
slows one branch of the clock trunk for port skew, routes 32 hold delay
cells in place, and adds M8 and M9 supply straps where the grid left the
north strip and the west column short of metal. Its whole run on that GDS
(top-s15, runs/top_signoff.rst) ends SIGNOFF OPEN with 26 groups passing, slack, clocks, routing,
LVS, DRC and electrical among them, with setup met by 24.4 ps and hold by
1.7 ps, and VDD_RPL now passes IR at 0.57% with the bumps as sources. It
stays open on IR for VDD (1.33%) and VSS (1.28%) against 1.2%, on the goal,
and on the lane's own OPEN.
The open items are in [signoff/pending](signoff/pending)
and below. Hand-off views are written by `make handoff` (build/handoff).

## RTL freeze

The RTL (rtl/ and macros/) is frozen at a43a213, with 63,831 cells in the
lane and 40,891 in the top at synthesis (lane-p4, top-p3). From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Coverage runs in CI with the sign-off `function` checks.

## Targets

| Target | Specification | Measured | Run or commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | lane routed +0.96 ps after its ECOs; top +24.4 ps after its ECO; flat die +0.7 ps (on lane-e11) | lane-s9, top-s13, checks-s13, checks-s13 |
| Hold at FF | met | lane routed +2.83 ps; top +1.7 ps (repeat_data[82] to a distributor slot) after its ECO and 32 delay cells; flat die +1.7 ps between registers (on lane-e11) (port paths, which sign-off judges, read -8.2 ps flat because their budget there counts the lanes' registers) | lane-s9, top-s13, checks-s13 |
| Records per 1,000 cycles, block | at least 4,000 in every run without back-pressure | 4,000 (single), 3,926 (workload) | `trf_top_tb`, 9efe495 |
| Records per 1,000 cycles, lane | at least 1,000 | 1,000 (single, neighbours, long), 994 (workload) | `trf_lane_tb`, 9efe495 |
| AXI accept to north port | at most 20 cycles | 13 cycles | `trf_top_tb +test=latency` |
| Lane size | 22,000 instances estimated | 63,831 cells at synthesis, 79,516 at global route | lane-p4, lane-g2 |
| Top size | 15,000 instances estimated | 40,891 cells at synthesis, 52,281 after the tree with lanes as abstracts | top-p3, top-c4 |
| Utilization | 53% to start | lane 52.1% at synthesis, 65.8% routed; top logic 21.3% at synthesis, 26.6% routed | own check, checks-s8 |
| Outline | about 2:1 | 494.3 x 235.1 um (2.10:1) | own check, top-c4 |
| Channels between lanes | at most 12 um | 8.01, 8.01 and 7.96 um | own check, top-c4 |
| Clock insertion | at most 600 ps to every flop and macro | die 616.4 ps (routed, SS, flat with sign-off's SPEF; 596.9 ps on the earlier top, checks-s6); lanes' own 314.2 to 317.1 ps against 250 ps (Madrone-TRF specification, Clocking) | own check, checks-s13 |
| Clock skew | at most 100 ps | die 124.9 ps; each lane 70.9 ps (checks-s8); sign-off's top figure 96.5 ps | own check, checks-s13, top-s13 |
| SLVT share | at most 32% of cells | lane 22.1%, top 16.7%, die 21.4% (routed) | own check, checks-s13 |
| Static IR drop | 1.2% per level | lane VDD_RPL 0.41%, VSS 0.45% over its own M6 pins; top with the bumps VDD 1.33%, VSS 1.28%, VDD_RPL 0.57% (runs/images/trf_top_ir_*.png; the VDD_RPL map holds only the four lanes' pins) | lane-s9, top-s15 |
| Coverage | 90% of lines and branches | lane 99.6% and 99.5%, top 99.7% and 99.6% | sign-off `coverage`, lane-s4, top-cm1 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 26 and 16, top 28 and 15 | sign-off `mutants`, lane-m4, top-cm2 |
| Scan chains | 4 per lane, 4 in the top | lane 4 x 3,121 flops, top 4 x 2,280 or 2,281 | lane-p4, top-c4 |
| Power at the workload | (estimate, finding B4) | lane 32.7 mW, of it 15.2 mW in its memories at the specification's power; top 152.7 mW with the four lanes | lane-s9, top-s13 |

Run names refer to the table in [runs/README.rst](runs/README.rst).

## Running

The checks that run on every landing:

    .ci/run

which installs what it needs and runs `make -j4 ci`: the reference model's
self-checks and case check, `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the lane through
placement, the floorplan check on the placed lane, and `signoff run --early`
at both levels. The top's early check reads a netlist synthesized against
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

The four-state netlist runs passed on the routed `6_final.v` netlists of
top-f1 and lane-f1 (fourstate-f1) as they had on the synthesis netlists
(Madrone-TRF power intent, Results).

## Required tools

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and,
for `make model`, rumur.

## Open items

- Lane (lane-s9): clock slew 99.0 ps at 13 pins at the ends of seven long
  leaf wires, and the throughput goal. The lane's first ECO swaps
  thresholds only (the kit's L, R and SL cells share outline and pins). The
  route ECO after it (lane-er8) took the 35 slew misses of one `u_rebuild`
  net and the bare `scan_in[3]` and `scan_out[0]` away. Earlier forms of it
  stopped on DRT-1231 (a pin without access point) or kept 341 M1 and 519
  M2 spacing markers through every pass; all of those lay on clock nets
  with the tree's non-default rule (ediag), which the stage now takes off
  for its route. The stage still frees the wires at three listed pins, since
  without that (lane-er7) the first of them stopped the route again, and a
  second round of swaps mends the 0.04 ps of setup that the route cost
  (runs/lane_eco.rst). The clock slew needs a second buffer at the far end
  of each of those leaves, which no route has carried yet (lane-er3).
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
  +0.05 ps. Hold at the top now passes by 1.7 ps, on a distributor path
  that the stage's view read above 5 ps. Port skew passes with 3.3 ps of
  room (46.7 ps at FF, top-s13).
- IR with the bumps as sources misses on VDD (1.33%) and VSS (1.28%) and
  passes on VDD_RPL (0.57%, top-s14 and top-s15). Sign-off adds `power.macro_mw` to a
  memory's Liberty power, and the kit's views carry power tables of their
  own (5.4 mW for a 128x64 register file), so it reads run-time copies of
  those views without them (`make macro-views`, scripts/macro_liberty.py)
  and counts each memory at the specification's 2 or 3 mW; a lane draws
  32.7 mW (lane-s9). Sign-off's analysis draws a block's current at the
  centre of each pin rectangle, so the routed lane's abstract now gives
  each M6 supply strap one rectangle per M5 crossing (doc/floorplan.rst);
  with one rectangle a strap, VDD_RPL read 2.23% (top-s13). VDD and VSS
  miss at 31 cells in all, each at or beside clock trunk or tree buffers of 20
  to 30 uW on rows whose nearest via stacks are 1.6 to 3.4 um away; probes
  put the drop mostly in the rails and the two-cut stacks, and moving nine
  of those buffers onto stack pairs read 1.24% and 1.03% (seg-p3,
  runs/top_signoff.rst). The trunk's buffers are placed at the top's tree
  stage (flow/top/clock_trunk.tcl), so the cure needs a top run from there,
  which was not made.
- The die's clock with the trunk (own clock check, checks-s13, on top-f9 and
  lane-e11; the own checks were not run again on top-f11 and lane-f12): insertion
  616.4 ps (limit 600) and skew 124.9 ps (limit 100); each lane's own
  insertion is 314 to 317 ps against 250 ps (Madrone-TRF specification,
  Clocking). The flat timing check now judges the paths between registers
  and macros, which pass in every session (hold +1.7 ps at FF, checks-s13),
  and prints the port paths apart: in the flat die their budget counts from
  a lane register, 39.5 ps earlier at SS than sign-off's reference on
  top-s11's files, so they read down to -10.1 ps there while sign-off
  passes them.
- The north strip is 7.68 um against the 8 um of the floorplan document,
  because the core height is cut to whole rows (own floorplan check), and
  the lane's routed utilization is 65.8% against the placement density of
  62%.
- The workload runs miss their throughput goals (994 and 3,926 records per
  1,000 cycles): each pad record takes a decode cycle and emits nothing
  (Madrone-TRF specification, Lane pipeline).
- `CONTEXTS` is 16. Twelve would come nearer the size estimates, but the
  rename and output-queue units are not yet parameterized for fewer
  contexts.
- The lane's `long` run now takes 1.1 million cycles (22 s in RTL), so that
  every context's rename half flags pass both halves of the sequence
  numbers; gatesim passes it on both netlists (lane-s4). The CI run of the
  landing that brought it passed in 1,564 s.
- `make handoff` wrote the hand-off views of both levels to build/handoff
  from top-f11 and the lane's lane-f12 (GDS, LEF, Liberty per corner,
  netlist, SPEF and SDC; the SPEF is the flow's extraction, not
  sign-off's). `make signoff` has not been run end to end.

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
