Lane timing ECO (lane-e1 to lane-e6)
====================================

The ECO stage (flow/common/eco.tcl) loads the routed lane with the flow's
SPEF at both corners, repairs slew, setup and hold with the incremental
global route and routes the changed nets in detail. None of the rounds
below reached the end of its detailed route, so sign-off still judges the
routed lane without an ECO (lane-f1).

Every round found the same repair, since the inputs did not change::

    worst slack max -65.1            (before)
    [INFO RSZ-0034] Found 16 slew violations.          (repair_design -slew_margin 20)
    [INFO RSZ-0051] Resized 10 instances: 4 up, 0 up match, 0 down, 6 VT
    [INFO RSZ-0032] Inserted 20 hold buffers.
    eco: port scan_in[3] buffered by port_buffer_0
    worst slack max 4.0              (estimate after the repair)
    worst slack min -3.6

The hold estimate fell from +5 ps to -3.6 ps after the port buffer went
in, with wire-load parasitics on its nets. ``scan_out[0]`` was not buffered
by the port step, because the repair had already put a buffer on its net;
whether that buffer is between the flop and the port has not been read.

Why the first round rerouted the whole lane
-------------------------------------------

The repair needs the global route in memory (RSZ-0074 without it), so the
stage reads route.guide back. The incremental global route then saves
guides for every net, and the detailed router routes every net that has
guides: lane-e1 read 814,951 guides and began the whole lane again. The
stage now clears the guides of every net that it does not route again. In
lane-e3 the router read 14,577 guides for 577 nets.

Pins without access points
--------------------------

lane-e3 stopped 40 minutes into the first pass, on 4 threads::

    [ERROR DRT-1231] Pin u_rename/g_macro\[3\].u_buffer/entry_data\[1\]\[49\]$_DFFE_PP_/SE does not have access point

The pin's net, a branch of the scan enable, was not among the nets routed
again. lane-e4 also destroyed the wires of every net of the changed cells'
neighbours (2 um, one row up and down, 3,747 nets) before the incremental
global route, which then stopped with GRT-0232 (congestion too high).
lane-e5 destroyed them after the global route and kept their old guides;
its first pass ran at 6 threads (4,839 markers at 30%) and stopped on the
same pin.

The stage now catches DRT-1231, destroys the named pin's net's wires, gives
the net its guides back from route.guide and starts the route again, at
most four times. lane-e6, the first round with that retry, was stopped
before its detailed route to leave memory to the top's route (top-r4).
lane-e7 caught the same DRT-1231 and then crashed (signal 11) in
``dbGuide::create``, called with a NULL via layer. The call now passes the
guide's own layer there, as the global router does for a wire guide. In a
separate session on 6_final.odb, restore_guides gave that pin's net
(net7180) its 144 guides back after they had been cleared, without a
crash. A whole round with the retry has not been run, so it is still
unproven that the second route gets past the pin.

The round with the retry (lane-e8)
----------------------------------

lane-e8 ran the stage alone on 8 threads from 01:25, with the same front
end as lane-e3 (305 cells changed, 577 nets and 3,747 neighbours' nets
routed again, estimate setup +4.0 ps and hold -3.6 ps). Its detailed route:

- first attempt: DRT-1231 on ``u_rename/g_macro[3].u_buffer/entry_data[1][49]/SE``
  (net7180) at 70% of pass 0 (8,298 violations, 33 minutes). The retry
  caught it, gave net7180 its 144 guides back and routed again, without a
  crash;
- second attempt: pass 0 ended at 23,483 violations (46.7 minutes), pass 1
  at 9,843 (41.6 minutes), and at 10% of pass 2 DRT-1231 stopped it on
  another untouched scan-enable pin,
  ``u_decode/g_ctx[3].g_slot[1].slot_q[17]/SE`` (net7129). The retry gave
  that net its 141 guides back and began a third attempt.

The third attempt was stopped by hand at 04:20. Each attempt starts the
route from its first pass, peaked at 24.5 GB, and reached in two passes
about what the full route of lane-r3 reached in one (27,927 and 3,884),
while the whole lane routes in 3 h 21 min. So the retry gets past a pin, but
the approach of routing only the changed nets and their neighbours does not
converge in a session: the router rips up nets whose guides were cleared,
and any of them can then lack an access point. The lane stays without an
ECO (lane-f1). The next round should keep the guides of every net and
destroy every wire, a full reroute with the ECO's placement; it was not run.

Not looked at
-------------

