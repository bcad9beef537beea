Madrone-TRF floorplan
=====================

Data flows south to north in each lane and west to east in the top. The top
has a west column for the AXI4 port, fetch, parser, distributor, test access
port and memory test, four lanes in a row east of it, a south strip that
carries the R bus and the lane links under the lanes, and a north strip with
the record clamps and credit counters above them. The floorplan scripts
(``flow/lane/floorplan.tcl`` and ``flow/top/floorplan.tcl``) derive every size
below from the synthesized netlist and the lane abstract, so you get the
figures of your own run in the floorplan log, each on a line that starts with
``floorplan:``.

Lane partition
--------------

The lane has two macro columns with a logic column between them. Every
fakeram pin lies on the macro's west edge on M4, so the west column is
mirrored (MY) and the east column is not (R0), and every pin edge faces the
centre. M5 runs over the macros, so vertical wires cross them freely. Every
macro stands upright, because a register file turned by 90 degrees has its
M4 rails parallel to the M5 straps, and many of them are then left without a
via.

.. list-table::
   :header-rows: 1

   * - Column
     - South to north
   * - West, flush with the core edge
     - Trace buffer (``fakeram_256x128``) in the southwest corner, next to the
       link pins, then one rename macro and one output-queue macro
   * - Centre
     - Link input, trace-buffer control, decoder, rename logic, annotation,
       output-queue control and the output register under the record pins
   * - East, flush with the core edge
     - Three rename macros above a 10 um link channel, then the other
       output-queue macro

The output-queue macros sit under a 4 um band for the output register, next
to the record pins. The macros are told apart by instance name: the output
queue's contain ``queue``.

Every macro has a keep-out of 1 um on each side (``MACRO_ROWS_HALO_X`` and
``_Y``), in which the rows are cut. The rows are otherwise flush with the
macros, so the taps reach every row.

Lane size
~~~~~~~~~

The core holds the synthesized cells at 53% of the area that the macros and
their halos leave free. Its height follows from an aspect of 2.05 (tall),
unless a macro column needs more. The first synthesis of the lane gave these
figures.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 8,529 um\ :sup:`2`
   * - Trace buffer with halo, 18.72 x 86.0 um
     - 1,610 um\ :sup:`2`
   * - Six register files with halos, 10.36 x 35.6 um each
     - 2,213 um\ :sup:`2`
   * - Core, 8,529 / 0.53 + 3,823
     - 19,916 um\ :sup:`2`
   * - Lowest core: west column 84 + 2 + 2 x 35.6 + 4, east column 4 + 4 x 35.6 + 10
     - 161.2 um, 156.4 um
   * - Narrowest core: 16.72 + 8.36 + 2 + 40 (181 north pins at 0.192 um)
     - 67.1 um
   * - Core, square root of 19,916 x 2.05 high
     - 98.6 x 202.1 um
   * - Die, with a 1 um margin
     - 100.6 x 204.1 um

The cell area is 1.8 times the 4,600 um\ :sup:`2` that an outline of 78 x 160
um holds, so the lane and the top are larger than first planned.

Lane pins
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Layer
   * - South, over the centre column
     - ``lk_*``, ``lk_free_*``, ``ctl_*``, ``bist_*``, ``scan_*``, ``idle``,
       ``rst_n``
     - M5
   * - South, middle of the edge
     - ``clk``
     - M5
   * - North, over the centre column
     - ``rec_*``, ``crd_count``
     - M5
   * - Block pins
     - ``VDD_RPL``, ``VSS``
     - M6

Boundary budgets
~~~~~~~~~~~~~~~~

The lane's port budgets come from the top's registers and wires. Every lane
input leaves a top register in a strip next to the lane. Every lane output but
the records enters a top register through a clamp in the south strip. The
records leave the lane's north register and cross a north-strip clamp to the
top's port, whose budget is 450 ps. All budgets count from the mean clock
arrival at the registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Budget (max)
     - Made of
   * - ``rst_n``, ``lk_*`` in, ``ctl_*``, ``bist_start``, ``crd_count``
     - input 200 ps
     - top clock-to-output 50 ps, strip wire and repeater 50 ps, skew 100 ps
   * - ``lk_free_*``, ``idle``, ``bist_done``, ``bist_fail``
     - output 200 ps
     - clamp 20 ps, wire 50 ps, setup 30 ps, skew 100 ps
   * - ``rec_*``
     - output 550 ps
     - the top's 450 ps, then 100 ps for the clamp, the strip wire and the
       port's buffer
   * - ``scan_*``
     - 40% of the period
     - shift paths only

