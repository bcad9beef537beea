Madrone-TRF protocol models
===========================

Two small Murphi models check the protocols that decide whether a trace reaches
a lane whole and only once. The credit link model follows messages between
the fetch engine, the AXI memory, the distributor, one lane and the power
sequencer. The fetch-state model follows the read-modify-write pipeline of the
fetch engine cycle by cycle. Both are checked with rumur, an explicit-state
model checker, and both hold only with the six design rules listed under
Design rules. Each rule is a constant in its model, and the check shows that
the model fails when you set it to 0.

Credit link model
-----------------

``model/murphi/credit_link.m`` holds one lane with two contexts at message
level. The fetch engine keeps for each context its state (idle, running,
stopping, or ended by power-off), its word credits, its count of outstanding
reads and the next block. It issues a one-block read only when the context has
four credits and the lanes are on. The AXI memory returns two beats per read,
in order for one ID and interleaved between IDs. Each beat becomes two flits on
an ordered channel that stands for the top's registers and the lane's input
FIFO. The ``ctl`` starts and stops travel on a channel of their own with their
own delay. The lane keeps per context a running flag and a count of held words.
It frees a word when the decoder consumes it, frees every held word at STOP,
and drops and frees the flits of a context that is not running. Each free
travels back as an ``lk_free`` message.

The power sequence runs drain, isolate, off, lane reset and release. The drain
can end at any time, which covers both idle lanes and the timeout. While the
lanes are isolated every ``lk_free`` is lost at the clamp. At off the lane
loses its state, and the fetch engine ends every context.

A message that its receiver does not expect stops the check with an error:
a START for a running lane context, a STOP for a stopped one, an R beat or a
credit for a context that has ended.

.. list-table:: Credit link sizes
   :header-rows: 1

   * - Quantity
     - Value
   * - Contexts
     - 2 (symmetric, reduced as a scalarset)
   * - Region per context
     - 2 blocks (8 words)
   * - Trace length
     - 3 blocks (12 flits)
   * - Reads in flight per context
     - 2
   * - Flit channel
     - 4 flits
   * - ``ctl`` channel
     - 2 messages (the parser waits while it is full)

Every flit carries its context, its position in the trace and the number of
STARTs of its context since its read was issued. The lane remembers the same
number from the START that it last received. The model checks these
properties:

.. list-table:: Credit link properties
   :header-rows: 1

   * - Property
     - Check
   * - Credits within the region
     - A credit return never takes a context above 8 credits
   * - Ownership
     - A flit never arrives at a running lane context that holds 8 words
   * - Data
     - A flit that a lane context writes belongs to a read issued after the
       START that the lane last received
   * - Order
     - A lane context writes the flits of its trace in order from position 0
   * - Credits conserved
     - While the lanes are on or draining, the credits of a running or
       stopping context plus its words in the memory, on the link, in the
       lane and on ``lk_free`` make 8. An idle context has nothing away, and
       an ended one has only its reads in the memory
   * - Progress
     - From every state, once the control stream ends, every stopping or
       ended context completes and the parser finishes its packet

Cover points show that the checked states include a STOP followed at once by
a START of the same context with reads in flight, a power-off with reads in
flight, isolation with flits on the link, a START that waits for reads cut off
by power-off, and a credit lost at the clamp.

Fetch-state model
-----------------

``model/murphi/fetch_rmw.m`` holds two contexts, one rule per clock cycle. The
single-port fetch-state memory serves one read or one write per cycle, and read
data comes the cycle after. Each entry holds the context's current address (in
blocks from the trace base) and its remaining length. The credits, the
outstanding count and the running and finished bits are flops.

In a cycle in which the read-modify-write register is empty and some running
context has four credits and blocks left, the scheduler reads that context's
entry. In the next cycle the write-back stores address + 64 and length - 1 and
presents the AR. An AR that finds ``axi_arready`` low waits in the AR register,
and a write-back waits while that register is full. A START is taken in any
cycle in which its context is complete. Its entry is written from the
descriptor no earlier than the next cycle. A STOP of a running context can
arrive in any cycle, and the model takes it at the end of that cycle, so an AR
presented in the cycle of the STOP comes before it. The environment returns
at most one word credit and completes at most one read per cycle.

