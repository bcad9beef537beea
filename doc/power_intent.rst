Madrone-TRF power intent
========================

The four lane partitions run on ``VDD_RPL``, which the package regulator
removes on request, and the rest of ``trf_top`` stays on ``VDD``. Both rails
are held at the same voltage. The power intent is written in UPF 2.1 in
``flow/upf/trf_top.upf``. No tool of the flow or of sign-off reads it yet, so
its names are checked against the RTL by the four-state checks below.

Domains and supplies
--------------------

.. list-table::
   :header-rows: 1

   * - Domain
     - Contents
     - Primary supply set
     - States
   * - ``PD_TOP``
     - ``trf_top`` and everything in it except the lanes
     - ``SS_VDD`` (``VDD``, ``VSS``)
     - ``RUN``
   * - ``PD_LANE``
     - ``u_lane0`` to ``u_lane3``
     - ``SS_RPL`` (``VDD_RPL``, ``VSS``)
     - ``RUN``, ``OFF``

.. list-table::
   :header-rows: 1

   * - Supply port and net
     - Voltage
     - Switched
   * - ``VDD``
     - 0.70 V
     - never
   * - ``VDD_RPL``
     - 0.70 V or off
     - by the package regulator, on ``pwr_off_req``
   * - ``VSS``
     - 0 V
     - never

The block has two states, ``LANES_ON`` and ``LANES_OFF``, and none with
``VDD`` off. No level shifters are needed, because the two rails
are at the same voltage in every state, and the UPF says so with a
``-no_shift`` strategy.

Isolation
---------

Every lane output passes an AND gate in the top before anything in
``PD_TOP`` sees it. The gates are written into the RTL as ``trf_iso_and``
instances (``AND2x2_ASAP7_75t_R`` cells on ``VDD``), a north and a south
group for each lane. Each group takes its enable from a register of its own,
a ``trf_iso_enable`` instance placed beside the group, so that the enable
does not cross the die in the cycle in which the clamped records must reach
the north ports.

.. list-table::
   :header-rows: 1

   * - Clamp group
     - Enable register
     - Bits
     - Lane outputs, highest bit first
   * - ``g_clamp[i].u_north``
     - ``g_clamp[i].u_north_enable``
     - 133
     - ``rec_valid``, ``rec_ctx``, ``rec_data``
   * - ``g_clamp[i].u_south``
     - ``g_clamp[i].u_south_enable``
     - 19
     - ``lk_credit``, ``lk_free_valid``, ``lk_free_ctx``, ``idle``,
       ``bist_done``, ``bist_fail``, ``scan_out``

The UPF has one isolation strategy for each of the eight groups, named
``iso_lane<i>_north`` and ``iso_lane<i>_south``. Each one lists the group's
lane ports with ``-elements``, names the group's register output (for
example ``g_clamp[0]/u_north_enable/enable``) as its isolation signal, and
names its clamp cells with ``-instance``, with ``-location parent`` and
``-clamp_value 0``, so that an implementation tool maps onto these cells and
inserts none of its own. The clamps close while the enable is low
(``-isolation_sense low``).

Every register loads the sequencer's ``u_power_seq/isolation_enable``, which
is ``(~isolate & block_rst_n) | test_mode``, and is cleared asynchronously by
the synchronized block reset. The clamps are therefore closed from the first
cycle of ``rst_n``, before any clock edge. In operation they follow the
sequencer one cycle late, which still closes them before ``pwr_off_req``
rises, and TEST_MODE opens them from the clock edge after it is set, as the
interface requires for scan.

Power sequence in the RTL
-------------------------

``trf_power_seq`` runs the sequence of the interface document (Power sequence)
in these phases. ``isolate``, ``request`` and ``lane_rst_n`` are its
registers. ``pwr_good`` is seen through a two-stage synchronizer.