- Why that scan-enable pin lacks an access point. Pin access reported
  ``#stdCellPinNoAp = 0`` before the first pass, so the pin lost its access
  during routing, perhaps to a new cell or wire beside it.
- Whether the first pass of an ECO route needs the whole lane's memory
  (22 GB at 30%, against 26 GB for the full route).
- Clock slew. A trial round (lane-e2) moved the far sinks of the seven clock
  leaves over 72 ps at SS (about 56 ps at TT) to a new leaf buffer on the
  leaf driver's input. Those leaves' nets then lost their SPEF, setup read
  -112 ps, and the round crashed in insert_buffer on a port's net. The step
  was taken out again. The leaves and their worst sinks at TT (6_final,
  flow SPEF) were::

      slew 99.2  u_rename/g_macro[3].u_buffer/entry_data[1][51]$_DFFE_PP_/CLK  clknet_leaf_166_clk_regs  BUFx12 fanout 17
      slew 91.3  u_rename/g_macro[2].u_buffer/entry_data[1][21]$_DFFE_PP_/CLK  clknet_leaf_119_clk_regs  BUFx12 fanout 14
      slew 70.5  g_queue_march[0].u_march/bist_addr[2]$_SDFFE_PP0P_/CLK         clknet_leaf_43_clk_regs   BUFx12 fanout 16
      slew 66.6  u_outq/data_record[116]$_DFFE_PP_/CLK                          clknet_leaf_88_clk_regs   BUFx12 fanout 17

  The other sinks of the same leaves see about 48 ps, so the long leaf
  wires, not the drivers, give the slew.

Threshold swaps only (lane-e9)
------------------------------

The kit's L, R and SL cells of one function and size have the same outline
and pins; their LEF views differ only in the implant layers (RVTN against
SLVTN, for example). A swap between them therefore leaves every routed wire
valid, and an ECO made of swaps alone needs no route. The lane's stage now
takes that form (``TRF_ECO_MOVES = vt_swap`` in flow/flow.mk), and
flow/common/eco.tcl stops with an error if any cell was added, moved or
resized beyond its threshold.

The first trial crashed in ``GlobalRouter::addDirtyNet`` (signal 11) at the
first swap, since the router's callback met no global route in memory; the
guides are now read first, as in the full ECO. The second stopped on its own
check: the last-gasp phase of repair_timing had sized ``rebuffer21124`` from
BUFx6f to BUFx12f despite the sequence of swaps, so that phase is now off.
The third showed that the repair's view after a swap is optimistic: it
reported -0.8 ps, while the same database read with the SPEF again gave
-36.0 ps. The stage therefore repairs in rounds, each started from the
SPEF::

    worst slack max -65.1
    eco: round 1, worst setup slack -36.0 ps with the SPEF
    eco: round 2, worst setup slack -13.8 ps with the SPEF
    eco: round 3, worst setup slack -0.8 ps with the SPEF
    eco: round 4, worst setup slack -0.8 ps with the SPEF
    eco: u_rebuild/place6159 BUFx10_ASAP7_75t_L to BUFx10_ASAP7_75t_SL for the slew at u_rebuild/_3650_/A2
    eco: 15 cells swapped in place, no route needed

.. list-table::
   :header-rows: 1

   * - Flow figure (SS, flow SPEF)
     - lane-f1
     - lane-e9
   * - Worst setup slack
     - -65.1 ps
     - -0.8 ps
   * - Worst hold slack
     - +2.8 ps
     - +2.8 ps
   * - Slew misses
     - 41 (worst 400 ps)
     - 41 (worst 400 ps)
   * - Cells changed
     - none
     - 15 threshold swaps

The path left at -0.8 ps runs from ``scan_en`` to the enable of the clock
gate ``u_decode/g_ctx[13].g_slot[0].u_gate/u_icg``, through a chain of SL
buffers, so that a swap cannot mend it. The slew misses are the loads of one
net in ``u_rebuild``, driven by ``place6159``; the SL twin of that buffer
did not lower them, because the wire gives the slew. Both need new cells,
and so a route. The port buffers of ``scan_in[3]`` and ``scan_out[0]`` are
not made in this form either.

Slew and port-buffer trials with every guide kept (lane-er1, lane-er2)
-----------------------------------------------------------------------