The minimum delays are 0, which leaves the hold margin inside the lane.

Top level
---------

.. list-table::
   :header-rows: 1

   * - Region
     - Size
     - Contents
   * - West column
     - 50 um wide, full height
     - AXI4 pins on the west edge, R register, fetch engine, parser,
       distributor, both ``fakeram7_64x256`` at mid height against the
       column's east side (R0, pins facing west), test access port, memory
       test and power sequencer at the south end
   * - Lanes
     - four in a row, 8 um channels
     - one ``trf_lane`` each, R0 (lanes 1 and 3 may be mirrored)
   * - South strip
     - 21 um
     - R bus and its repeater, distributor slices, link registers, status
       clamps, lane reset and control registers, clock trunk
   * - North strip
     - 8 um
     - record clamps, record credit counters and ``crd_count`` registers

The south strip is sized from its east-west wires, which run on M4 and M6,
since no top wire may cross a lane east to west. For the same reason the
channels east of each lane are soft placement blockages: a top cell there
could reach the rest of the top only across a lane.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - R bus: data, ID, response and last
     - 266 wires
   * - Link spread under one lane: ``lk_valid``, ``lk_ctx``, ``lk_data``
     - 133 wires
   * - Control and status of the three lanes further east, 43 each
     - 129 wires
   * - Tracks at 70% use: 0.7 x (1 / 0.048 + 1 / 0.064)
     - 25.5 per um
   * - Strip height, 528 / 25.5 rounded up
     - 21 um

.. list-table::
   :header-rows: 1

   * - Outline
     - Value
   * - Core width: 50 + 8 + 4 x 100.6 + 3 x 8 + 8
     - 492.3 um
   * - Core height: 21 + 204.1 + 8
     - 233.1 um
   * - Die, with a 1 um margin
     - 494.3 x 235.1 um (2.1:1)

Pins: ``axi_*`` are on the west edge. Each lane's ``rec_*`` and ``crd_*``
bits are on the north edge over that lane's own record pins, and its four
scan chains are on the south edge under its own scan pins. The power
handshake, the test access port, ``scan_en``, ``rst_n`` and the top's four
chains are on the south edge under the column, and ``clk`` is 2 um from the
southwest corner.

Power grid
----------

The lane grid has M1 and M2 rails, M5 straps (0.12 um at a 5.4 um pitch) and
M6 straps (0.288 um at 5.4 um), with its block pins on M6. The macros' M4
rails are joined to the M5 straps that cross them.

The top grid has M1 and M2 rails in the top's rows and M7 straps of 0.544 um
at 5.4 um. Over the lanes the M7 straps carry ``VDD_RPL`` and ``VSS`` onto the
lanes' M6 pins, and elsewhere ``VDD`` and ``VSS``. M8 runs east to west with
straps of 1.6 um. Over the lanes each 19.2 um pitch holds two ``VDD_RPL``
straps and one ``VDD`` through-strap, each next to a ``VSS`` strap, and each
strip has its own ``VDD`` and ``VSS`` pairs. M9 runs north to south with
straps of 1.6 um at 12.8 um, ``VDD_RPL`` and ``VSS`` over the lanes and
``VDD`` and ``VSS`` elsewhere. The M6 to M7 vias take a cut pitch of 78 nm
and the M8 to M9 vias one of 114 nm.

The grid that pdngen builds leaves the strips and the west column short of
metal. Over the lanes, M9 carries only ``VDD_RPL`` and ``VSS`` and ends at
the lanes' edges, so the north strip's ``VDD`` and ``VSS`` pair is fed only
along its own M8 from the west column. In the column, the M8 tracks that
carry ``VDD_RPL`` over the lanes are empty. The top's last flow step
(``flow/top/grid_eco.tcl``) therefore adds supply metal to the routed
database. It places one ``VDD`` and one ``VSS`` strap on M9 in the free part
of each 12.8 um pitch over the lanes (6.4 and 9.6 um east of each
``VDD_RPL`` strap), running from the south strip to the north strip with a
via at every M8 strap of the same net. The column's 12.8 um M9 pitch has
the same free half, and gets a ``VDD`` and a ``VSS`` strap there too. The
step also fills the column's empty M8 tracks with ``VDD``, joined to the
column's M7 and M9 straps. No signal is routed on M8 or M9, so the step
changes no signal wire.