.. list-table::
   :header-rows: 1

   * - Phase
     - Leaves when
     - Action on leaving
   * - ``RUN``
     - the parser takes POWER_OFF
     - fetch stops issuing reads (``draining``)
   * - ``DRAIN``
     - no read outstanding, distributor empty and every lane idle for 8
       cycles in a row, or 1,024 cycles
     - ``isolate`` set, clamps closed
   * - ``ISOLATE``
     - 2 cycles
     - ``request`` set, ``pwr_off_req`` rises
   * - ``REQUEST``
     - ``pwr_good`` seen low
     - ``lane_rst_n`` cleared, lanes off
   * - ``OFF``
     - the parser takes POWER_ON, or at once when ``request`` is clear
     - ``request`` cleared, ``pwr_off_req`` falls
   * - ``WAKE``
     - ``pwr_good`` seen high and the post-reset interval over
     -
   * - ``HOLD``
     - 16 cycles
     - ``lane_rst_n`` set
   * - ``RELEASE``
     - 1 cycle
     - ``isolate`` cleared, clamps open

A ``pwr_good`` seen low in ``RUN``, ``HOLD`` or ``RELEASE`` sets ``isolate``
and clears ``lane_rst_n`` at once. ``RUN`` then spends one cycle in ``OFF``
without a request, so that every context ends, or goes to ``ISOLATE`` when the
parser takes POWER_OFF in the same cycle. ``HOLD`` and ``RELEASE`` return to
``WAKE``. In ``DRAIN`` a low ``pwr_good`` ends the drain at once.

A block reset puts the sequencer in ``WAKE`` with ``isolate`` set and the
lanes in reset, so every start-up runs the power-on half. The eight settled
cycles in ``DRAIN`` cover a flit that is still in the link or in the lane's
input register, which the lane's ``idle`` output does not show yet.

Four-state checks
-----------------

The four-state checks simulate ``trf_top`` in Icarus Verilog with every flop
and memory starting at X, and switch ``VDD_RPL`` off and on through the
sequencer's handshake. You run them on the RTL with::

    make fourstate-rtl

and on the top's gate-level netlist with::

    make fourstate-netlist

The targets call ``tests/fourstate/run.sh`` and
``tests/fourstate/run_netlist.sh``. Both need Icarus Verilog, gcc and
tclsh, and the netlist run also needs Yosys with ``read_slang`` and
``$FLOW_HOME``. Each builds a small VPI library of probes
(``tests/fourstate/trf_fourstate_vpi.c``) and the testbench
``trf_top_fourstate_tb``, prints the progress of each run, ends with PASS or
FAIL and exits with 0 only on PASS. Scratch files go to ``build/fourstate/``
and ``build/fourstate_netlist/``.

Netlist runs
~~~~~~~~~~~~

The netlist script takes the first of these views that exists. Options
override the choice, and ``FOURSTATE_NETLIST_ARGS`` passes them through
``make``.

.. list-table::
   :header-rows: 1

   * - Part
     - Views, in order
     - Option
   * - Top
     - ``6_final.v``, then ``1_2_yosys.v`` of the flow's ``trf_top``, then a
       stand-in that the script synthesizes itself
     - ``--top FILE``
   * - Lanes
     - ``6_final.v``, then ``1_2_yosys.v`` of the flow's ``trf_lane``, then
       the lane RTL
     - ``--lane FILE``, ``--lane rtl``, ``--lane-rtl DIR``
   * - Runs
     - ``reset``, ``power`` and ``power_late``
     - ``--runs 'reset power'``

``--require-flow`` makes the script fail, instead of falling back, when
either flow netlist is missing. The stand-in top is made by
``tests/fourstate/synth_top.tcl`` in ``build/fourstate_netlist/`` from the
top's RTL with the lane as a black box (``read_slang``, the LVT, RVT and SLVT
libraries at SS, the flow's list of cells not to use) and is made again
whenever the RTL changes. The lane is a black box in the top netlist, so
each ``u_lane<i>`` instance is filled with the lane netlist or the lane RTL.
The lane netlist is preferred, because RTL ``if`` and ``case`` statements
turn X into a branch and hide most of what an unknown lane state does after
power-up. From floorplan on the netlists hold scan flops (``SDFH``) in place
of the plain flops, and the testbench holds ``scan_en`` and ``scan_in`` at 0
throughout.

