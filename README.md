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

**Status: not signed off.** The RTL is frozen (see below). The lane is
routed with no router marker and has a GDS (lane-r3, lane-f1), and its
sign-off groups were run on it (runs/lane_signoff.rst): logic, placement,
grid, routing, macros, DRC, LVS, power (68.7 mW, estimate) and IR (0.76%)
pass, and setup (-65.1 ps), slew, clock slew,
two port buffers and gatesim's mid-traffic resets are open. The top
has been through global routing; its detailed route was ended for memory at
48 markers (runs/top_route.rst), so it has no GDS and no sign-off run. The
open items are in [signoff/pending](signoff/pending) and below.

## RTL freeze

The RTL (rtl/ and macros/) is frozen at a43a213, with 63,831 cells in the
lane and 40,891 in the top at synthesis (lane-p4, top-p3). From here an RTL
change needs a reason from a report, a review or a failing test, named in
its commit. Coverage runs in CI with the sign-off `function` checks.

## Targets

| Target | Specification | Measured | Run or commit |
|---|---|---|---|
| Clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | lane routed -65.1 ps (40 endpoints, sign-off); top after global route -29.8 ps (one endpoint) | lane-s1, top-g3 |
| Hold at FF | met | lane routed +2.8 ps (sign-off); top after the tree -16.8 ps, after global route -108.6 ps | lane-s1, top-c4, top-r1 |
| Records per 1,000 cycles, block | at least 4,000 in every run without back-pressure | 4,000 (single), 3,926 (workload) | `trf_top_tb`, 9efe495 |
| Records per 1,000 cycles, lane | at least 1,000 | 1,000 (single, neighbours, long), 994 (workload) | `trf_lane_tb`, 9efe495 |
| AXI accept to north port | at most 20 cycles | 13 cycles | `trf_top_tb +test=latency` |
| Lane size | 22,000 instances estimated | 63,831 cells at synthesis, 79,516 at global route | lane-p4, lane-g2 |
| Top size | 15,000 instances estimated | 40,891 cells at synthesis, 52,281 after the tree with lanes as abstracts | top-p3, top-c4 |
| Utilization | 53% to start | lane 52.1% at synthesis, 65.3% after the tree; top logic 21.3% at synthesis | own check, lane-c2, top-c4 |
| Outline | about 2:1 | 494.3 x 235.1 um (2.10:1) | own check, top-c4 |
| Channels between lanes | at most 12 um | 8.01, 8.01 and 7.96 um | own check, top-c4 |
| Clock insertion | at most 600 ps to every flop and macro | lane alone 409 ps (SS, placement estimate); top registers 692 to 880 ps | own check, lane-c2, top-c4 |
| Clock skew | at most 100 ps | lane 64 ps; top registers 188 ps | own check, lane-c2, top-c4 |
| SLVT share | at most 32% of cells | lane 22.1% routed, top 16.3%, die 21.3% | own check, lane-f1, top-c4 |
| Static IR drop | 1.2% per level | lane VDD_RPL 0.76%, VSS 0.76% over its own M6 pins; top not routed | lane-s1 (runs/lane_signoff.rst) |
| Coverage | 90% of lines and branches | lane 99.6% and 99.5%, top 99.7% and 99.6% | sign-off `coverage`, 502d96a |
| Mutants caught | 26 of 30, 14 of 20 in control | lane 25 and 16, top 28 and 14 | sign-off `mutants`, 502d96a |
| Scan chains | 4 per lane, 4 in the top | lane 4 x 3,121 flops, top 4 x 2,280 or 2,281 | lane-p4, top-c4 |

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

The recorded four-state netlist run used the flow's synthesis netlists
(`1_2_yosys.v`) of both the top and the lane, synthesized from the RTL of
this revision. It has not been run on the routed `6_final.v` netlists yet
(Madrone-TRF power intent, Results).

## Required tools

