Top timing ECO on sign-off's extraction (top-e1, top-f4)
========================================================

Why the top's ECO changed
-------------------------

The top's final stage of top-f3 ran the threshold-swap ECO that the lane
uses (flow/common/eco.tcl), timed on the flow's own SPEF and in the SDC's
flow mode. It read setup +6.7 ps and swapped nothing. Sign-off's whole run
on the same database (top-s6, runs/top_signoff.rst) read setup -95.2 ps on
34 endpoints and hold -9.9 ps on 4. Two causes were found:

- The flow mode of flow/sdc/trf_top.sdc gives the scan ports no outside
  budget, while sign-off's func mode gives them 40% of the period. The 34
  setup misses are port paths: scan_in[12] to u_lane3/scan_in[0] through
  three HB4xp67 hold buffers, axi_arready into u_fetch, crd_ctx into
  u_record_credits.
- The extractions differ. In an OpenROAD session with sign-off's FF.spef
  and the same netlist, libraries and SDC, the data path
  u_distributor/repeat_data[74] to g_lane[2].u_slice/g_slot[2].beat[74]
  took 193 ps, against 57 ps in the flow's report; the clock paths agreed.

The ECO of the top is now flow/top/eco.tcl. The final stage asks sign-off
for its extraction of the pre-ECO database in a run of its own (``signoff
run signoff/trf_top.toml --only parasitics --out
build/signoff/trf_top.eco_rc``), and the ECO reads SS.spef for the slow
corner and FF.spef for the fast one, with the SDC in sign-off's func mode.
The tree builder's cell and net names carry an escaped slash that sign-off
writes plainly, so 1,301 drivers went unannotated at first; the session
renames them for its own use and gives them their names back before it
lists the swaps. It fails if any driver of a net with loads stays without
sign-off's parasitics (the tree builder's dummy loads drive nothing and are
left out).

Every change is a swap between the kit's L, R and SL cells of one function
and size, as on the lane, so eco_apply.tcl applies the list to the routed
database in a session of its own and no wire moves. The choice:

- setup: on each endpoint under the margin, cells of the worst path are made
  faster one threshold step at a time, slowest stage first; a step stays
  only if the endpoint gains and no hold slack through the cell falls below
  the hold margin (or below its value before, where that was short already);
- hold: likewise, cells are made slower, guarded by setup;
- slew: the driver of each pin over its limit goes to SL, guarded by hold;
  registers are left out of this step.

The margins are 25 ps for setup and 2 ps for hold. In a session with both
corners loaded the port budgets' reference register is the one nearest the
mean at both corners, not at one, so the ECO read the scan_in[12] path
20 ps better than sign-off (-74.8 against -95.2 ps) and the
u_record_credits port paths' hold worse than sign-off, which passes them.
``sta::worst_slack_cmd`` in the ECO's session read -1,211 ps after one swap and
+30 ps after the next while no path group held a path under +7 ps, so the
script takes the worst path of each group instead.

Trial on top-f3 (top-e1)
------------------------

On top-f3 with top-s6's SPEF, in a scratch variant with 2 threads::

    eco: before, setup -74.8 ps at 34 endpoints under 25.0 ps, hold -15.9 ps at 13 under 2.0 ps
    eco: setup round 1, 34 endpoints, 9 swaps, worst 30.0 ps
    eco: hold round 1, 13 endpoints, 18 swaps, worst -12.8 ps
    eco: hold round 2, 7 endpoints, 0 swaps, worst -12.8 ps
    eco: 7 drivers swapped to SL for slew
    eco: after, setup 30.0 ps at 0 endpoints under 25.0 ps, hold -12.8 ps at 7 under 2.0 ps
    eco: 29 threshold swaps written to 6_eco_swaps.txt