The cells are simulated with the kit's behavioural models from
``$FLOW_HOME/platforms/asap7/verilog/stdcell``, copied at run time to
``build/fourstate_netlist/cells/`` with two edits:

- The output buffer of every flop and latch gets a 10 ps delay. The models
  have zero delay, and a clock gate or clock buffer delays the clock of the
  flops behind it by a few delta steps, so without the delay those flops can
  capture data launched at the same clock edge.
- The kit ships models for RVT cells only, so every other threshold voltage
  that the netlists use is modelled by renamed RVT copies, as the cells
  differ only in timing.

The script checks that every cell in the netlists has a model before it
compiles. In a netlist the lane's flops are set to X by toggling the
notifier of each kit flop, which the model answers with X, and the register
scan covers the outputs of every kit flop outside the lanes.

Testbench and runs
~~~~~~~~~~~~~~~~~~

The testbench first holds ``trst_n`` low for 3 ``tck`` cycles, so that
CTRL_BASE is 0 before the block leaves reset, and then pulses ``rst_n`` low
for exactly 4 ``clk`` cycles. Its memory answers every read after 24 cycles,
each timing pipeline returns a credit 6 cycles after the record (60 cycles in
``power_late``), and the regulator follows ``pwr_off_req`` after 40 cycles
(off) or 60 cycles (on).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Fails when
   * - ``upf`` (RTL only)
     - Reads the UPF with a stub for each command and resolves every design
       name in it. Then drives random values on every lane output and forces
       the eight group enables apart in ten passes (one group closed in each
       of the first eight, all closed, all open), holds the sequencer's enable
       open, and compares each listed clamp cell with its lane port or with
       the clamp value, under the enable that its strategy names
     - an unknown command or option, a name missing from the design, an
       isolation signal that reads X, a clamp listed twice, a port that is not
       an element of its strategy, a lane output bit without a clamp, or a
       clamp that reads a value other than its port (open) or 0 (closed)
   * - ``reset``
     - Runs ``top_power`` from power-up for 3,000 cycles (RTL) or 1,500
       cycles (netlist) and reads IDCODE through ``tdo``
     - ``axi_arvalid``, ``axi_rready``, ``rec_valid``, ``pwr_off_req`` or
       ``scan_out`` is X or Z in any cycle from the first clock edge in reset,
       ``tdo`` is X or Z after ``trst_n``, a handshake output is not 0 in
       reset, or an address, ID or record is unknown while its valid is 1
   * - ``power``
     - Runs ``top_power`` until every restarted context has emitted its whole
       stream again (at most 30,000 cycles). From the cycle after
       ``pwr_off_req`` is seen high until ``pwr_good`` is seen high again,
       every output of every lane is forced to X. When ``pwr_good`` returns,
       every variable and memory word inside the lanes is set to X. The drain
       ends on idle lanes
     - any failure of ``reset``, a record that differs from the reference
       model's expected records, a stream that does not run again in full, a
       record without a credit, or any top output, clamp output or register
       outside the lanes that turns X after it was known. The run stops early
       after 1,000 errors
   * - ``power_late``
     - ``power`` with credits returned after 60 cycles, so that records wait
       at zero credit, the drain ends on its 1,024-cycle limit and credits
       return while the lanes are off
     - as ``power``
   * - ``reset_idle``
     - ``reset`` with ``tck`` stopped and ``trst_n`` low from power-up for
       3,000 cycles, then ``tck`` started and IDCODE read
     - any failure of ``reset``, or a first control-stream read that is not
       at address 0
   * - ``power_reset``
     - ``power`` with ``rst_n`` low for 4 cycles, 4 cycles after the first
       ``pwr_off_req`` rises, and a regulator that finishes every removal
       that it has begun
     - as ``power``

The design review findings L1, L3 and L5 are covered as follows.