After the top's hold stage routed its delay cells clean with every net's
guides kept (top-f7), the same route was tried on a copy of the final lane
(flow/lane/eco_route.tcl, ``make -f flow/flow.mk lane-eco-route-trial``,
10 threads, variant ``ecotrial``). The stage repairs slew and capacitance
only, buffers the bare ports, legalizes the new cells with every other cell
locked, and routes. Its front end on the flow's SPEF::

    worst slack max -0.8        (before)
    [INFO RSZ-0034] Found 15 slew violations.
    [INFO RSZ-0038] Inserted 18 buffers in 15 nets.
    eco_route: port scan_in[3] buffered by port_buffer_0
    eco_route: 19 cells new or changed
    worst slack max 0.5
    worst slack min -3.6
    eco_route: 1208 nets to route again

The report after the repair listed no slew or capacitance violator (41
pins before, all on the u_rebuild net of place6159); those figures use
estimates on the new nets. ``scan_out[0]`` was again not buffered, since
every pin on its net is a buffer's.

Both routes stopped in their first pass on the pin that stopped lane-e3 and
lane-e8::

    [ERROR DRT-1231] Pin u_rename/g_macro\[3\].u_buffer/entry_data\[1\]\[49\]$_DFFE_PP_/SE does not have access point

lane-er1 destroyed the wires of every net within 2 um and a row of a new
cell (1,208 nets) and stopped at 70% of pass 0 with 3,434 markers
(17 minutes). lane-er2 kept the wires of neighbours' nets of more than
eight pins (958 nets) and stopped at the same place with 1,103 markers.
The pin is on net7180, a 44-pin scan-enable branch driven by place7181
(BUFx5 at L). Neither trial printed whether that net was among those
routed again, or why its far pin loses its access during the pass; the
second trial was stopped there. The lane's database and GDS are unchanged,
and its four open items stand.

Clock leaves split, no repair margin (lane-er3)
-----------------------------------------------

The third trial (same target and variant) repaired slew with no margin,
chose each input port buffer by the hold at its loads, and split the clock
leaves whose registers saw more than 55 ps at SS or FF: a second leaf
buffer on the same input net, placed at the far group of sinks (a
two-cluster split, the macro going with its group), took those sinks. Its
front end::

    [INFO RSZ-0034] Found 1 slew violations.
    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco_route: port scan_in[3] buffered by port_buffer_0
    eco_route: port scan_out[0] buffered by port_buffer_1
    eco_route: port_buffer_0 is HB2xp67_ASAP7_75t_R, hold at its loads 9.7 ps
    eco_route: 6 clock leaves split
    eco_route: 9 cells new or changed
    worst slack max -10.0
    worst slack min 2.8
    eco_route: 285 nets to route again

The repair now finds the one net of sign-off's slew misses alone. With the
buffer from the first try (BUFx4f), ``scan_in[3]``'s flop read -3.6 ps of
hold in shift mode; HB2xp67 leaves it 9.7 ps. In earlier forms of the split,
a leaf whose only slow sink was the trace buffer's SRAM moved that SRAM to
the new buffer and its write data read -40 ps of setup, and splitting the
registers away from a register file on their leaf read -12.8 ps of hold into
the register file. Registers alone now decide a split, and a macro moves with
its group; the -10.0 ps left is the register file of leaf 119 clocked
earlier by its new buffer, on estimates without wires on the new nets.

The route stopped again at 70% of pass 0, on the same pin, after 669
markers::

    [ERROR DRT-1231] Pin u_rename/g_macro\[3\].u_buffer/entry_data\[1\]\[49\]$_DFFE_PP_/SE does not have access point

The split leaves lie among the u_rename/g_macro[3] register-file flops,
where net7180 also runs. The split was then taken out of the stage.

Slew buffer and port buffers alone (lane-er4)
---------------------------------------------

The stage without the split was then made part of ``lane-final``, which
make therefore ran again in full on the base variant. Its threshold-swap
ECO and first report gave a 6_final.odb identical to lane-e11's (the same
MD5 as the trial's copy), and the route ECO that followed changed three
cells::

    [INFO RSZ-0038] Inserted 1 buffers in 1 nets.
    eco_route: port_buffer_0 is HB2xp67_ASAP7_75t_R, hold at its loads 9.7 ps
    eco_route: 3 cells new or changed
    eco_route: 164 nets to route again

The route stopped on the same pin at 70% of pass 0 (385 markers at 30%,
600 at 60%)::

    [ERROR DRT-1231] Pin u_rename/g_macro\[3\].u_buffer/entry_data\[1\]\[49\]$_DFFE_PP_/SE does not have access point