The setup swaps took the three hold buffers on scan_in[12] to L and SL. The
hold swaps slowed the launching register of u_parser/entry[208] (SDFHx1, L
to R, 8.7 ps) and cells of the u_record_credits count paths. The seven
endpoints left in the ECO's view are six u_record_credits port paths from
crd_ctx, which sign-off passes, and entry[208] at -1.2 ps, whose path has
no cell between the two registers.

Final stage with the ECO (top-f4)
---------------------------------

``make -f flow/flow.mk top-final`` ran the DEF round trip of the lane's
view, the finish step, sign-off's parasitics group (6 minutes with 4
threads), the ECO and eco_apply.tcl, and wrote the GDS, 25 minutes in all.
The ECO chose the same 29 swaps as top-e1 (its log lines match), and::

    eco_apply: 29 cells swapped, nets without wires 0 before and 0 after

Sign-off's whole run on it (top-s7, runs/top_signoff.rst) met setup
(+9.7 ps) and missed hold by 1.2 ps at u_parser/entry[208] alone, as the
ECO's own view had said; slew misses at SS fell from 41 to 23 pins.

The clock-gate step (top-f5)
----------------------------

That last hold path runs from u_distributor/beat_data[90] QN straight to
u_parser/entry[208] SI, and its launching register was already at R. In
OpenROAD sessions on sign-off's top-s7 files, one corner each, three
changes were tried and put back:

- the capturing register at R: -0.1 ps;
- the launching register's clock leaf (clkbuf_leaf_12_u_distributor/input_clk)
  at R: +6.0 ps, but its 14 beat_data registers take the axi_rdata ports and
  sit 50 ps after the port registers' mean already, at port skew's limit;
- the capturing slot's clock gate (u_parser/g_slot[2].u_gate/u_icg, R) at L
  or SL: +2.2 or +4.1 ps at FF, with setup at its 97 registers' inputs
  still over 440 ps at SS and none of them meeting a port.

flow/top/eco.tcl therefore gained a step after the data-path rounds: for
each hold miss left, the clock gates on the capturing register's clock path
are made faster one step at a time while the endpoint gains, guarded by
setup at the gated registers' inputs and hold through their outputs, and
skipped where a gated register meets a port. Two first versions failed: one
looked for the clock pin by Liberty's clock flag, which a tree buffer's
input lacks, and found no gate; the next used ``all_fanin``, which this
OpenROAD does not have. On top-f4's database with top-s7's SPEF (scratch
variant, 2 threads) the step then gave::

    eco: gate u_parser/g_slot\[2\].u_gate/u_icg, 90 registers, setup at their inputs 459.3 to 452.3 ps, hold through their outputs 11.6 to 11.6 ps
    eco: hold u_parser/entry[208]$_DFF_P_/SI: clock gate u_parser/g_slot\[2\].u_gate/u_icg ICGx1_ASAP7_75t_R to ICGx1_ASAP7_75t_L, 3.4 ps
    eco: 1 clock gate swaps, worst hold -12.8 ps

The -12.8 ps left in the ECO's view are the six u_record_credits port
paths that sign-off passes (their registers have no clock gate).
The final stage's first run with this step (top-f5) stopped on the
``all_fanin`` version; its ECO, eco_apply and report steps were then run
again with the final script on the same finish database, with the same
commands as the recipe.

Final stage of the rebuilt top (top-f6)
---------------------------------------

The final stage of top-r7 ran the same ECO on sign-off's extraction of the
new layout (parasitics run of its own, -j 4)::

    eco: before, setup -75.1 ps at 1 endpoints under 25.0 ps, hold -20.0 ps at 23 under 2.0 ps
    eco: setup round 1, 1 endpoints, 5 swaps, worst 26.0 ps
    eco: hold round 1, 23 endpoints, 28 swaps, worst -17.9 ps
    eco: 0 clock gate swaps, worst hold -17.9 ps
    eco: 1 drivers swapped to SL for slew