The machine's `signoff` command is the project's sign-off, and only its
SIGNOFF PASS counts. The project also needs OpenROAD-flow-scripts in
`$FLOW_HOME` with its ASAP7 platform, Yosys with `read_slang`, OpenROAD,
Verilator, Icarus Verilog, KLayout, Python 3 (standard library only) and,
for `make model`, rumur.

## Open items

- The lane's sign-off misses are listed in signoff/pending: setup -65.1 ps
  at SS on 40 endpoints, 37 slew misses, two ports without a buffer and
  clock slew at 13 pins (runs/lane_signoff.rst). gatesim now passes on both
  netlists: its mid-traffic reset failures came from a reset race in the
  lane bench. The ECO stage repairs setup to +4.0 ps and the slews in its
  own estimate and routes only the changed nets, but its detailed route
  stopped twice at DRT-1231 on an untouched scan-enable pin; the retry that
  now follows has not been run through (runs/lane_eco.rst). The lane's
  groups ran with `--only` in separate folders, so no whole lane run exists
  for the top's `levels` check, and runs/signoff.csv was not recorded.
- The top is routed in detail (top-r4) with 21 markers left, 19 of them M3
  spacing, mostly to the grid's VSS via stacks in the west column and south
  strip (runs/top_route.rst). Its ninth router pass needs about 90 GB, so it
  ran with swap added on this 48 GB machine; without swap it was killed
  twice. Its final report and GDS ran without a top ECO (top-f1). Sign-off's
  timing and layout groups on it (runs/top_signoff.rst) read setup -76.2 ps,
  hold -61.4 ps at FF, 108 slews, three unbuffered scan_out ports, port skew
  up to 166 ps, IR drop of 5.7% on VDD and 17.9% on VSS with the bumps, 15
  M3 spacing faults and a lane LEF that differs from the one routed with;
  each is a pending row. The top's function, logic, DRC and LVS groups, flat
  timing, the die's clock check on routed data, the four-state run on the
  routed netlists and the hand-off views have not been run.
- flow/top/clock_trunk.tcl (with clock_trunk_pre.tcl) is a first trunk for
  the top: inverter pairs along the south strip, taps at the lanes' `clk`
  pins, delay buffers ahead of the top's clock gates and the tree builder on
  the tap nets. No flow stage uses it yet. At the clock-tree stage of a
  scratch variant (SS, placement estimates) it put the top's registers at
  542 to 598 ps (skew 56.5 ps, stock 692 to 880 ps) and the lane pins at 254
  to 257 ps, but setup after repair fell to -38.9 ps at scan_out[19] and it
  took 1,049 hold buffers. Nothing was routed with it.
- The top's clock tree is the stock tree with the lanes as macro sinks, not
  the planned trunk along the south strip. Its own registers are clocked 692
  to 880 ps after `clk` (188 ps of skew) and the trunk to the farthest lane
  pin takes 416 ps, so the die misses the 600 ps insertion and 100 ps skew
  limits (own clock check, top-c4). The lane's own insertion is 334 to
  409 ps against its 250 ps share.
- Hold at the top after global route is -108.6 ps; the ECO stage, which may
  use the HB delay cells, has not run.
- The north strip is 7.68 um against the 8 um of the floorplan document,
  because the core height is cut to whole rows (own floorplan check).
- The workload runs miss their throughput goals: each pad record takes a
  decode cycle and emits nothing (Madrone-TRF specification, Lane pipeline).
- The lane catches 25 of 30 mutants against a bar of 26; the survivors are
  listed in signoff/pending and tb/README.rst.
- `CONTEXTS` is 16. Twelve would come nearer the size estimates, but the
  rename and output-queue units are not yet parameterized for fewer
  contexts.
- CI ran about 90 minutes at e6ee2e3, against an aim of 20. It now runs
  the function checks beside the lane's placement and leaves out the lane's
  clock tree, but the lane's synthesis and placement alone take about 30
  minutes on 8 threads. Only the early check of the top and the floorplan
  check were run after that change (on a tree whose lane was placed), not a
  whole CI run from an empty clone.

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