The model checks these properties:

.. list-table:: Fetch-state properties
   :header-rows: 1

   * - Property
     - Check
   * - Exactly once, in order
     - Every AR of a context between a START and the next STOP asks for the
       next block of its trace, never beyond its end, and a finished context
       has asked for every block
   * - No request after STOP
     - No AR is presented for a context after the cycle of its STOP
   * - No lost write
     - A read-modify-write that read the entry before a START never writes
       that entry afterwards
   * - No early read
     - The scheduler never reads an entry that a pending START has yet to
       write
   * - No stale AR
     - An AR of an earlier START is never accepted after a new START of its
       context
   * - START latency
     - A START writes its entry at most one cycle after it could first do so
   * - Credits
     - Credits plus four per outstanding read never exceed 8
   * - Progress
     - Once the control stream ends, every running trace can be fetched to
       its end and every pending START can write its entry

Running the checks
------------------

The checks need rumur, which Debian ships as the package ``rumur``. Run them
from the top of the repository with ``make model``. The script
``model/murphi/check_models.sh`` generates each verifier, compiles it with
``cc -O2 -mcx16 -lpthread`` and runs it under a limit of five minutes. The
two models run with two threads. Each design rule is then set to 0 in a copy
of its model, which runs with one thread, so that the first counterexample is
always the same, and which must fail with the expected property. The script
prints one line per check, writes ``build/murphi/summary.txt`` and exits
non-zero when any check fails, times out or cannot be built. The logs, with
every counterexample trace, are left in ``build/murphi``.

Progress is checked with rumur's liveness properties, which ask that a good
state be reachable from every state. An end of the control stream can happen in
any state and stops all further packets, so progress is judged on runs without
new STARTs, STOPs or power packets. Without it a power-off would rescue any
stopped context. In the credit link model every transition without a packet
moves a read, a flit or a credit forward, so such runs always end, and progress
then holds on every such run, not only on some.

Results
-------

Run on the development machine with two threads:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - States
     - Time (s)
   * - ``credit_link``
     - no error
     - 8,012,656
     - 111 to 127
   * - ``fetch_rmw``
     - no error
     - 111,314
     - 18 to 20
   * - ``credit_link`` without each rule
     - expected failure
     - 434 to 1,373
     - below 1
   * - ``fetch_rmw`` without each rule
     - expected failure
     - 14 to 537
     - below 1

The credit link run uses about 640 MB of memory. About half of each run is the
liveness search.

Design rules
------------

Each rule below removes a counterexample that the models found in the design
as the interface document states it. Their wording is meant for the
specification, and each counterexample should be reproduced by the testbench
test named in the last column.

.. list-table::
   :header-rows: 1
   :widths: 14 40 30 16

   * - Constant
     - Rule
     - Counterexample without it
     - Test
   * - ``CTL_BEFORE_FLITS``
     - The top sends a lane its ``ctl`` starts and stops in the order in
       which the fetch engine takes them, and a context's start reaches the
       lane before the first flit of any read that the fetch engine issues
       after that START.
     - The first read after a START returns before the ``ctl`` start reaches
       the lane. The lane drops and frees flit 0 and then writes flit 1 as
       the head of the trace.
     - ``ctl_race``
   * - ``COUNT_READS_THROUGH_OFF``
     - Power-off keeps each lane context's count of outstanding reads. R
       beats of a context that power-off ended are discarded and still
       counted, and a START of that context waits until the count is zero.
     - The drain times out with a read outstanding, and off clears the
       count. After power-on the context counts as idle while its read is
       still in the memory system, and the read's beats would be taken as the
       head of the next trace under the same ARID.
     - ``power_slow_read``
   * - ``FLUSH_AT_OFF``
     - When the lanes are off, the top discards every flit and ``ctl``
       message that it still holds for them, so a lane leaves reset with
       nothing on its way to it.
     - A beat taken during the drain is still in the distributor slice at
       off. After release its flits reach the reset lane, which frees them
       as credits of a context that has ended. A ``ctl`` stop left in the
       same way reaches a lane context that is not running.
     - ``power_busy_link``
   * - ``WRITEBACK_CHECKS_RUNNING``
     - A read-modify-write whose context is stopped after its entry is read
       writes nothing and presents no AR.
     - The scheduler reads the entry of context 0 in the cycle in which its
       STOP arrives, and the AR goes out in the next cycle.
     - ``stop_rmw``
   * - ``START_BEFORE_PICK``
     - A START's entry write takes the fetch-state port ahead of the
       scheduler's read, and the scheduler never reads the entry of a context
       whose START has not written it yet.
     - In the cycle after a START the scheduler reads the old entry of the
       context, which is already running, and requests the previous trace's
       next block.
     - ``start_rmw``
   * - ``COUNT_AT_PRESENT``
     - A read counts as outstanding, and takes its four credits, from the
       cycle in which its AR is first presented, not from the AR handshake.
     - An AR waits for ``axi_arready`` while a STOP arrives. The context
       counts as complete, a new START is taken, and the old read is then
       accepted and counted against the new trace.
     - ``stop_ar_stall``