The routed lane's abstract describes each of its M6 supply pin straps as 19
abutting rectangles, cut halfway between the lane's M5 straps of the same
net, so that their union is the strap itself (``flow/common/abstract.tcl``).
Sign-off's power grid analysis gives a block's pin one terminal at the
centre of each rectangle and draws the block's current there: with one
rectangle a strap, all of a lane's current left the top's grid at the
middle of each 98.5 um strap and ran along 49 um of a 0.288 um strap on M6,
which read 2.23% on ``VDD_RPL`` (top-s13). In the lane the current leaves
each M6 strap at every M5 strap that crosses it, 5.4 um apart, and each
piece's terminal now lies on one such crossing. The probe that cut the
pins this way on top-s13's layout (seg-p1) read 0.59% on ``VDD_RPL`` and
left ``VDD`` and ``VSS`` as they were. The lane's own drop, from its pins to
its cells, is the lane run's figure. The early views, from which the top's
grid is built, keep whole straps; the lane's layout is not changed.

The top's M7 straps come in ``VDD`` and ``VSS`` pairs about 1 um apart, one
pair every 5.4 um, and each strap has a via stack on every rail of its net
that it crosses. A cell between two pairs draws its current along up to
2.7 um of 18 nm rail, and the strong clock buffers (BUFx12, BUFx24 and the
trunk's INVx13; those of the functional clock draw about 10 to 30 uW each
at the workload) drew the top's worst
``VDD`` and ``VSS`` drops there: 1.33% and 1.28% in top-s15, all at or
beside such buffers. The top's tree stage therefore moves each strong
buffer on a clock net, after the tree is built and before its timing
repair, to the nearest row and site whose two rails both have a stack of
their net within 0.8 um of the buffer's middle, one buffer to a stack, and
fixes it there (``flow/top/clock_snap.tcl``, sourced by
``flow/top/post_cts.tcl``). On top-s15's layout this moved 1,112 of 1,122
buffers by 1.6 um on average and read 1.11% on ``VDD`` and 0.89% on
``VSS`` with sign-off's own analysis script (probe snap-p1); eight of the
ten left in place climb the channels between the lanes, whose rows have no
stack pair near them. The top's first sign-off run with the move (top-s16)
read 1.11% on ``VDD`` and 0.94% on ``VSS``. The move takes the test
clock's buffers too, which draw under 1 uW each; three far sinks of one
long ``tck`` leaf then read 67.1 ps of clock slew against 60 ps at TT
(56.4 ps before). The move therefore leaves the test clock's tree (every
buffer and inverter reached from the ``tck`` port) where the tree builder
put it. Its three sinks by the south end of the west column, the TAP's
reset synchronizer and ``tdo`` flop, hang on leaves whose buffers stand
78 um north by the rest of the TAP, so the tree stage gives each tck leaf's
sinks farther than 30 um from its driver a copy of that driver at their
middle (``flow/top/post_cts.tcl``; our own probe with placement estimates,
top-c13, then read under 27 ps there). No top has been routed and signed
off with these changes yet.

Bumps
~~~~~

The bumps sit at a 50 um pitch over the outline, ``VSS`` alternating with
power. A power bump over a lane carries ``VDD_RPL``, and any other carries
``VDD``; a power bump over a lane's edge whose pad meets no ``VDD_RPL``
strap carries ``VDD`` (two pads 1.7 um inside lane 2's east edge on the
credit RTL's 505.6 x 240.9 um die, bumps-c1). Sign-off takes each bump as
feed points on the M9 straps of its net under a 16 um pad, so no pad cell is
placed. ``scripts/bumps.py`` chooses the row offset that keeps every pad off
the lanes' edges and the column offset that puts the columns deepest inside
the lanes, and prints the ``[power]`` sources for the sign-off configuration
from the final DEF, whose straps include those of the grid step. The sources
are pasted into ``signoff/trf_top.toml``, and ``make check-bumps``, which
``make signoff`` runs before the top's sign-off, fails when they differ from
the final DEF's:

.. code-block:: sh

   make top-bumps
   make check-bumps

Scan
----

``flow/common/scan_swap.tcl`` runs after the floorplan and swaps every
``DFFHQN`` for the ``SDFH`` of its drive and threshold, with ``SE`` on
``scan_en``. ``SDFH`` has only ``QN`` and inverts the selected input, so the
function is kept while ``scan_en`` is 0, and the chains will invert. ``SI`` is
tied to the flop's own output until the chains are stitched (four a lane and
four in the top, none across rails). The flops that stay off the chains are
listed as name patterns in ``flow/common/unscanned.tcl``. Synthesis must not
map flops to ``DFFHQx4``, which has no scan twin, so the flow puts it on the
don't-use list.

Checking a floorplan
--------------------