27 cells changed threshold (6_eco_swaps.txt). The setup miss was the
u_lane3/scan_in[0] port path, whose three hold buffers went from R to L or
SL. Of the 8 hold endpoints left under 2 ps in this view, sign-off (top-s9)
failed one, crd_ctx[4] at -3.9 ps. The difference is the order in which
the ECO reads its constraints: before the SPEF, so the SDC's register of
mean clock arrival, which anchors every port budget, is found on the
flow's own estimates (runs/top_signoff.rst, top-s9).

The stage's GDS merge then stopped::

    ERROR: RuntimeError: Duplicate MACRO name: trf_lane (inside MACRO) (line=8, cell=, file=trf_lane_routed.lef) in Layout.read

The global route's hook had left its copy of the routed lane's LEF in the
results folder, and KLayout reads every LEF beside the DEF. The hook now
reads the copy from a folder of its own and deletes it. The stray copy was
deleted, the GDS step alone was run again with the recipe's command, and
the route stage's checksum was rewritten outside its recipe, since the
hook's change does not alter the database that it writes.

Hold buffer trial (top-h1)
--------------------------

flow/top/eco_hold.tcl was written for the one hold miss of top-s9 and run
on a copy of top-f6's ECO database (scratch variant, ``make -f flow/flow.mk
top-hold-trial`` commands). Its fast session, with the SDC read after
sign-off's SPEF, matched sign-off to the picosecond::

    eco_hold: u_record_credits/return_ctx[4]$_SDFF_PN0_/D hold -3.890194 ps, 1 cells, then 6.988244 ps
    eco_hold: 1 endpoints under 2.0 ps at fast

The first version read the SDC before the SPEF, as eco.tcl does, and listed
eight endpoints from -17.9 ps up, the same as eco.tcl's own view. The slow
session inserted one HB1xp67 at R (setup at the endpoint 112.2 to 82.2 ps
at SS), legalized it 0.5 um from its first place with every other cell
locked, and took the wires off 43 nets, the new cell's and its
neighbours'. Its detailed route, with guides on those 43 nets only, then
ran a full pass over the die's workers on 8 threads (19.5 GB) and had not
ended after an hour; it was stopped. The route's length, not its result,
decided: no marker count was read. The trial writes 6_eco_hold.odb, which
no stage reads, and the final stage does not call it.

Hold buffer route, second trial (top-h2)
----------------------------------------

The route step of flow/top/eco_hold.tcl was rewritten after top-h1: every
net keeps its guides, the router's output goes to the log, its passes end
at the eighth (``-droute_end_iter 7``), and the markers are counted from
the router's own report. The same scratch copy of top-f6's ECO database
and plan (one HB1xp67 at crd_ctx[4]), 10 threads beside other runs::

    [INFO DRT-0199]   Number of violations = 280.     (pass 0, 12 min 31 s)
    [INFO DRT-0199]   Number of violations = 248.     (pass 1)
    [INFO DRT-0199]   Number of violations = 232.     (pass 2)
    [INFO DRT-0199]   Number of violations = 8.       (pass 3)

In its first three passes the router leaves every net that still has wires
alone (incremental mode), and its markers, mostly M1 and M2 spacing, grew
across the whole die as the pass went on; they were not read one by one.
The fourth pass, which may rip up any net near a marker, took them to 8.
The trial was stopped during its fifth pass, when the final stage reached
the same step (top-f7), so it gave no final count.

The marker gate of the route step (the lines from ``if {![file exists
$drc_report]}`` to its last ``puts``) was run alone in tclsh on three
reports: on the route stage's fifth-pass report of top-r7, which lists
five markers, it stopped with "the detailed route left 5 markers"; on a
missing file with "wrote no report"; on top-r7's final, empty report it
passed.

Final stage with the clock and hold steps (top-f7)
--------------------------------------------------