.. list-table::
   :header-rows: 1

   * - Finding
     - What the runs show
     - Not shown
   * - L1
     - In ``power_late`` 50 credits return while ``VDD_RPL`` is off. The
       counters in the top keep them, no counter turns X, and the restarted
       contexts present no record without a credit
     - credits returned while the lanes are held in reset after power-on
   * - L3
     - The drain ends on idle lanes in ``power`` (276 cycles in the RTL) and
       on its limit in ``power_late`` with records held at zero credit. The
       clamped ``idle`` outputs are X while the rail is off and nothing in the
       top turns X
     - a partial record left in the trace buffer at the drain
   * - L5
     - With a lane netlist, every lane flop and memory word is X at start-up
       and after the rail returns, and the records after power-up match the
       reference model. A lane whose clock-gate enables had the reset removed
       fails ``reset`` (see below)
     - With the lane RTL the same change passes, so only runs with a lane
       netlist cover L5

Results
-------

The figures below are from the runs of this revision (run fourstate-n1 for
the netlists). ``run.sh`` and ``run_netlist.sh`` compile ``rtl/`` unchanged.

.. list-table::
   :header-rows: 1

   * - Run
     - View
     - Result
     - Figures
   * - ``upf``
     - RTL
     - pass
     - 1,256 names, 8 strategies, 604 clamp cells, 0 faults in 10 passes
   * - ``reset``
     - RTL
     - pass
     - 3,000 cycles, 465 reads, 4,478 records, 0 errors
   * - ``reset_idle``
     - RTL
     - pass
     - 3,900 cycles, 465 reads, 4,764 records, first control-stream read at
       address 0 with ``tck`` stopped, 0 errors
   * - ``power``
     - RTL
     - pass
     - 3,328 cycles, 4,764 records, rail off at cycle 1,990, 471 top
       registers watched, none turns X
   * - ``power_late``
     - RTL
     - pass
     - 6,275 cycles, 3,781 records, rail off at cycle 2,746, 49 credits
       returned while off, none turns X
   * - ``power_reset``
     - RTL
     - pass
     - 5,260 cycles, 7,146 records, two power cycles (rail off at cycles
       1,990 and 3,922), none turns X
   * - ``reset``
     - netlists
     - pass
     - 1,500 cycles, 139 reads, 796 records, 0 errors
   * - ``reset_idle``
     - netlists
     - pass
     - 2,400 cycles, 281 reads, 2,482 records, 0 errors
   * - ``power``
     - netlists
     - pass
     - 3,328 cycles, 4,764 records, rail off at cycle 1,990, 9,345 top
       registers watched, 13,718 variables and memory words set to X in each
       lane, none turns X
   * - ``power_late``
     - netlists
     - pass
     - 6,275 cycles, 3,781 records, rail off at cycle 2,746, 49 credits
       returned while off, none turns X
   * - ``power_reset``
     - netlists
     - pass
     - 5,260 cycles, 7,146 records, two power cycles (rail off at cycles
       1,990 and 3,922), none turns X

The netlist runs above used the flow's synthesis netlists of both levels of
the repaired RTL, with the lanes as the lane netlist. The same five runs
pass on the routed ``6_final.v`` netlists of the repaired RTL, top-f14 with
lane-f15 (``make fourstate-netlist FOURSTATE_NETLIST_ARGS=--require-flow``,
run fourstate-n3), with the cycles, reads and records of the synthesis
netlist runs above; in ``power`` 9,347 top registers were watched and
13,714 variables and memory words set to X in each lane, and none turned X.
fourstate-n2 passed them on top-f13, the top before its last ECO. The RTL before its
repairs was also run on the routed ``6_final.v`` netlists of run top-f1 (top)
and lane-f1 (lane), with their scan flops, clock gates and clock trees
(``make fourstate-netlist FOURSTATE_NETLIST_ARGS=--require-flow``, run
fourstate-f1), without ``reset_idle`` and ``power_reset``, which did not exist
then:

