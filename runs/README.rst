Madrone-TRF runs
================

Every run below was made on this machine with OpenROAD-flow-scripts, 7 or 8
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

Utilization counts cells, taps and macros over the core. The top's figure
counts the four lane abstracts as macros. The lane's core is 98.5 x 202.0 um
and the top's 492.1 x 233.0 um (lane-p3 and top-p2).

The records of the runs that decided something are in lane_timing.rst,
top_clamp_enable.rst, top_global_route.rst and lane_clock_tree.rst, and the
floorplan check's run on a damaged database in floorplan_check.rst. The placed pictures are images/trf_lane_placed.png
(lane-p3) and images/trf_top_placed.png (top-p2), and the congestion map
images/trf_top_congestion.png (top-g1).

Not run yet: detailed routing, GDS and every sign-off check after
placement, at both levels. The clock trees were built with the stock
settings only.