The final stage of top-r7 ran again with three changes. The ECO reads the
SDC after sign-off's SPEF. It swaps the five BUFx24 of the trunk's north3
branch from SL to R, because top-s10 failed port skew on that branch's five
registers (65.3 ps early at SS). The hold stage now runs inside the final
stage.

A one-corner probe on top-s9's layout (sign-off's SPEF and SDC, one session
a corner) chose the swap before the run:

.. list-table::
   :header-rows: 1

   * - north3 BUFx24
     - earliest port register at SS
     - latest at FF
     - worst hold at FF
   * - SL (as built)
     - -66.6 ps, return_valid[3]
     - +46.7 ps, return_ctx[4]
     - -3.9 ps, return_ctx[4]
   * - L
     - -48.4 ps, return_valid[3]
     - +46.6 ps
     - -3.9 ps, return_ctx[4] (return_ctx[12] +1.7 ps)
   * - R
     - -45.5 ps, return_ctx[11] (north2)
     - +46.4 ps
     - -14.6 ps, return_ctx[12]

R was taken for its 4.5 ps of room at SS, where L left 1.6 ps, at the cost
of delay cells at FF. Setup at SS did not move. The clock tree's cells were already at SL, so no
branch could be made faster. The ECO's log::

    eco: 5 trunk buffers of the north3 branch at R for port skew
    eco: before, setup -90.2 ps at 43 endpoints under 25.0 ps, hold -16.3 ps at 20 under 2.0 ps
    eco: setup round 1, 43 endpoints, 7 swaps, worst 25.2 ps
    eco: hold round 1, 20 endpoints, 30 swaps, worst -13.6 ps
    eco: after, setup 25.2 ps at 0 endpoints under 25.0 ps, hold -13.6 ps at 4 under 2.0 ps

34 cells changed threshold, the five trunk buffers among them. The hold
stage's fast session then chose one delay cell for each of three endpoints::

    eco_hold: u_record_credits/return_ctx[12]$_SDFF_PN0_/D hold -12.132073 ps, cells HB2xp67_ASAP7_75t_R, then 8.257562 ps
    eco_hold: u_record_credits/return_ctx[15]$_SDFF_PN0_/D hold -10.762891 ps, cells HB2xp67_ASAP7_75t_R, then 9.061696 ps
    eco_hold: u_record_credits/return_ctx[4]$_SDFF_PN0_/D hold -1.413397 ps, cells HB1xp67_ASAP7_75t_R, then 9.465040 ps

Its slow session kept setup at those endpoints at 126.8, 126.1 and
81.5 ps. The route of 123 nets (the three cells' and their neighbours')
took 25 min 28 s on 14 threads at a 22.4 GB peak and ended clean::

    Number of violations = 455, 249, 233, 10, 2, 0   (passes 0 to 5)
    eco_hold: the detailed route left no marker

The route holds 417,620 um of wire and 524,483 vias, against 417,592 um and
524,417 before the ECO. The new nets' delays in the sessions above carry no
extracted parasitics, so sign-off's run on this GDS (top-s11) judges them.

Final stage with a 5 ps hold margin and the grid step (top-f8)
---------------------------------------------------------------

top-f8 ran the whole final stage again on top-r7's route and lane-e11's
views, with two changes: the hold stage's margin is 5 ps, since its fast
session had read return_valid[3] above 2 ps where sign-off read +0.05 ps,
and the grid step (flow/top/grid_eco.tcl) runs after the hold route. The
threshold swaps came out as in top-f7 (34 cells). The fast session chose 32
endpoints under 5 ps, return_valid[3] among them at 2.2 ps, and one delay
cell for each (28 HB1xp67, 4 HB2xp67)::

    eco_hold: u_record_credits/return_valid[3]$_SDFF_PN0_/D hold 2.152251 ps, cells HB1xp67_ASAP7_75t_R, then 14.051094 ps
    eco_hold: 32 endpoints under 5.0 ps at fast

