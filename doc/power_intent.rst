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
instances (``AND2x2_ASAP7_75t_R`` cells on ``VDD``), two for each lane. The
UPF strategy ``iso_lane_outputs`` describes them with ``-location parent``,
``-clamp_value 0`` and ``-instance``, so that an implementation tool maps onto
these cells and inserts none of its own.

.. list-table::
   :header-rows: 1

   * - Clamp instance
     - Bits
     - Lane outputs, highest bit first
   * - ``g_clamp[i].u_north``
     - 133
     - ``rec_valid``, ``rec_ctx``, ``rec_data``
   * - ``g_clamp[i].u_south``
     - 18
     - ``lk_free_valid``, ``lk_free_ctx``, ``idle``, ``bist_done``,
       ``bist_fail``, ``scan_out``

The enable of every clamp is the net ``u_power_seq/isolation_enable``, and the
clamps close while it is low (``-isolation_sense low``). The sequencer drives
it as ``(~isolate & block_rst_n) | test_mode``. The clamps are therefore
closed from the first cycle of ``rst_n``, before any clock edge, and TEST_MODE
opens them whatever the sequencer state, as the interface requires for scan.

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
     - the parser takes POWER_ON
     - ``request`` cleared, ``pwr_off_req`` falls
   * - ``WAKE``
     - ``pwr_good`` seen high
     -
   * - ``HOLD``
     - 16 cycles
     - ``lane_rst_n`` set
   * - ``RELEASE``
     - 1 cycle
     - ``isolate`` cleared, clamps open

A block reset puts the sequencer in ``WAKE`` with ``isolate`` set and the
lanes in reset, so every start-up runs the power-on half. The eight settled
cycles in ``DRAIN`` cover a flit that is still in the link or in the lane's
input register, which the lane's ``idle`` output does not show yet.

Four-state checks
-----------------

You run the checks on the RTL with::

    tests/fourstate/run.sh

and on gate-level netlists of the top and the lane with::

    tests/fourstate/run.sh TOP_NETLIST.v LANE_NETLIST.v

The script needs Icarus Verilog, gcc and tclsh. It builds a small VPI library
(``tests/fourstate/trf_fourstate_vpi.c``) and the testbench
``trf_top_fourstate_tb``, prints the progress of each run and ends with PASS
or FAIL. It exits with 0 only on PASS. Scratch files go to
``build/fourstate/``. The netlists are simulated with the kit's behavioural
cell models from ``$FLOW_HOME/platforms/asap7/verilog/stdcell``. The kit has
models for RVT cells only, so the script makes renamed copies of them for any
other threshold voltage that the netlists use.

Every flop and memory of the design starts at X. The testbench first holds
``trst_n`` low for 3 ``tck`` cycles, so that CTRL_BASE is 0 before the block
leaves reset, and then pulses ``rst_n`` low for exactly 4 ``clk`` cycles. Its
memory answers every read after 24 cycles, each timing pipeline returns a
credit 6 cycles after the record, and the regulator follows ``pwr_off_req``
after 40 cycles (off) or 60 cycles (on).

.. list-table::
   :header-rows: 1

   * - Run
     - What it does
     - Fails when
   * - ``upf`` (RTL only)
     - Reads the UPF with a stub for each command and resolves every design
       name in it. Then drives random values on every lane output, forces the
       clamp enable open eight times and closed twice, and compares each
       listed clamp cell with its lane port or with the clamp value
     - an unknown command or option, a name missing from the design, a clamp
       listed twice, a lane output bit without a clamp, or a clamp that reads
       a value other than its port (open) or 0 (closed)
   * - ``reset``
     - Runs 3,000 cycles of ``top_power`` from power-up and reads IDCODE
       through ``tdo``
     - ``axi_arvalid``, ``axi_rready``, ``rec_valid``, ``pwr_off_req`` or
       ``scan_out`` is X or Z in any cycle from the first clock edge in reset,
       ``tdo`` is X or Z after ``trst_n``, a handshake output is not 0 in
       reset, or an address, ID or record is unknown while its valid is 1
   * - ``power``
     - Runs ``top_power`` until every restarted context has emitted its whole
       stream again (at most 30,000 cycles). From the cycle after
       ``pwr_off_req`` is seen high until ``pwr_good`` is seen high again,
       every output of every lane is forced to X. When ``pwr_good`` returns,
       every variable and memory word inside the lanes is set to X
     - any failure of ``reset``, a record that breaks the prefix rule of the
       test cases, a stream that does not run again in full, a record without
       a credit, or any top output, clamp output or register outside the lanes
       that turns X after it was known

In a netlist the lanes' flops are set to X by toggling the notifier of each
kit flop, which the cell model answers with X. The register scan there covers
the outputs of every kit flop outside the lanes.

Results
-------

``rtl/`` does not compile with Icarus Verilog 13 at present. Three lane
constructs are refused: a genvar compared with a variable in a port
connection (``trf_lane_input``, ``trf_lane_decode``) and a packed array
indexed by two variables (``trf_lane_rename``). The RTL figures below come
from a copy of ``rtl/`` in which only those three lines are rewritten in an
equivalent form.

.. list-table::
   :header-rows: 1

   * - Run
     - View
     - Result
     - Figures
   * - ``upf``
     - RTL
     - pass
     - 1,213 names, 604 clamp cells, 0 faults in 10 passes
   * - ``reset``
     - RTL
     - pass
     - 3,000 cycles, 465 reads, 4,497 records, 0 errors
   * - ``power``
     - RTL
     - fail
     - 3,324 cycles, one power cycle, 4,764 records (8 streams run twice in
       full), 462 top registers watched, 4 signals turn X
   * - ``reset``, ``power``
     - netlists
     - not run
     - due with the first netlists

The four signals of the failing ``power`` run are these.

.. list-table::
   :header-rows: 1

   * - Signal
     - Cycle
     - Cause
   * - ``u_fetch.ar_entry``, ``axi_araddr``
     - 1,096, rail on
     - The AR queue loads ``fstate_rdata`` whenever it is empty, also when no
       read is filled, so an unwritten fetch-state word reaches the register
       and ``axi_araddr`` while ``axi_arvalid`` is 0
   * - ``rec_ctx``, ``rec_data``
     - 2,338, after power-on
     - The lane's north registers ``rec_ctx`` and ``rec_data`` have no reset,
       so after the rail returns they are X until the lane's first record and
       pass the open clamps while ``rec_valid`` is 0

Removing the clamps during the off period (the enable forced to 1 in a scratch
copy of the testbench) makes ``power`` fail with ``rec_valid is xxxx`` from
the first off cycle and 36 signals that turn X. A scratch copy of the UPF with
one clamp offset and the enable misnamed makes ``upf`` fail with 114 errors,
and a wrong sense or clamp value fails it as well.
