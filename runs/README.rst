Madrone-TRF runs
================

Every run below was made on this machine with OpenROAD-flow-scripts, 7 to 14
threads, at the slow corner (SS, 0.63 V, 100 C) for setup, with ideal clocks
before the clock tree, placement parasitics, 5% derates and 30 ps setup
uncertainty. Figures come from the flow's own reports of the stage named.
Hold counts before the clock tree are taken with ideal clocks and are repaired
after it, so they are shown only for comparison.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - RTL at
     - WNS (ps)
     - TNS (ps)
     - Hold misses
     - Overflow
     - Utilization
     - Instances
   * - lane-p1
     - ``trf_lane``
     - placement
     - 9142363
     - -160.3
     - -35,529
     - not read
     - not run
     - 59% at floorplan
     - 63,534 cells at synthesis
   * - lane-p2
     - ``trf_lane``
     - placement
     - 1b752af
     - -133.6
     - -3,206
     - 89
     - not run
     - 62.1%
     - 62,809
   * - lane-p3
     - ``trf_lane``
     - placement
     - a43a213
     - 0 (worst +10.9)
     - 0
     - 106
     - not run
     - 61.8% (cells 54.8%)
     - 62,174
   * - top-p1
     - ``trf_top``
     - placement
     - ac41ee4
     - -425.8
     - -827,040
     - 173
     - not run
     - 80.1% with lanes
     - 50,524
   * - top-p2
     - ``trf_top``
     - placement
     - efe1cce
     - 0
     - 0
     - 147
     - not run
     - 80.1% with lanes
     - 50,383

   * - top-g1
     - ``trf_top``
     - global route, no clock tree
     - efe1cce
     - not read
     - not read
     - not read
     - 0 on every layer
     - 80.1% with lanes
     - 50,383
   * - lane-c1
     - ``trf_lane``
     - clock tree and repair
     - a43a213
     - 0 (worst +0.2)
     - 0
     - 0 (worst +10.0)
     - not run
     - 66% at the tree
     - not read
   * - top-c1
     - ``trf_top``
     - clock tree, placed-lane views
     - efe1cce
     - -7,545 before repair
     - -2,259,450
     - worst -3,080
     - not run
     - 80.1% with lanes
     - stopped
   * - top-c2
     - ``trf_top``
     - clock tree and repair, lane-c1 views
     - efe1cce
     - -42.5
     - -83.0
     - worst -138.0
     - not run
     - 80.1% with lanes
     - not read
   * - lane-p4
     - ``trf_lane``
     - placement, chains stitched
     - a43a213
     - not kept
     - not kept
     - not read
     - not run
     - 62% at placement
     - 12,484 scan flops on 4 chains
   * - lane-c2
     - ``trf_lane``
     - clock tree and repair
     - a43a213
     - +0.02
     - 0
     - worst -17.6 (SRAM ``wd_in``), 1,681 buffers
     - not run
     - 65.3%
     - 64,930
   * - lane-g2
     - ``trf_lane``
     - global route and repair
     - a43a213
     - -28.9
     - not read
     - 0 (worst +7.5), 1,014 buffers
     - 0 on every layer
     - not read
     - 79,516
   * - lane-r1
     - ``trf_lane``
     - detailed route
     - a43a213
     - not reached
     - not read
     - not read
     - 27,927, 3,884, 3,179 and 326 markers after passes 0 to 3
     - not read
     - killed for memory in pass 4
   * - lane-r2
     - ``trf_lane``
     - detailed route again, 14 threads
     - a43a213
     - not reached
     - not read
     - not read
     - stopped for the CI run
     - not read
     - from lane-g2
   * - top-p3
     - ``trf_top``
     - placement, chains stitched
     - a43a213
     - +24.4
     - not read
     - worst -4.4, ideal clocks
     - not run
     - 80% with lanes
     - 50,533
   * - top-c3
     - ``trf_top``
     - clock tree, early lane views
     - a43a213
     - -341 (``scan_out[19]``, flow only)
     - not read
     - 5,902, stopped at RSZ-0060
     - not run
     - 80% with lanes
     - stopped
   * - top-c4
     - ``trf_top``
     - tree, chains by leaf, HB cells
     - a43a213
     - -7.1 (``scan_out[19]``, flow only)
     - -7.1
     - 1,293 before repair, worst -16.8 after
     - not run
     - 80.4% with lanes
     - 52,281
   * - top-g2
     - ``trf_top``
     - global route, stock layers
     - a43a213
     - not reached
     - not read
     - worst -168.4 before repair
     - 0
     - not read
     - stopped
   * - top-g3
     - ``trf_top``
     - global route, clock on M5 to M7
     - a43a213
     - -29.8 (one endpoint)
     - -29.8
     - ended in hold repair
     - 0 on every layer
     - not read
     - ended by mistake
   * - top-r1
     - ``trf_top``
     - global and detailed route
     - a43a213
     - -29.8 after setup repair
     - not read
     - -108.6 after global-route repair, 401 buffers
     - 0 on every layer
     - not read
     - detailed route stopped in pass 0 for memory
   * - lane-r3
     - ``trf_lane``
     - detailed route from lane-g2, 10 threads
     - a43a213
     - not read
     - not read
     - not read
     - 0 markers after 27 passes (3 h 21 min, 26.2 GB)
     - not read
     - 5_route.odb
   * - lane-f1
     - ``trf_lane``
     - final report and GDS, no ECO
     - a43a213
     - -65.11 (``u_tbuf`` SRAM ``wd_in[8]``)
     - -882.8
     - 0 (worst +2.8)
     - 0 markers
     - not read
     - 37 slew misses in the flow's report
   * - lane-e1
     - ``trf_lane``
     - ECO on lane-f1
     - a43a213
     - +0.1 in the repair's estimate
     - 0
     - +5.0, 20 buffers
     - 1,161 markers at 40% of the first pass
     - not read
     - stopped: rerouted the whole lane
   * - top-r2
     - ``trf_top``
     - detailed route from top-r1, 5 threads
     - a43a213
     - not reached
     - not read
     - not read
     - 26,234 to 48 markers in 8 passes
     - not read
     - killed for memory (24.2 GB)
   * - lane-e3
     - ``trf_lane``
     - ECO on lane-f1, guides kept on changed nets only
     - bf58ac0
     - +4.0 in the repair's estimate
     - not read
     - -3.6 after the port buffer
     - 1,062 markers at 40% of the first pass
     - not read
     - stopped by DRT-1231 (a scan-enable pin without access point)
   * - lane-e5
     - ``trf_lane``
     - as lane-e3, with the neighbours' nets routed again
     - bf58ac0
     - +4.0 in the repair's estimate
     - not read
     - -3.6
     - 4,839 markers at 30% of the first pass
     - not read
     - stopped by DRT-1231 on the same pin
   * - top-r3
     - ``trf_top``
     - detailed route from top-r1, 10 threads, alone
     - a43a213
     - not reached
     - not read
     - not read
     - 26,234 to 48 markers in 8 passes
     - not read
     - killed for memory in the ninth pass (49.0 GB)
   * - top-r4
     - ``trf_top``
     - as top-r3, 9 threads, end iteration 8, with swap
     - a43a213
     - not read
     - not read
     - not read
     - 48 markers after 8 passes, 21 after the ninth (3 h 23 min)
     - not read
     - 5_route.odb; 15 M3 spacing and 6 recheck markers left
   * - top-c5
     - ``trf_top``
     - clock tree with the own trunk, new grid (halo, cut pitch)
     - a0ab079
     - -33.8 (scan_out[19])
     - -33.8
     - 0 after 1,227 buffers (worst +6.7)
     - not run
     - not read
     - top registers 541 to 601 ps, trunk 257 ps
   * - top-g4
     - ``trf_top``
     - global route of top-c5
     - a0ab079
     - -1,076.9 (scan_out[19] alone)
     - -1,076.9
     - 0
     - none
     - not read
     - 44 slew misses; the last chain ends in the north strip
   * - top-c6
     - ``trf_top``
     - as top-c5, chains interleaved by leaf and folded back to the southwest
     - 257e311
     - -289.7 (scan_out[19]) when stopped
     - not read
     - not read
     - not run
     - not read
     - stopped: the output gate stayed at the old chain end
   * - top-c7
     - ``trf_top``
     - as top-c6, with the output gate moved
     - 257e311
     - -747.0 (scan_out[19])
     - -747.0
     - 0 after 4,021 buffers
     - not run
     - not read
     - stopped; the placement's wire buffers kept the old route
   * - lane-e8
     - ``trf_lane``
     - as lane-e5, with the DRT-1231 retry, 8 threads
     - 388d265
     - +4.0 in the repair's estimate
     - not read
     - -3.6
     - 23,483 and 9,843 markers in passes 0 and 1 of the second attempt
     - not read
     - stopped by hand: a second DRT-1231 on another scan-enable pin restarted the route
   * - top-f1
     - ``trf_top``
     - final report and GDS from top-r4, no ECO
     - a43a213
     - -76.16
     - -4,218.4
     - 256 (worst -63.72)
     - 21 markers from top-r4
     - not read
     - 6_final.gds; 108 slew misses
   * - top-cm1
     - ``trf_top``
     - sign-off coverage and mutants after the scan-input change of the bench
     - 0053542
     - not run
     - not run
     - not run
     - not run
     - not run
     - coverage 99.7% and 99.6%, mutants 28 of 30 and 14 of 20 (pass)
   * - lane-e9
     - ``trf_lane``
     - ECO by threshold swaps on lane-f1, final report and GDS
     - 688264b
     - -0.8 (flow SPEF)
     - -0.8
     - 0 (worst +2.8)
     - no route
     - not read
     - 15 swaps; sign-off LVS found 36 nets open (the closed incremental global route took their wires)
   * - top-r5
     - ``trf_top``
     - global route with the scan output gates at their ports
     - 688264b
     - not read
     - not read
     - not read
     - seven rounds of 30 extra iterations, overflow left
     - not read
     - stopped after 65 min: the trunk's spacing rule (GRT-0273 loop)
   * - top-c9
     - ``trf_top``
     - clock tree as top-c5, trunk nets on the default rule; global route
     - 0de0969
     - +2.57 at global route
     - 0
     - 0 after 51 more buffers (worst +7.70)
     - none, 2 min 25 s
     - not read
     - no slew miss; 506,073 um
   * - lane-e10
     - ``trf_lane``
     - as lane-e9, incremental global route left open
     - cd064d4
     - -0.8 (flow SPEF)
     - -0.8
     - 0 (worst +2.8)
     - no route
     - not read
     - 34 nets left without wires; not judged
   * - lane-e11
     - ``trf_lane``
     - swaps chosen by eco.tcl, applied by eco_apply.tcl on the routed database
     - 2b84a5c
     - -0.8 (flow SPEF)
     - -0.8
     - 0 (worst +2.8)
     - no route
     - not read
     - 15 swaps, no net without wires; 6_final.gds
   * - lane-s4
     - ``trf_lane``
     - whole sign-off run on lane-e11
     - 2b84a5c
     - +0.5
     - 0
     - 0 (worst +2.8 at FF)
     - 0 router markers
     - not read
     - SIGNOFF FAIL on two stale pending rows; open slew, clock slew, port buffers, goal
   * - top-r6
     - ``trf_top``
     - detailed route of top-c9, eight passes, 8 threads
     - f8079a6
     - not read
     - not read
     - not read
     - 26,533, 6,899, 6,234, 723, ... 80 markers (2 h 39 min, 20.9 GB)
     - not read
     - 44 M3 shorts and 35 M3 spacing faults, all against VDD or VSS
   * - top-f2
     - ``trf_top``
     - lane abstract by DEF round trip, fill, final report, threshold-swap ECO, GDS
     - f8079a6
     - +6.71 (flow SPEF, routed lane's views)
     - 0
     - 1,442 (worst -47.4 at SS, u_distributor)
     - 80 markers from top-r6
     - not read
     - 0 swaps; supply pins of the fill cells on no net (top-s5)
   * - top-s5
     - ``trf_top``
     - whole sign-off run on top-f2
     - 2b84a5c
     - not run
     - not run
     - not run
     - not run
     - not run
     - stopped after grid failed: 217,550 supply pins on no net
   * - top-f3
     - ``trf_top``
     - as top-f2, supply pins and connection rules carried through the round trip
     - 3adb90d
     - +6.71 (flow SPEF, routed lane's views)
     - 0
     - 1,442 (worst -47.4)
     - 80 markers from top-r6
     - not read
     - round trip exact (95,158 supply pins, 3 rules); 0 swaps; 6_final.gds; not judged by sign-off
   * - lane-s5
     - ``trf_lane``
     - whole sign-off run on lane-e11 with the two rows removed
     - cc97730
     - +0.5
     - 0
     - 0 (worst +2.8 at FF)
     - 0 router markers
     - not read
     - SIGNOFF OPEN: 25 groups pass; open clocks, electrical, goals
   * - top-s6
     - ``trf_top``
     - whole sign-off run on top-f3
     - 3943ea0
     - -95.2 (34 endpoints, port paths)
     - -355
     - 4 (worst -9.9 at FF)
     - 44 M3 shorts, 41 spacing faults
     - 26.5% (own check)
     - SIGNOFF FAIL: 19 groups pass; failed macros, drc (stale rows), routing, lvs, ir, electrical; open slack, clocks, levels, goals
   * - top-rr1
     - ``trf_top``
     - trial: detailed route resumed on top-r6's routed database, 4 threads
     - 3943ea0
     - not read
     - not read
     - not read
     - 310 markers after the first pass (31 min), then DRT-1231 in the second; stopped
     - not read
     - not in the flow
   * - top-e1
     - ``trf_top``
     - trial of flow/top/eco.tcl on top-f3 with top-s6's SPEF, 2 threads
     - 3943ea0
     - -74.8 before, +30.0 after (its own view)
     - not read
     - 13 under 2 ps before (worst -15.9), 7 after (worst -12.8)
     - not run
     - not read
     - 29 threshold swaps; not applied
   * - top-f4
     - ``trf_top``
     - final stage with flow/top/eco.tcl on sign-off's parasitics of the finish database, 8 threads
     - 6ddf22f
     - +30.0 (the ECO's own view on sign-off's SPEF)
     - 0
     - 7 under 2 ps in the ECO's view (worst -12.8, port paths)
     - 80 markers from top-r6
     - 26.5% (own check)
     - 29 swaps applied, no wire lost; 6_final.gds
   * - top-s7
     - ``trf_top``
     - whole sign-off run on top-f4
     - 6ddf22f
     - +9.7
     - 0
     - 1 (worst -1.2 at FF, u_parser/entry[208] SI)
     - 44 M3 shorts, 41 spacing faults
     - 26.5% (own check)
     - SIGNOFF FAIL on the stale setup row: 21 groups pass; open routing, ir, lvs, clocks, electrical, levels, goals
   * - top-f5
     - ``trf_top``
     - final stage with the ECO's clock-gate step, 8 threads
     - see top_eco.rst
     - +30.0 (the ECO's own view)
     - 0
     - 6 under 2 ps in the ECO's view (worst -12.8, port paths that sign-off passes)
     - 80 markers from top-r6
     - 26.5% (own check)
     - 30 swaps applied (the 29 of top-f4 and u_parser/g_slot[2].u_gate/u_icg R to L); its first run stopped on all_fanin, and its ECO, apply, report and GDS steps were run again on the same finish database
   * - top-s8
     - ``trf_top``
     - whole sign-off run on top-f5
     - 5b00128
     - +9.8
     - 0
     - 0 (worst +2.0 at FF)
     - 44 M3 shorts, 41 spacing faults
     - 26.5% (own check)
     - SIGNOFF OPEN: 22 groups pass, slack among them; open routing, ir, lvs, clocks, electrical, levels, goals
   * - top-p4
     - ``trf_top``
     - placement as top-p3 with two-cut M2-M7 stacks and a 25% slew margin
     - d334ddb
     - +34.4
     - 0
     - worst -4.2, ideal clocks
     - not run
     - 80.1% with lanes
     - 50,479
   * - top-c10
     - ``trf_top``
     - clock tree as top-c9; global route on the routed lane's abstract
     - d334ddb
     - +1.95 at global route
     - 0
     - 0 after 28 more buffers (worst +10.0)
     - none, 2 min 4 s
     - 80.5% with lanes
     - 53,682; 500,075 um
   * - top-r7
     - ``trf_top``
     - detailed route of top-c10, 14 threads
     - d334ddb
     - not read
     - not read
     - not read
     - 18,834, 2,731, 2,014, 36, 12, 5, 0 markers (54 min, 22.1 GB)
     - not read
     - clean in seven passes; 417,592 um, 524,417 vias
   * - top-f6
     - ``trf_top``
     - final stage of top-r7: routed lane by DEF round trip, threshold-swap ECO on sign-off's SPEF, GDS
     - d334ddb
     - +26.0 (ECO's view, sign-off's SPEF)
     - 0
     - 8 under 2 ps in the ECO's view (worst -17.9)
     - 0 markers
     - not read
     - 27 cells swapped; GDS merge run again after the copied lane LEF was moved (runs/top_eco.rst)
   * - top-s9
     - ``trf_top``
     - whole sign-off run on top-f6
     - d334ddb
     - +11.0
     - 0
     - 1 (-3.9 at FF, crd_ctx[4])
     - 0 router markers, 0 LVS shorts
     - not read
     - SIGNOFF FAIL on stale routing, LVS, slew rows and the hold miss; open ir, levels, goals, port skew
   * - top-s10
     - ``trf_top``
     - whole sign-off run on top-f6 with the pending rows updated, own folder
     - 62cb425
     - +11.0
     - 0
     - 1 (-3.9 at FF, pending)
     - 0 router markers, 0 LVS shorts
     - not read
     - SIGNOFF OPEN: 25 groups pass; open ir, slack, clocks, levels, goals
   * - top-h1
     - ``trf_top``
     - hold buffer trial on top-f6 (flow/top/eco_hold.tcl), scratch copy
     - d334ddb (script not yet committed)
     - 82.2 at the endpoint (SS)
     - not read
     - 1 endpoint, -3.9 to +7.0 in its own view (FF)
     - route of 43 nets stopped after 1 h
     - not read
     - not used; the final stage does not call it
   * - top-h2
     - ``trf_top``
     - hold buffer trial on top-f6 with the rewritten route step, scratch copy, 10 threads
     - b1ad83e (script not yet committed)
     - not read
     - not read
     - 1 endpoint (as top-h1)
     - 280, 248, 232, 8 markers in passes 0 to 3; stopped in pass 4
     - not read
     - showed that the route converges; stopped when top-f7 reached the same step
   * - top-f7
     - ``trf_top``
     - final stage of top-r7: north3 trunk branch at R, threshold swaps after the SDC is read on sign-off's SPEF, three routed delay cells, GDS
     - 4aa7602
     - +25.2 (ECO's view, sign-off's SPEF)
     - 0
     - 3 endpoints mended with HB1xp67 and HB2xp67 (fast session)
     - 455, 249, 233, 10, 2, 0 markers (123 nets, 25 min, 14 threads)
     - not read
     - 34 cells swapped, 3 added; 417,620 um, 524,483 vias
   * - lane-er1
     - ``trf_lane``
     - slew and port-buffer ECO with a route, every guide kept, copy of the final lane, 10 threads
     - c5240bf (script not yet committed)
     - +0.5 (estimate)
     - not read
     - -3.6 (estimate)
     - DRT-1231 at 70% of pass 0 (3,434 markers)
     - not read
     - 18 buffers, 1 port buffer, 1,208 nets; stopped
   * - lane-er2
     - ``trf_lane``
     - lane-er1 with neighbours' nets of more than eight pins left wired
     - c5240bf (script not yet committed)
     - +0.5 (estimate)
     - not read
     - -3.6 (estimate)
     - the same DRT-1231 at 70% of pass 0 (1,103 markers)
     - not read
     - 958 nets; stopped; the lane is unchanged
   * - top-s11
     - ``trf_top``
     - whole sign-off run on top-f7, own folder
     - 4aa7602
     - +24.7
     - 0
     - 0 (+0.05 at FF, crd_valid[3])
     - 0 router markers, 0 LVS shorts
     - not read
     - SIGNOFF OPEN: 27 groups pass, slack and clocks among them; open ir, levels, goals
   * - lane-m4
     - ``trf_lane``
     - sign-off lock, design, bench, coverage and mutants
     - 4259e46
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 26 of 30 and 16 of 20 (pass), survivors unchanged
   * - top-cm2
     - ``trf_top``
     - sign-off lock, design, bench, coverage and mutants with the ``pairs`` run
     - c83f34b
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutants 28 of 30 and 15 of 20 (pass), mutant 108 caught by ``pairs``
   * - top-gs1
     - ``trf_top``
     - sign-off gatesim alone on top-f7 with the ``pairs`` run, own folder
     - a719fce
     - not run
     - not run
     - not run
     - not run
     - not run
     - gatesim 22 of 22 items passed (20 of 20 in top-s11, before ``pairs``)
   * - checks-s10
     - die
     - own flat timing alone on top-s11 and lane-s5, paths between registers judged, port paths printed apart
     - 36fdfed
     - +0.7 (func SS)
     - 0 between registers
     - 0 between registers (+2.3 at func FF); port paths -23.4 at SS, judged by sign-off
     - not run
     - not run
     - every session passed
   * - lane-er3
     - ``trf_lane``
     - route ECO on a copy of the final lane: slew repair with no margin, hold-chosen port buffers, six clock leaves split, 10 threads
     - 36fdfed (script not yet committed)
     - -10.0 (estimate, register file of leaf 119)
     - not read
     - +2.8 (estimate)
     - DRT-1231 at 70% of pass 0 (669 markers), same pin as lane-er1
     - not read
     - 9 cells, 285 nets; stopped
   * - lane-er4
     - ``trf_lane``
     - lane-er3 without the clock split, run as part of ``lane-final`` on the base variant
     - 36fdfed (script not yet committed)
     - -0.8 (estimate, as before)
     - not read
     - +2.8 (estimate)
     - the same DRT-1231 at 70% of pass 0 (600 markers)
     - not read
     - 3 cells, 164 nets; stopped; lane-e11's database and GDS put back
   * - top-gt1
     - ``trf_top``
     - grid step on a copy of top-f7 after its hold stage, report and GDS; sign-off grid and drc on it, own folder
     - 9f0573b
     - not run
     - not run
     - not run
     - drc: 8 M9.L.1 markers where new straps overlapped the south strip's short straps
     - not read
     - grid 9 of 9 passed; the step now lines new straps up with existing ones
   * - top-f8
     - ``trf_top``
     - final stage again: threshold swaps, delay cells under a 5 ps margin, grid step, GDS
     - cc8c392
     - +25.2 (ECO's view, sign-off's SPEF)
     - 0
     - 32 endpoints mended with HB1xp67 and HB2xp67 (fast session)
     - 2013, 300, 268, 8, 0 markers (837 nets, 28 min, 14 threads)
     - not read
     - 34 cells swapped, 32 added; 64 M9 and 20 M8 straps added
   * - top-s12
     - ``trf_top``
     - whole sign-off run on top-f8, bumps from its DEF, own folder
     - cc8c392
     - +24.2
     - 0
     - 0 (+1.7 at FF, repeat_data[82])
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF OPEN: 27 groups pass; open ir (VDD 1.84%, VSS 2.15%, VDD_RPL 4.67%), levels, goals
   * - checks-s11
     - die
     - own checks on top-s12 and lane-s5
     - cc8c392
     - +0.7 (flat, func SS)
     - 0 between registers
     - 0 between registers (+1.7 at func FF)
     - not run
     - lane 65.8%, top 26.6%
     - fail: die insertion 616.4 ps, skew 124.9 ps, lanes' own insertion, north strip, lane utilization
   * - lane-er5
     - ``trf_lane``
     - lane-er4 with the stuck pin's net and its small neighbours' wires taken up first, 12 threads
     - b57d53f (script not yet committed)
     - -0.8 (estimate, as before)
     - not read
     - +2.8 (estimate)
     - 1,217 and 868 markers (341 M1 spacing in both), then DRT-1231 on another pin in pass 2; a second attempt doubled the M1 markers
     - not read
     - stopped after 1 h 40 min of routing; lane-e11's database and GDS stand
   * - ir-p1
     - ``trf_top``
     - sign-off's IR scripts of top-s12 run again by hand: memories at the specification's power; then on a copy of the grid step with the column's M9 straps
     - b57d53f, 680d6e1
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 1.58%, VSS 1.38%, VDD_RPL 2.22%; with the column straps 1.33%, 1.28%, 2.22% (not sign-off runs)
   * - top-f9
     - ``trf_top``
     - final stage again, the grid step with the column's M9 straps
     - 680d6e1
     - +25.2 (ECO's view, sign-off's SPEF)
     - 0
     - 32 endpoints mended with HB1xp67 and HB2xp67 (fast session)
     - 2013, 300, 268, 8, 0 markers (837 nets, 14 threads), as in top-f8
     - not read
     - 34 cells swapped, 32 added; 73 M9 and 20 M8 straps added
   * - lane-s6
     - ``trf_lane``
     - whole sign-off run on lane-e11 with the memories' views without power
     - 03569b0
     - +0.5
     - 0
     - 0 (worst +2.8 at FF)
     - 0 router markers
     - not read
     - SIGNOFF FAIL on record alone (power 32.7 mW against the recorded 68.7 mW); open clocks, electrical, goals; IR VDD_RPL 0.41%, VSS 0.45%
   * - lane-s7
     - ``trf_lane``
     - lane-s6 again with ``--record``, which wrote its figures to runs/signoff.csv
     - 03569b0
     - +0.5
     - 0
     - 0 (worst +2.8 at FF)
     - 0 router markers
     - not read
     - SIGNOFF OPEN: 25 groups pass; open clocks, electrical, goals; power 32.7 mW, IR VDD_RPL 0.41%, VSS 0.45%
   * - top-s13
     - ``trf_top``
     - whole sign-off run on top-f9 with ``--record``, bumps from its DEF, own folder
     - 40b94b0
     - +24.4
     - 0
     - 0 (+1.7 at FF, repeat_data[82])
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF OPEN: 26 groups pass; open ir (VDD 1.33%, VSS 1.28%, VDD_RPL 2.23%), levels, goals; power 152.7 mW
   * - checks-s13
     - die
     - own checks on top-s13 and lane-s7
     - b507a38
     - +0.7 (flat, func SS)
     - 0 between registers
     - 0 between registers (+1.7 at func FF)
     - not run
     - lane 65.8%, top 26.6%
     - as checks-s11: fail die insertion 616.4 ps, skew 124.9 ps, lanes' own insertion, north strip, lane utilization; SLVT and flat timing pass
   * - seg-p1 to seg-p3
     - ``trf_top``
     - sign-off's IR scripts of top-s13 run again by hand with the lane master's M6 supply straps cut at its M5 straps; then M1 and M2, or V1 to V6, at half resistance; then nine clock buffers moved onto stack pairs
     - 2cef3ec
     - not run
     - not run
     - not run
     - not run
     - not run
     - VDD 1.33%, VSS 1.29%, VDD_RPL 0.59%; VDD 1.15% and 1.20%; VDD 1.24%, VSS 1.03% (not sign-off runs)
   * - ediag
     - ``trf_lane``
     - lane-er5's route ECO on a copy, stopped after its second pass so that the router wrote its report, 6 threads
     - 2cef3ec
     - not read
     - not read
     - not read
     - 1,634 and 884 markers; 341 M1 and 519 M2 spacing markers, all on clock nets with the tree's non-default rule
     - not read
     - diagnostic only
   * - lane-er6
     - ``trf_lane``
     - route ECO trial with the clock nets' non-default rules taken off for its session, 10 threads
     - 9234cc1
     - -0.005 (flow's final report)
     - -0.005
     - 0 (+1.61 at FF)
     - 822, 9, 3, 0 markers in four passes
     - not read
     - slew 35 pins to 2 (behind the HB2xp67 on scan_in[3]); both ports buffered; a trial, not the lane's final stage
   * - top-f10
     - ``trf_top``
     - final stage again on the routed lane's abstract with its M6 supply straps in pieces (lane-abstract rerun first; -o on top-route.done)
     - 9234cc1
     - +25.2 (ECO's view, sign-off's SPEF)
     - 0
     - 32 endpoints mended with HB1xp67 and HB2xp67 (fast session)
     - 2013, 300, 268, 8, 0 markers (as top-f9)
     - not read
     - as top-f9: 34 cells swapped, 32 added, 73 M9 and 20 M8 straps
   * - top-s14
     - ``trf_top``
     - whole sign-off run on top-f10 with ``--record``, own folder, -j 8
     - 9234cc1
     - +24.4
     - 0
     - 0 (+1.7 at FF, repeat_data[82])
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF FAIL on the stale VDD_RPL pending row alone: VDD_RPL 0.57% passes; open ir (VDD 1.33%, VSS 1.28%), levels, goals; figures as top-s13
   * - top-s14ir
     - ``trf_top``
     - sign-off's ir group alone on top-f10 after the VDD_RPL pending row was removed (``--only ir``, own folder)
     - 9234cc1
     - not run
     - not run
     - not run
     - not run
     - not run
     - OPEN ir: VDD 1.33%, VSS 1.28% under their pending rows; VDD_RPL passes
   * - lane-er7
     - ``trf_lane``
     - lane-er6 with no listed pin freed and the input port's buffer at its loads, 9 threads, on a copy
     - 9234cc1 (script not committed)
     - not read
     - not read
     - not read
     - stopped in pass 0 on DRT-1231 at u_rename/g_macro[3].u_buffer/entry_data[1][49]/SE
     - not read
     - the pins stay listed
   * - lane-er8
     - ``trf_lane``
     - route ECO trial with the input port's buffer at its loads, 10 threads; then one more round of threshold swaps
     - 4fd46b3
     - -0.04 after the route, +0.96 after one swap (flow's final report)
     - +0.96
     - 0 (+1.61 at FF)
     - 828, 14, 9, 0 markers in four passes
     - not read
     - no slew miss, both ports buffered
   * - lane-f12
     - ``trf_lane``
     - lane-er8's last database copied into the lane's results; final report, GDS, and the lane's views again
     - 4fd46b3
     - +0.96
     - +0.96
     - 0 (+1.61 at FF)
     - 0 router markers
     - not read
     - the lane's final stage, as a build from clean runs it
   * - lane-s8
     - ``trf_lane``
     - whole sign-off run on lane-f12 with ``--record``, -j 6
     - 4fd46b3
     - +0.96
     - 0
     - 0 (+2.83 at FF)
     - 0 router markers
     - not read
     - SIGNOFF FAIL on two pending rows that no miss was under (slew, port buffers)
   * - lane-s9
     - ``trf_lane``
     - lane-s8 again with those rows removed, ``--record``, -j 6
     - 4fd46b3
     - +0.96
     - 0
     - 0 (+2.83 at FF)
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF OPEN: 26 groups pass; open clocks (slew 99.0 ps at TT), goals; power 32.7 mW, IR VDD_RPL 0.41%, VSS 0.45%
   * - top-f11
     - ``trf_top``
     - final stage again on lane-f12's views and GDS (-o on top-route.done)
     - 4fd46b3
     - +25.2 (ECO's view, sign-off's SPEF)
     - 0
     - 32 endpoints mended with HB1xp67 and HB2xp67 (fast session)
     - 2021, 300, 267, 8, 0 markers
     - not read
     - as top-f10: 34 cells swapped, 32 added, the same M8 and M9 straps
   * - top-s15
     - ``trf_top``
     - whole sign-off run on top-f11 with ``--record``, own folder, -j 14, after lane-s9
     - f63b384
     - +24.4
     - 0
     - 0 (+1.7 at FF, repeat_data[82])
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF OPEN: 26 groups pass; open ir (VDD 1.33%, VSS 1.28%; VDD_RPL 0.57% passes), levels, goals; power 152.7 mW
   * - snap-p1
     - ``trf_top``
     - flow/top/clock_snap.tcl and a legalization on a copy of top-s15's layout, then sign-off's IR scripts of top-s15 by hand
     - dd1a7cb
     - not run
     - not run
     - not run
     - not run
     - not run
     - 1,112 of 1,122 strong clock buffers on stack pairs (mean move 1.59 um); VDD 1.11%, VSS 0.89% (not a sign-off run)
   * - top-c11
     - ``trf_top``
     - tree stage again with the strong clock buffers on stack pairs; its first global route stopped in pre_grt.tcl on the cut lane abstract (fixed in ab69571)
     - e48059f
     - not read
     - not read
     - repaired at the stage
     - not run
     - not read
     - 91 trunk delay buffers as before; 1,112 buffers moved and fixed
   * - top-r8
     - ``trf_top``
     - global and detailed route of top-c11, 14 threads
     - ab69571
     - not read
     - not read
     - not read
     - 0; detailed route 19,681, 2,831, 1,956, 44, 5, 5, 0 markers
     - not read
     - 9 min 36 s global, 1 h 12 min 40 s detailed, 22.0 GB
   * - top-f12
     - ``trf_top``
     - final stage of top-r8 on lane-f12's views and GDS
     - ab69571
     - +28.3 (ECO's view, sign-off's SPEF)
     - 0
     - 23 endpoints mended with delay cells (fast session)
     - 1,056, 273, 230, 10, 0 markers
     - not read
     - 28 cells swapped, 23 added, the same M8 and M9 straps; bump sources unchanged
   * - top-s16
     - ``trf_top``
     - whole sign-off run on top-f12 with ``--record``, own folder, -j 11, after lane-s9
     - ab69571
     - +24.3
     - 0
     - 0 (+5.0 at FF, beat_data[201] to repeat_data[201])
     - 0 router markers, DRC and LVS pass
     - not read
     - SIGNOFF FAIL: 26 groups pass, IR among them (VDD 1.11%, VSS 0.94%, VDD_RPL 0.57%); failed clocks (test clock slew 67.1 ps at 3 TAP flops, no pending row then); open levels, goals; power 152.6 mW
   * - top-s16c
     - ``trf_top``
     - clocks group alone on top-f12 with the test clock's slew row in signoff/pending, own folder, -j 8
     - ab69571
     - not run
     - not run
     - not run
     - not run
     - not run
     - see runs/top_signoff.rst
   * - slew-p1
     - ``trf_lane``
     - probe of lane-f12's database: the leaves that drive the register clock pins over 60 ps at TT in lane-s9
     - dd1a7cb
     - not run
     - not run
     - not run
     - not run
     - not run
     - all on the 7 of 265 register leaves that also carry the 13 SRAM clock pins
   * - lane-er9
     - ``trf_lane``
     - trial on a copy of lane-f12: the route ECO with a leaf buffer of their own for the SRAM clock pins, then one more round of threshold swaps, 4 threads
     - ab69571
     - +1.38
     - 0
     - 9 (worst -5.94 at u_tbuf_march/read_data[28])
     - 803, 9, 0 markers
     - not read
     - 7 buffers added; not applied to the lane
   * - tt-p1
     - ``trf_lane``
     - own STA probes (kit Liberty, flow netlist, SDC and SPEF): register clock-pin slew at TT on lane-f12 and lane-er9, hold at FF on lane-er9
     - ab69571
     - not run
     - not run
     - not run
     - not run
     - not run
     - worst 98.99 ps on lane-f12 (sign-off's figure and pin), 39.4 ps on lane-er9; lane-er9's hold misses at FF all at scan-in pins (six, -5.71 ps worst)
   * - checks-s16
     - die
     - own checks (``make own-checks CHECK_TOP_SIGNOFF=build/signoff/trf_top.s16``) on top-s16's and lane-s9's files
     - ab69571
     - +2.0 (flat, func SS)
     - 0 between registers
     - 0 between registers (+2.8 at func FF)
     - not run
     - lane 65.8%, top 26.6%
     - fail die insertion 627.5 ps, skew 133.3 ps, lanes' own insertion (315.1 to 318.0 ps), north strip, lane utilization; SLVT (22.1%, 16.7%, 21.4%) and flat timing pass
   * - lane-c3
     - ``trf_lane``
     - clock tree and repair, rebuilt from synthesis on a new machine, each SRAM on a leaf buffer of its own, chains by location
     - 88f6228
     - +0.02
     - 0
     - 9,327 endpoints at first (-75.5); over 10,000 buffers without passing -51.6 (shift paths)
     - not run
     - not read
     - stopped in hold repair
   * - lane-c4
     - ``trf_lane``
     - clock tree and repair as lane-c3, chains stitched again by clock leaf after the tree (run in a variant of its own, then taken as the lane's tree)
     - 88f6228
     - +1.33
     - 0
     - 1,470 endpoints at first (-56.8); 0 after 3,157 buffers (worst +10.0 with the 10 ps margin)
     - not run
     - 64.3%
     - 64,930 (flow metric)
   * - lane-g3
     - ``trf_lane``
     - global route and repair of lane-c4
     - 4ff89ea
     - +0.25
     - 0
     - 0 after 243 buffers
     - 0 on every layer (M2 54.5%, M3 56.5%, M4 27.1%, M5 14.1%)
     - 65.6%
     - 68,368
   * - tt-p2
     - ``trf_lane``
     - own STA probe: clock sink slews at TT on lane-c4 with placement estimates (clock wires on M5), not sign-off's extraction
     - 4ff89ea
     - not run
     - not run
     - not run
     - not run
     - not run
     - worst 39.9 ps at a tree dummy load, 31.8 ps at an SRAM clock pin, 31.0 ps at a flop
   * - top-c12
     - ``trf_top``
     - top rebuilt from synthesis against lane-c4's views; tree stage with the test clock's tree left out of the stack-pair move and a leaf buffer per SRAM
     - 4ff89ea
     - -35.5 (``scan_out[19]``, flow only)
     - -35.5
     - 972 endpoints at first; 0 after 1,478 buffers (worst +6.4)
     - not run
     - 80.1% with lanes (placement)
     - 50,467 placed; 1,083 of 1,092 strong clock buffers moved, 21 of the tck tree left
   * - tt-p3
     - ``trf_top``
     - own STA probe as tt-p2 on top-c12 (lane-c4's typical view)
     - 4ff89ea
     - not run
     - not run
     - not run
     - not run
     - not run
     - worst 57.0, 57.0 and 53.3 ps at u_tap/u_reset_sync (two flops) and u_tap/tdo, 78 um from their tck leaf buffers; every other clock sink 43.4 ps or less
   * - top-c13
     - ``trf_top``
     - tree stage as top-c12, and the tck leaves' sinks farther than 30 um from their driver on a copy of it (flow/top/post_cts.tcl)
     - 4ff89ea
     - -35.5 (``scan_out[19]``, flow only)
     - -35.5
     - 969 endpoints at first; 0 after 1,475 buffers (worst +6.4)
     - not run
     - 80.1% with lanes (placement)
     - 2 far-sink buffers for the three TAP flops; own TT probe: worst clock sink 43.4 ps (``u_lane3/clk``), the TAP flops under 27 ps
   * - top-gt2
     - ``trf_top``
     - global route trial of top-c13 in a variant of its own, on the lane's early abstract in place of the routed one (the lane was still routing), 4 threads
     - 69eb027
     - +3.7
     - 0
     - 0 (worst +8.4)
     - 0 on every layer (M2 21.0%, M3 17.4%, M4 20.5%, M5 8.4%, M6 14.2%, M7 1.1%); 22 minutes
     - not read
     - not used further
   * - checks-c13
     - ``trf_top``
     - own clock check (``scripts/checks/clock_tree.tcl``) on top-c13's tree with placement estimates and lane-c4's slow view
     - 69eb027
     - not run
     - not run
     - not run
     - not run
     - not run
     - top registers 523.0 to 586.9 ps (skew 63.9 ps), trunk to the farthest lane pin 260.5 ps; routed, top-f12 read 524.4 to 627.5 ps
   * - checks-c4
     - ``trf_lane``
     - own clock check on lane-c4's tree with placement estimates
     - 4ff89ea
     - not run
     - not run
     - not run
     - not run
     - not run
     - lane own insertion 320.7 ps (limit 250), registers and macros 344.7 to 396.0 ps from the clock edge, skew 51.3 ps
   * - lane-ct1
     - ``trf_lane``
     - tree trial in a variant of its own: lane-c4's placement with all 135 ICGx1 (R) swapped to ICGx4 (SL) before the tree, no repair; own clock check
     - 4ff89ea
     - not run
     - not run
     - not run
     - not run
     - not read
     - lane own insertion 298.7 ps (22.0 ps less than lane-c4), skew 50.5 ps; not applied
   * - lane-r4
     - ``trf_lane``
     - detailed route of lane-g3, 10 threads, beside the top's stages
     - 4ff89ea
     - not reached
     - not read
     - not read
     - 29,167, 4,591, 3,608, 266, 59, 36, 13 and 13 markers after passes 0 to 7 (38, 53, 50, 29, 12 and 20 minutes for passes 0 to 5; 25.9 GB peak); still routing when this record was written
     - not read
     - from lane-g3
   * - lane-p5
     - ``trf_lane``
     - synthesis and placement of the repaired lane RTL (early refill, early free of a waiting head word, give-back of the shared slot, port priority), 8 threads
     - 81df708
     - -86.0 (ideal clocks, ``extra_valid`` from ``field_q`` through the new span test and the read arbiter)
     - -12,414.6
     - not read
     - not run
     - 62%
     - stopped at its tree; the trace buffer address at -39.9
   * - lane-p6
     - ``trf_lane``
     - placement with the cross and end flags of each decode point in flops
     - 3ae5048
     - -32.9 (``read_q`` from ``fill_select`` through the give-back count)
     - -635.1
     - not read
     - not run
     - 62%
     - stopped at its tree
   * - lane-p7
     - ``trf_lane``
     - placement with the give-back judged from flops alone
     - af540cf
     - -7.5
     - -14.2
     - not read
     - not run
     - 62%
     - 67,586 cells at synthesis (11,978 um2); sign-off's early check on 3_place.odb passes (52,512 timed endpoints)
   * - lane-c5
     - ``trf_lane``
     - clock tree and repair of lane-p7, chains by clock leaf, a leaf buffer per SRAM
     - af540cf
     - +0.27 (362 endpoints at -85.0 before repair)
     - 0
     - 1,417 endpoints at first; 0 after 3,448 buffers (worst +10.0)
     - not run
     - 64%
     - 69,128; 4 chains of 3,137 flops; own clock check (checks-c5) lane own insertion 322.1 ps against 250 ps, skew 56.4 ps
   * - lane-g4
     - ``trf_lane``
     - global route and repair of lane-c5, 9 threads
     - af540cf
     - -21.3 (``u_rename/g_flags[4].u_gate/u_icg/SE``, ``scan_en`` into clock-gate test enables, the flow's own mode only)
     - -21.3 (3 endpoints)
     - 189 endpoints; 0 after 215 buffers
     - 0 on every layer (M2 56.2%, M3 54.2%, M4 27.8%, M5 12.1%)
     - 65%
     - 72,888
   * - top-c14
     - ``trf_top``
     - synthesis, placement and tree of the repaired top RTL against lane-c5's early views, 6 threads
     - 5a87d9f
     - not reached
     - not reached
     - not reached
     - not run
     - not read
     - stopped in the tree stage on ODB-0362: the scan stitch tried to remove trunk_late_4, a shared delay that fed no group (dont_touch)
   * - top-c15
     - ``trf_top``
     - tree stage with unused shared delays removed
     - 6d4bc25
     - +19.0
     - 0
     - 1,208 endpoints at first; 0 after 1,741 buffers (worst +3.7)
     - not run
     - 81% with lanes (placement)
     - 41,053 cells at synthesis; own clock check: top registers 534.2 to 635.3 ps (skew 101.1 ps), the latest the distributor's ``repeat_data``
   * - top-c16
     - ``trf_top``
     - tree stage with each clock gate moved beside its registers before the trunk (26 gates)
     - 2cad5f4
     - +16.5
     - 0
     - 979 endpoints at first; 0 after 1,228 buffers (worst +2.3)
     - not run
     - 81% with lanes (placement)
     - 53,159; own clock check: top registers 527.6 to 617.4 ps (skew 89.8 ps), trunk to the farthest lane pin 265.2 ps; 0 far-sink tck buffers, 2 SRAM leaf buffers
   * - lane-m5
     - ``trf_lane``
     - sign-off lock, design, bench, coverage and mutants on the repaired lane RTL (``make function-lane``), 5 threads
     - af540cf
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench 15 of 15, mutants 26 of 30 and 16 of 20 (pass), survivors 0, 8, 14, 21, 90, 95, 99 and 103; workload 994 records per 1,000 cycles
   * - top-cm3
     - ``trf_top``
     - sign-off lock, design, bench, coverage and mutants on the repaired RTL of both levels (``make function-top``), 3 threads
     - 1a8991c
     - not run
     - not run
     - not run
     - not run
     - not run
     - bench 16 of 16, mutants 27 of 30 and 14 of 20 (pass, the control limit is 70%), survivors 2, 5, 18, 92, 99, 100, 103, 104 and 109; workload 3,958 records per 1,000 cycles
   * - top-gt3
     - ``trf_top``
     - global route trial of top-c16 in a variant of its own, on lane-c5's early abstract (the lane was still routing), 4 threads
     - 2cad5f4
     - 0
     - 0
     - 21 endpoints; 0 after 21 buffers
     - 0 on every layer after extra iterations (M2 20.8%, M3 17.9%, M4 20.1%, M5 9.3%, M6 14.4%, M7 1.9%); 9 minutes
     - not read
     - not used further
   * - lane-r5
     - ``trf_lane``
     - detailed route of lane-g4, 9 threads, beside the top's stages and a CI run
     - af540cf
     - not reached
     - not read
     - not read
     - 30,028, 4,181, 2,971 and 7 markers after passes 0 to 3, then 7 through the seventh pass: M5 spacing between ``clk`` (double-spacing rule) and the port pins one track beside it, M4 spacing between leaf clock nets and the VDD_RPL straps
     - not read
     - stopped in its eighth pass; the cause is in the commit 822cb81
   * - lane-r6
     - ``trf_lane``
     - detailed route from lane-g4's global route with the tree's non-default rules taken off (flow/lane/pre_detail_route.tcl), 14 threads, run as ORFS's route steps by hand and its stamp refreshed, since the global route is the flow's own
     - af540cf
     - not read
     - not read
     - not read
     - 28,168, 3,454, 2,586, 88, 6, 5, 5 and 0 markers after passes 0 to 7 (25.7 minutes, 25.6 GB peak); 0 antenna violations
     - not read
     - 806,867 vias
   * - fourstate-n1
     - die
     - four-state netlist runs (``make fourstate-netlist``) on the synthesis netlists of both levels of the repaired RTL: reset, reset_idle, power, power_late and power_reset
     - ffabf6d
     - not run
     - not run
     - not run
     - not run
     - not run
     - every run passes, no top signal or register turns X (doc/power_intent.rst, Results)
   * - lane-f13
     - ``trf_lane``
     - final stage of lane-r6: final report, threshold-swap ECO, route ECO
     - af540cf
     - -36.2 with the flow's SPEF before the swaps (``scan_en`` into clock-gate test enables, flow mode)
     - not read
     - not read
     - not run
     - not read
     - stopped in the route ECO on DRT-1231 at ``u_decode/g_ctx[7].g_slot[1].slot_q[25]$_DFF_P_/SE``, which joined flow/lane/access_pins.txt
   * - lane-f14
     - ``trf_lane``
     - final stage again with the new access pin; the port-name step (flow/lane/port_names.tcl) run by hand after it, then the last report and GDS, and the stamp refreshed
     - af540cf
     - -39.5 (flow mode, ``u_rename/g_flags[14].u_gate/u_icg/SE``)
     - -192.9
     - not read
     - not run
     - 65.5% (13,531 um2 of cells and macros)
     - 72,891; route ECO clean after 9 passes; 28 and 15 threshold swaps, 2 port buffers; 1 net renamed (``scan_out[0]`` to ``port_left_0``)
   * - lane-s10
     - ``trf_lane``
     - ``signoff run`` on lane-f14, 11 threads (a first attempt before the port-name step was stopped by hand once structure failed on ``scan_out[0]`` with two drivers)
     - af540cf
     - -12.8 (func SS, 7 of 26,105 endpoints, ``u_decode/free_ctx[0]`` to ``u_decode/l4_bytes[82]``)
     - -41.4
     - +5.3
     - not run
     - not read
     - SIGNOFF FAIL: 25 groups pass (IR, DRC, LVS, routing, electrical, gatesim, mutants among them); clocks fail only because nothing fails under the clock slew pending row; slack fails; record fails on the figures that the repair moved; goal open
   * - top-g5
     - ``trf_top``
     - global route of top-c16 on lane-f14's routed abstract (``make top-groute``), 3 threads
     - af540cf
     - 0
     - 0
     - 21 endpoints; 0 after 21 buffers
     - 0 on every layer (M2 20.8%, M3 17.9%, M4 20.1%, M5 9.3%, M6 14.4%, M7 1.9%)
     - not read
     - the top's detailed route not started (it would outlast the session)
   * - lane-s11
     - ``trf_lane``
     - ``signoff run --record`` on lane-f14 with the clock slew row taken out of signoff/pending, 14 threads
     - af540cf
     - -12.8 (func SS, 7 endpoints, as lane-s10)
     - -41.4
     - +5.3
     - not run
     - 65.5%
     - SIGNOFF FAIL on slack alone: 26 groups pass, clock slew 46.2 ps at TT (``u_decode/g_ctx[7].pc_q[5]``; 99.0 ps in lane-s9), port skew 26.3 ps, power 33.2 mW; goal open; figures written to runs/signoff.csv

Utilization counts cells, taps and macros over the core. The top's figure
counts the four lane abstracts as macros. The lane's core is 98.5 x 202.0 um
and the top's 492.1 x 233.0 um (lane-p3 and top-p2).

The records of the runs that decided something are in lane_timing.rst,
top_clamp_enable.rst, top_global_route.rst, lane_clock_tree.rst,
top_clock_tree.rst, lane_route.rst, lane_signoff.rst, lane_eco.rst, top_route.rst, top_signoff.rst (top-gt1 among them) and top_eco.rst, and the floorplan check's run on a
damaged database in floorplan_check.rst. The placed pictures are
images/trf_lane_placed.png (lane-p3) and images/trf_top_placed.png (top-p2),
and the congestion map images/trf_top_congestion.png (top-g1). The pictures
after the clock tree are images/trf_lane_clock_tree.png (lane-c5) and
images/trf_top_clock_tree.png (top-c16, with the lanes as lane-c5's early
abstract).

lane-p4 to lane-r1 and top-p3 to top-r1 ran with 8 threads, two flows side
by side. The placed lane's own report of lane-p4 was lost when a later make
call cleaned the placement stage; its database had been copied into the tree
stage by then.

Sign-off's early checks (``signoff run --early``, ideal clocks, no
parasitics) were run on both trees' databases: lock, placement (taps),
exceptions, constrained and sdc passed at both levels (lane 52,256 timed
endpoints, top 40,807 with 10 exceptions). Sign-off's coverage check passed
at both levels (lane 99.6% of lines and 99.5% of branches, top 99.7% and
99.6%). The scan shift simulation passed on both trees' netlists
(tests/scan/README.rst).

GDS and whole sign-off runs after routing were made at both levels (lane-s5,
top-s8 and the rows after them). ``make signoff`` from a clean checkout has not
been run end to end.