.. list-table::
   :header-rows: 1

   * - Run
     - View
     - Result
     - Figures
   * - ``reset``
     - routed netlists
     - pass
     - 1,500 cycles, 148 reads, 867 records, 0 errors
   * - ``power``
     - routed netlists
     - pass
     - 3,324 cycles, 4,764 records, rail off at cycle 1,980, 9,313 top
       registers watched, 13,650 variables and memory words set to X in each
       lane, none turns X
   * - ``power_late``
     - routed netlists
     - pass
     - 6,257 cycles, 3,780 records, 50 credits returned while off, none
       turns X

.. list-table::
   :header-rows: 1

   * - Part
     - Netlist
     - sha256, first 12 digits
   * - Top, synthesis (fourstate-n1)
     - ``build/flow/results/asap7/trf_top/base/1_2_yosys.v``
     - ``6e9874a3d15b``
   * - Lane, synthesis (fourstate-n1)
     - ``build/flow/results/asap7/trf_lane/base/1_2_yosys.v``
     - ``3fab70eb89df``
   * - Top, routed (top-f1)
     - ``build/flow/results/asap7/trf_top/base/6_final.v``
     - ``fbc273c3f63c``
   * - Lane, routed (lane-f1)
     - ``build/flow/results/asap7/trf_lane/base/6_final.v``
     - ``5106098b2384``
   * - Top, routed (top-f14, fourstate-n3)
     - ``build/flow/results/asap7/trf_top/base/6_final.v``
     - ``79492777244c``
   * - Lane, routed (lane-f15, fourstate-n3)
     - ``build/flow/results/asap7/trf_lane/base/6_final.v``
     - ``a4880368d6db``

The routed lane of these runs is lane-f1, before the lane's ECO.

The records, the reads and the cycles at which the rail goes off are the same
in the RTL and the netlist runs. In the RTL the drain of ``power`` lasts 276
cycles and ends on idle lanes, and that of ``power_late`` lasts its full 1,024
cycles. The netlist runs take 13 minutes on two threads and the RTL runs 2
minutes. Before the flow's netlists existed, the stand-in top with the lane
RTL passed ``reset`` and ``power`` with the same figures. With the kit's
models unchanged (no 10 ps delay), ``power`` on the synthesis netlists passes
as well, so the delay has only been needed in principle so far.

Each check was made to fail on a changed input, with ``FOURSTATE_UPF=FILE
FOURSTATE_TESTS=upf tests/fourstate/run.sh`` for a UPF copy and the
``--top`` and ``--lane`` options for a netlist copy. The copies are scratch
files in ``build/``.

.. list-table::
   :header-rows: 1

   * - Changed input
     - Run
     - Result
   * - The previous UPF, one strategy with ``u_power_seq/isolation_enable``
     - ``upf``
     - fail, 580 errors (the clamps close where the named enable is open)
   * - Every strategy names the north group's enable
     - ``upf``
     - fail, 65 errors on the south clamps
   * - The enable register misspelt (``u_north_enabl``)
     - ``upf``
     - fail, 80 errors (8 names not in the design in each pass)
   * - ``rec_ctx`` at offset 129 in the clamp map
     - ``upf``
     - fail, 110 errors (a cell listed twice and clamps that differ from
       their ports)
   * - Stand-in top with the lane 0 north clamps tied open
     - ``reset``, ``power``
     - fail, ``rec_valid is 000x`` in reset from cycle 62, and the lane 0
       credit counters turn X at cycle 1,981
   * - Stand-in top with the lane 2 south clamps tied open
     - ``power``
     - fail, 45 signals turn X from cycle 1,981, first the lane 2 slice's
       status registers, then fetch and test control
   * - Lane netlist synthesized with the same settings from a copy of the lane
       RTL without ``!rst_n`` in its 11 clock-gate enables
     - ``reset``
     - fail, 1,781 errors, ``rec_valid is xxxx`` from cycle 143. The same
       synthesis of the unchanged lane passes
   * - The same change in the lane RTL
     - ``power``, ``power_late``, RTL
     - pass, not caught
   * - A top netlist with a cell that has no model
     - netlist
     - fail before compiling (``no models for FOOx1_ASAP7_75t_L``)