The slow session left at least 69.0 ps of setup at those endpoints. The
route of 837 nets took 28 minutes on 14 threads (22.5 GB peak)::

    Number of violations = 2013, 300, 268, 8, 0   (passes 0 to 4)
    eco_hold: the detailed route left no marker

The grid step then added its straps::

    grid_eco: 32 VDD straps on M9 over the lanes, 384 vias to M8
    grid_eco: 32 VSS straps on M9 over the lanes, 1024 vias to M8
    grid_eco: 20 VDD straps on M8 in the west column, 320 vias

The grid step was corrected while this run was in its threshold-swap step
(runs/top_signoff.rst, top-gt1), so the run used the committed form; the
stage's input checksum was then written again for it.

The repaired RTL's top (top-f13, top-s17, top-f14)
--------------------------------------------------

top-f13 ran the final stage on top-r9 (the repaired RTL's top, routed on
lane-f14's abstract) and lane-f15's views and GDS. The swap stage read
setup -1.4 ps at 5 endpoints under its 25 ps margin and hold -5.9 ps at 6
under 2 ps, and left +26.3 ps and +2.2 ps (20 swaps, the north3 trunk
buffers at R, and place6534 from BUFx3 L to SL for the slew at
place6533/A). The hold stage's fast session chose 12 endpoints under 5 ps,
nine of them the distributor's ``repeat_data`` registers, and the route of
their 365 nets ended clean.

Sign-off on top-f13 (top-s17, ``--record``, 10 threads) was stopped by hand
after 25 groups had ended, before drc, mutants, levels and goals: 22 passed,
slack (48 of 48 items), routing and LVS among them, and three faults were
known that need the final stage again::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/SS: 5 pins over; worst place6533/A 0.3302 ns (at most 0.32), u_distributor/g_lane[0].u_slice/g_slot[2].beat[57]$_DFF_P_/D 0.33 ns (at most 0.32)
    FAIL  clocks       15 of 17 items passed
            fail port_skew/func/SS/clk: 0.06068 ns (at most 0.05), g_clamp[2].u_north_enable/enable$_DFF_PN0_/CLK at 0.465, mean 0.5257; 7 of 340 port registers over
            fail pending/slew/*: nothing fails under the pending row trf_top:clocks:slew/*: remove the row
    ERROR ir           0 of 3 items passed
            error drop/VDD: power.sources: ['M9', 252.816, 3.8] lies on no wire of VDD

- The slew: the swap to SL was not enough for place6534's net (the pin
  read 330 ps with place6534 at SL).
- Port skew: the seven early registers (the north clamp enables of lanes 2
  and 3, and ``u_record_credits`` return registers) hang on four leaf
  buffers of the north2_5 branch, BUFx12 at SL that the tree builder fed
  straight from the branch's root.
- IR: the bump sources in signoff/trf_top.toml came from top-f12's DEF;
  the grid step places its M9 straps where each layout leaves room, so
  they must be written again from the new DEF (``make top-bumps``).
- The test clock's slew passes (the far sinks' own leaf buffer,
  flow/top/post_cts.tcl), so its pending row went.

The new stage flow/top/eco_resize.tcl runs after the swaps are applied. On
top-f13's swapped database with top-s17's parasitics it read 418 port
registers (343 of them clocked by clk) with the worst 60.7 ps from the
mean, as sign-off did, and took each of the four leaf buffers to L and
then to R, ending at 47.7 ps; each step moved its registers about 5 and 8
ps later at SS, and hold at those registers' inputs stayed at 12.6 ps or
more. A first form of the stage judged a step by the worst offset of all
port registers, which the next early leaf still held, and kept nothing;
the form committed judges the register's own offset and lets no other
port register end farther out by more than 0.5 ps. It then took
place6534 to BUFx4 at SL, which left no pin over its slew limit. Those five
changes go to the hold stage, which applies them in both sessions (the
four swaps in place, place6534 legalized and routed with the delay cells).
