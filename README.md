# Madrone-TRF

Madrone-TRF is the four-lane instruction-trace replay frontend of a
trace-driven performance-simulation accelerator, in ASAP7 at 1.0 GHz. It
reads compressed traces as 256-bit AXI4 read data, decodes them in four lane
partitions of 16 interleaved contexts each, annotates every instruction with
the distances to its source producers, and emits up to four 128-bit records
per cycle to the timing pipelines north of it. The lanes run on a rail
(`VDD_RPL`) that the package regulator can remove. The design holds 30 SRAM
macros.

![trf_top after its clock tree, run top-c4](runs/images/trf_top_clock_tree.png)

![trf_lane routed, run lane-f1](runs/images/trf_lane_routed.png)

**Status: not signed off.** The RTL is frozen (see below). Both levels are
routed and have a GDS, and each has had a whole `signoff run`: the lane's
(lane-s2, runs/lane_signoff.rst) ends SIGNOFF OPEN, every miss a pending
row; the top's (top-s2, runs/top_signoff.rst) ended SIGNOFF FAIL, and of its
five failed groups structure, crossings and gatesim were mended and pass in
their own runs, while DRC (V6 spacing in the grid's vias) and levels are now
pending rows. The open items are in [signoff/pending](signoff/pending) and
below.

## RTL freeze

The RTL (rtl/ and macros/) is frozen at a43a213, with 63,831 cells in the
lane and 40,891 in the top at synthesis (lane-p4, top-p3). From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Coverage runs in CI with the sign-off `function` checks.

## Targets

| Target | Specification | Measured | Run or commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | lane routed -65.1 ps (40 endpoints); top routed -76.2 ps (130 endpoints); flat die -76.2 ps | lane-s2, top-s2, checks-f1 |
| Hold at FF | met | lane routed +2.8 ps; top routed -61.4 ps (153 endpoints); flat die -92.9 ps | lane-s2, top-s2, checks-f1 |
| Records per 1,000 cycles, block | at least 4,000 in every run without back-pressure | 4,000 (single), 3,926 (workload) | `trf_top_tb`, 9efe495 |
| Records per 1,000 cycles, lane | at least 1,000 | 1,000 (single, neighbours, long), 994 (workload) | `trf_lane_tb`, 9efe495 |
| AXI accept to north port | at most 20 cycles | 13 cycles | `trf_top_tb +test=latency` |
| Lane size | 22,000 instances estimated | 63,831 cells at synthesis, 79,516 at global route | lane-p4, lane-g2 |
| Top size | 15,000 instances estimated | 40,891 cells at synthesis, 52,281 after the tree with lanes as abstracts | top-p3, top-c4 |
| Utilization | 53% to start | lane 52.1% at synthesis, 65.8% routed; top logic 21.3% at synthesis, 27.7% routed | own check, checks-f1 |
| Outline | about 2:1 | 494.3 x 235.1 um (2.10:1) | own check, top-c4 |
| Channels between lanes | at most 12 um | 8.01, 8.01 and 7.96 um | own check, top-c4 |
| Clock insertion | at most 600 ps to every flop and macro | die 943.0 ps (routed, SS, flat with SPEF): top registers 652.6 to 943.0 ps, lane registers 629.4 to 731.4 ps; lanes' own 315.1 to 332.5 ps | own check, checks-f1 |
| Clock skew | at most 100 ps | die 313.6 ps; each lane 70.9 ps; top registers 290.4 ps | own check, checks-f1 |
| SLVT share | at most 32% of cells | lane 22.1%, top 15.5%, die 21.2% (routed) | own check, checks-f1 |
| Static IR drop | 1.2% per level | lane VDD_RPL 0.76%, VSS 0.76% over its own M6 pins; top with the bumps VDD 5.72%, VSS 17.9%, VDD_RPL pass | lane-s2, top-s2 |
| Coverage | 90% of lines and branches | lane 99.6% and 99.5%, top 99.7% and 99.6% | sign-off `coverage`, lane-s2, top-s2 |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 25 and 16, top 28 and 14 | sign-off `mutants`, lane-s2, top-s2 |
| Scan chains | 4 per lane, 4 in the top | lane 4 x 3,121 flops, top 4 x 2,280 or 2,281 | lane-p4, top-c4 |
| Power at the workload | (estimate, finding B4) | lane 68.7 mW, top 28.2 mW with the lanes as their Liberty views | lane-s2, top-s2 |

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

- Lane (lane-s2 on lane-f1): setup -65.1 ps at SS on 40 endpoints, 37 slew
  misses, clock slew 99.2 ps at 13 pins, `scan_in[3]` and `scan_out[0]`
  without a buffer, mutants 25 of 30, and the throughput goal. The ECO stage
  repairs setup and slew in its estimate and buffers the ports, but its
  detailed route of only the changed nets and their neighbours does not
  converge: lane-e8 got past one scan-enable pin without access point
  (DRT-1231) and met a second after two more passes, and each catch starts
  the route again (runs/lane_eco.rst). A full reroute with the ECO's
  placement, keeping every net's guides, has not been tried; the lane's
  whole route takes 3 h 21 min.
- Top (top-s2 on top-f1, routed with the lane's tree-stage abstract and no
  top ECO): setup -76.2 ps, hold -61.4 ps at FF, 108 slews (two leaf
  buffers of the stock tree at 697 ps), `scan_out[16..18]` unbuffered, port
  skew up to 166 ps, tck slew 82 ps, 15 M3 spacing faults from the router,
  the lane LEF differing from the one routed with (implant obstructions),
  IR drop VDD 5.7% and VSS 17.9%, 65,876 V6 spacing markers from the grid,
  and levels (the lane's run is OPEN). Each is a pending row.
- Two grid faults are mended in flow/top/pdn.tcl and checked at the grid
  stage only: the VSS rail under each lane had no via stack (the lanes'
  grid halo cut the M7 straps 20 nm short of it; now 0.9 um on the south
  side), and the stacked vias had 34 nm between V6 cuts (now a 78 nm cut
  pitch). The routed top predates both. The VDD drop in the north strip, far
  from every VDD bump, was not traced.
- The die's clock misses its limits on the routed data: insertion 943 ps
  against 600, skew 314 ps against 100, the lanes' own insertion 315 to
  333 ps against 250 and the stock trunk 399 ps against 300 (own clock
  check, checks-f1). Flat hold is 31.5 ps worse than the top's sign-off with
  the lane's view (-92.9 ps at FF), on top registers fed from the lanes.
- The top's own trunk (flow/top/clock_trunk.tcl: inverter pairs along the
  south strip, taps at the lanes' `clk` pins, delay buffers ahead of the
  top's clock gates, the tree builder on the tap nets) is now the flow's
  top tree, in place of the stock tree that top-f1 was built with. Before
  that it ran only at the clock-tree stage of a scratch variant (SS,
  placement estimates): top registers 542 to 598 ps (skew 56.5 ps), lane
  pins 254 to 257 ps, setup after repair -38.9 ps at `scan_out[19]`, 1,049
  hold buffers. Rebuilt with it (top-c5, top-g4, runs/top_clock_tree.rst),
  the top's registers sit at 541 to 601 ps (skew 59.8 ps) and the trunk
  reaches the farthest lane pin at 257 ps; after global route (no overflow)
  every endpoint meets setup and hold but `scan_out[19]` (-1,077 ps): the
  scan re-stitch by clock leaf ends that chain in the north strip, 500 um
  from its port on the south edge. Two trials that folded the chains back
  to the southwest were worse (top-c6, top-c7) and were not kept. Not
  mended, and not routed in detail.
- The north strip is 7.68 um against the 8 um of the floorplan document,
  because the core height is cut to whole rows (own floorplan check), and
  the lane's routed utilization is 65.8% against the placement density of
  62%.
- The workload runs miss their throughput goals (994 and 3,926 records per
  1,000 cycles): each pad record takes a decode cycle and emits nothing
  (Madrone-TRF specification, Lane pipeline).
- The lane catches 25 of 30 mutants against a bar of 26; the survivors are
  listed in signoff/pending and tb/README.rst.
- `CONTEXTS` is 16. Twelve would come nearer the size estimates, but the
  rename and output-queue units are not yet parameterized for fewer
  contexts.
- Both benches changed their reset or scan inputs on the rising edge, a
  race under Verilator that failed gatesim on netlists; both now drive them
  on the falling edge. The top's coverage and mutants were last run before
  its scan change (top-s2).
- No hand-off views were written (`make handoff` waits for the top's ECO),
  `make signoff` has not been run end to end, and no CI run from an empty
  clone was made after e6ee2e3.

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