The tests belong to the top testbench:

* ``ctl_race``: answer the first read after a START at the lowest latency
  the memory model allows, and check at the lane ports that ``ctl_start``
  precedes the context's first flit.
* ``power_slow_read``: hold the R beats of one context beyond the drain
  timeout during a POWER_OFF, then power on and START that context with a new
  descriptor. The START must wait for the held read, and its data must not
  appear in the new records.
* ``power_busy_link``: send POWER_OFF right after a STOP while the
  distributor FIFO of that lane is full and the drain ends by timeout. After
  release no flit or ``ctl`` message may reach the lane before a START, and
  the restarted context must get exactly its region's credits.
* ``stop_rmw``: issue STOP in every cycle offset against the scheduler's read
  of the context's entry, and check that no AR for the context follows the
  STOP's cycle.
* ``start_rmw``: restart a context with a new descriptor while another
  context keeps the scheduler busy, and check that its first AR carries the
  new start address.
* ``stop_ar_stall``: hold ``axi_arready`` low across a STOP and a START of
  the same context, and check that the START waits for the held read.

Two further results need no rule. Credits that a lane returns while it is
isolated are lost at the clamp, and the model shows that this happens. It is
harmless because the fetch engine issues no read from the start of the drain
to off and ends every context at off. The order in which a write-back and a
START's entry write share the port is free, because a stopped read-modify-write
is dropped before a later START can take effect.

Decisions in the models
-----------------------

The interface document leaves some behaviour open, and the models settle it as
follows.

* A lane's stop sweep frees its held words in one step, and credit returns are
  counted per context rather than queued in order. The fetch engine does not
  depend on the order of returns.
* The drain end is free in time. This covers idle lanes, the timeout and any
  mixture of the two.
* The parser waits for the fetch engine while the ``ctl`` channel is full. In
  the fetch-state model it takes no new START while one is waiting for the
  port, and it can take a STOP at any time.
* The fetch-state scheduler chooses freely among eligible contexts. The safety
  checks therefore hold for every policy, and progress is shown for some
  schedule rather than for round robin.
* The first fix considered for the power-off counterexample made the drain
  wait for every outstanding read. It also removes the counterexample, but
  the rule above was kept because it leaves the drain bounded by its timeout.
* The first fix considered for the STOP counterexample was to count a read
  from the cycle its entry is read and let its AR go out after the STOP. A run
  of that variant passed every other check. It needs the specification to
  allow a read picked before a STOP to be issued after it, so the rule above
  was kept.

What the models leave out
-------------------------

Neither model has time in cycles beyond the fetch-state pipeline, so the
1,024-cycle drain timeout, the 16-cycle lane reset and the latency of each
path are not checked. The rules above do not depend on them. The credit link
model has no records, record credits, decoder or ``idle`` output, and a lane
consumes held words at any time. It has no control-stream reads, error
responses, block reset, memory test or TEST_MODE, and every region has the
same fixed size. A flit channel of 2 instead of 4 halves its run time if the
five-minute limit is ever reached.

The fetch-state model has no lanes and no data, and credits and read
completions come from its environment. It leaves out the descriptor memory's
port, DESC packets and the control stream's share of the read slots. Its
read-modify-write writes back in the cycle after the read, as the design
describes it. A pipeline in which the write-back lands several cycles after
the read, with the same context left out of the scheduler meanwhile, is not
covered.