None of the three cells is near that flop, whose row is unchanged, and the
router's pin access listed no pin without an access point
(``#stdCellPinNoAp = 0``). A stand-alone ``pin_access`` on lane-e11's
database also gave its SE pin a preferred access point, as the stored
database had. So this pin has stopped every route ECO of the lane so far
(lane-e3, lane-e8, lane-er1 to lane-er4), whatever changed. Why
the pin loses its access in a pass of an incremental route, while the
lane's full route reached it, was not found. The route ECO left
``lane-final`` again, the lane's first report (identical to lane-e11's) and
lane-e11's GDS from build/handoff were put back, and the stage's stamps were
set back to their earlier times so that the lane's abstract and the top's
route stand. The stage stays a trial (``make -f flow/flow.mk
lane-eco-route-trial``), with the no-margin repair and the hold-chosen port
buffer.

Freeing the stuck pin (lane-er5)
--------------------------------

A later trial took up the wires at that pin before routing: the pin's net
(net7180) and the 122 small nets (at most eight pins) whose pins lie within
a micron of it lost their wires and kept their guides. The pins are listed
in flow/lane/access_pins.txt. The stage ran as part of ``lane-final`` again
(12 threads), with lane-er4's front end (one slew buffer, two port
buffers, 164 nets routed again). This time the route got past the pin, but
it did not converge:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - M1 spacing
     - Minutes
   * - 0
     - 1,217
     - 341
     - 18
   * - 1
     - 868
     - 341
     - 18
   * - 2
     - stopped at 10% by DRT-1231 on ``u_rebuild/dec_addr[43]/SI``
     -
     -

The stage then freed that pin in the same session and routed again. The
second attempt began from the first one's wires and left 2,313 and 1,745
markers after its first two passes, with the M1 spacing markers doubled to
682, before DRT-1231 stopped it on ``u_decode/g_ctx[7].offset_q[3]/SI``.
The run was stopped by hand there, after 1 h 40 min in the route. The M1
markers stayed at 341 through the first attempt's two passes, while the
lane's full route (lane-r3) had cleared its last two M1 markers only in
its 26th pass. They were not located, since the router's report is written
only at the end or every fifth pass.

Both new pins are now listed, and the stage stops rather than routing again
in one session. The lane's database from this run's first report was the
same as lane-e11's (same MD5), lane-e11's GDS and SPEF were put back from
the copy taken before the run, and the stage's stamps were restored, so
the lane's abstract and the top's route stand. The route ECO left
``lane-final`` again.

Where the constant markers lay (ediag) and a clean route (lane-er6)
-------------------------------------------------------------------

lane-er5's stage was run again on a copy of the lane (variant ediag, 6
threads) with the route stopped after its second pass, so that the router
wrote its report. Pass 0 left 1,634 markers and pass 1 884, and 860 of
those were the constant ones: 341 M1 and 519 M2 spacing markers, every one
between a clock net that carries the tree's non-default rule (279 nets,
``CTS_NDR_*``, double spacing) and a rail or a neighbour, such as
``clknet_0_u_decode/g_ctx[14].base_clk`` against VSS at (17.73, 120.93) on
M1. The lane's full route had ended with none, and sign-off's DRC of the
lane passes on the same wires. flow/lane/eco_route.tcl now takes those
rules off for its own session before the route; the wires stay as they are.

With that change the trial stage (``make -f flow/flow.mk
lane-eco-route-trial``, 10 threads, lane-er6) routed clean, with no pin
without access point:

.. list-table::
   :header-rows: 1

   * - Pass
     - Markers
     - Minutes
   * - 0
     - 822 (none on M1)
     - 9
   * - 1
     - 9
     -
   * - 2
     - 3
     -
   * - 3
     - 0
     -

Its final report (the flow's own, in the trial's variant) against
lane-e11's:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-e11
     - lane-er6
   * - Setup at SS (ps)
     - +0.54
     - -0.005 (u_rebuild/dec_ctx[1] to the clock gate of u_rename/g_flags[12])
   * - Hold at FF (ps)
     - +1.61
     - +1.61
   * - Pins over the 320 ps slew limit
     - 35
     - 2: u_rename/g_macro[0].u_buffer/entry_data[1][0]/SI 328.8 ps and
       port_buffer_0/Y 325.2 ps
   * - Ports meeting logic with no buffer
     - scan_in[3], scan_out[0]
     - none

The slew buffer took away the 35 pins of one net, and both ports got their
buffers, but the delay cell on scan_in[3] (HB2xp67, chosen for hold at
9.7 ps) was legalized 12.7 um north of its port and drives its load's
wire too slowly, and setup lost half a picosecond on the path above,
whose cells kept their places and masters (read from both databases), so
the loss lies in the wires or their neighbours. So the stage stays a trial: the lane is still
lane-e11, and no stage reads the trial's results.