``scripts/check_floorplan.tcl`` reads a placed database and fails on any of
these: a ``MAX_ROUTING_LAYER`` other than the locked ``top_layer``, signal
pins above it or supply shapes above ``top_supply_layer``, a utilization of
the free area above ``PLACE_DENSITY``, a row or cell in a macro's halo, a
macro outside its region or in the wrong orientation, a pin on the wrong edge
(at the top, also a record pin outside its lane's span), and a ``DFFHQN`` that
is neither swapped nor listed as unscanned. ``PLACE_DENSITY`` is 0.62, the
53% of the floorplan with room for taps, tie cells and timing repair.

.. code-block:: sh

   FLOORPLAN_DB=build/flow/results/asap7/trf_lane/base/3_place.odb \
       openroad -exit -no_splash scripts/check_floorplan.tcl

Running the flow
----------------

``flow/flow.mk`` runs ORFS with ``WORK_HOME=build/flow``. A stage runs again
when the content of its inputs changes (RTL, constraints, settings, scripts),
never because of a date. Each target builds what it needs first.

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - ``lane-synth``, ``lane-floorplan``, ``lane-place``
     - the lane through placement, with scan flops swapped at the floorplan
       and the four chains stitched by location after global placement
   * - ``lane-cts``
     - the lane's clock tree, the chains stitched again by clock leaf, and
       the repair after it
   * - ``lane-route``, ``lane-final``
     - the routed lane, its final report and SPEF, the timing ECO and the GDS
   * - ``lane-views-early``
     - the lane's LEF and Liberty views from its tree, in ``early/``
   * - ``lane-abstract``
     - the routed lane's LEF and its slow, fast and typical Liberty views
   * - ``top-synth``, ``top-place``, ``top-cts``, ``top-route``
     - the top against the lane's early views, with its own four chains,
       stitched again by clock leaf after the tree
   * - ``top-final``
     - the top's final report, the timing ECO on the routed lane's views,
       and the GDS with the lanes merged
   * - ``handoff``
     - GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in
       ``build/handoff``

Every timing view is written one corner a session, without port drivers.
With several corners loaded, the fast view would get the slow clock-to-output
and hide hold misses at the top. Views written before the lane's tree would
put the load of every lane flop on the lane's clock pin, and the top's tree
builder would pad the top's registers to match it. The top is built on the
views from the lane's tree, so that it can be routed while the lane routes.
Their clock latency differs from the routed lane's by some tens of ps, so
the top's ECO and final report read the routed lane's views.

A rebuild from an empty build/ runs the lane's synthesis, floorplan and
placement in about 35 minutes at 8 threads, its tree stage in about 15 and
its global route with repair in about 12 (lane-c4, lane-g3). The lane's
detailed route took 3 h 21 min on 10 threads in lane-r3, the top's route 1 h
25 min on 14 threads in top-r8, and its final stage 65 minutes in top-f12;
the lane's final stage routes once more. The top's route waits for the
routed lane's abstract, so the whole chain to both sign-off runs is longer
than one working session of eight hours on this machine, and a session that
starts from an empty build/ cannot end with both levels signed off.

Both trees are estimated with the clock wires on M5 (19 ohm/um, against the
platform's 51) and built from SLVT ``BUFx12``, and the top's global route
keeps clock nets on M5 to M7 for the same reason. The SRAM clock pins are
taken off the clock nets before the tree, because the tree builder would
otherwise give the SRAMs a macro tree of their own, clocked earlier than the
flops. After the tree, each SRAM gets a leaf buffer of its own: a copy of the
driver of the nearest register leaf, fed from that driver's input net and
placed beside the macro's clock pins (``flow/common/post_cts.tcl``), ahead
of the stage's timing repair. Hung straight on the nearest leaf, as in every
routed lane up to lane-f12, the macro pins' load and the wire into the macro
column slowed that leaf's flops to 99.0 ps of clock slew at TT (lane-s9)
against the limit of 60 ps; a copy of lane-f12 given such buffers by a route
ECO (lane-er9) read 39.4 ps at worst with our own TT probe. No lane has been
routed and signed off with the buffers built in the tree stage yet.

The timing ECO (``flow/common/eco.tcl``) reads the routed database with its
extracted parasitics, repairs setup and then hold with 5 ps of margin, and
routes again only the nets of new, moved or resized cells.

``lane-report`` and ``top-report`` print the cells, the threshold-voltage
share, setup at SS and hold at FF, and run the floorplan check, and
``lane-picture`` and ``top-picture`` write a placement picture next to the
database.