Without the freed pins (lane-er7), and the input buffer at its loads (lane-er8)
-------------------------------------------------------------------------------

lane-er7 was lane-er6's stage on a copy (9 threads) with two changes: no
pin of flow/lane/access_pins.txt freed, to disturb fewer wires (178 nets
routed again in place of about 440), and the input port's buffer started
at the middle of its loads. Its route stopped in pass 0 on DRT-1231 at
``u_rename/g_macro[3].u_buffer/entry_data[1][49]/SE``, the pin that had
stopped lane-er1 to lane-er4, so that pin's trouble is not the clock
rules', and the list stays.

lane-er8 is lane-er6 with the input buffer at its loads (now in
flow/lane/eco_route.tcl; the trial target, 10 threads). It routed clean in
four passes (828, 14, 9, 0 markers). The flow's final report then read
setup at -0.04 ps, so the lane's threshold ECO (flow/common/eco.tcl and
eco_apply.tcl) ran once more on the trial's extraction; it swapped one
cell, and the report after it read:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-e11
     - lane-er8, route
     - lane-er8, after one more swap
   * - Setup at SS (ps)
     - +0.54
     - -0.04
     - +0.96
   * - Hold at FF (ps)
     - +1.61
     - +1.61
     - +1.61
   * - Pins over the 320 ps slew limit (flow's report)
     - 35
     - 0
     - 0
   * - Ports meeting logic with no buffer
     - scan_in[3], scan_out[0]
     - none
     - none

``lane-final`` now ends with these steps: report, route ECO, report,
threshold swaps, report and GDS. For this session the stage was not run
from its start: the trial's last database (the same script on copies of
the same files, at the same thread counts) was copied into the lane's
results, its report and GDS were written there (lane-f12, the same
figures), and the stage's checksum was written again. A build from clean
runs the whole stage. The lane's three timing views were written again
from it (they differ from lane-e11's), and lane-e11's files are kept
outside the repository.

SRAM clock pins and the clock slew (slew-p1, lane-er9, tt-p1)
---------------------------------------------------------------

The lane's clock slew miss (99.0 ps against 60 ps at TT on 13 register
clock pins, lane-s9) was read on lane-f12's database (slew-p1, a probe):
the register pins over 60 ps in sign-off's TT report lie on seven leaves
of the register tree, and those seven are exactly the leaves that also
carry the 13 SRAM clock pins (u_tbuf's SRAM, the four rename maps' rclk
and wclk, the two output queues' rclk and wclk). No other of the 265 leaves
carries an SRAM pin. The tree stage takes the SRAM pins off the clock net
before the tree and hangs each on the nearest register leaf after it
(flow/common/pre_cts.tcl and post_cts.tcl), so the macro pins' load and
the wire into the macro column slow the whole leaf. Neither the SDC nor
the tree hooks give the tree builder a clock slew target.

lane-er9 was a trial on a copy of lane-f12's final database (variant
sramtrial, 4 threads, script outside the repository): flow/lane/eco_route.tcl
with two changes. Its first try stopped at once: the script counts a port
whose only load is an HB delay cell as bare (the port buffer of lane-er8
had become an HB cell for hold), so on its own result it made a second
port_buffer_0, which the database refused. The flow runs the script once,
on the database before it, so the stage is not affected; the trial's copy
counts HB cells as buffers. The other change is a copy of each such leaf's
buffer on the leaf's own input net, placed at the macro's clock pins,
driving that macro's clock pins (7 buffers for 7 macros). Its route ended clean in three passes (803,
9 and 0 markers); one more round of threshold swaps (2 cells) followed, and
the flow's report read setup +1.38 ps and 9 hold misses, worst -5.94 ps at
u_tbuf_march/read_data[28]. The same STA probe at FF (the kit's FF
Liberty, the flow's SPEF) found six, all at scan-in pins: five
u_tbuf_march/read_data flops and u_outq/rec_data[60]. Why their chain
neighbours' clocks moved apart was not traced; the route ECO adds no delay
cell for them. A small STA script of our own (tt-p1: the kit's TT
Liberty, the flow's netlist, SDC and SPEF, propagated clocks) read the
worst register clock-pin slew at 98.99 ps on lane-f12, the same pin and
figure as sign-off's, and at 39.4 ps on the trial. So a leaf buffer of
their own for the SRAM clock pins removes the slew miss, and the hold
misses that it brings need delay cells, which the lane's final stage does
not insert. The trial was not applied to the lane: with the top's rerun
above, there was no time left for the lane's stage, its sign-off run and
the top's final stage again.
