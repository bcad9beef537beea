Link credits between the distributor and the lanes (bench-b4, lane-b4)
=====================================================================

Two faults on the RTL of 44ca3ae
--------------------------------

1. The distributor slice spaced the flits of a context once eight had gone in
   a row, which for a lane that runs one context is always. Such a slice
   drained a beat every four cycles, 8 bytes a cycle, the whole need of a
   context of 8-byte records. The R channel's ready is the AND of the four
   slices' fill bounds, so once the memory sent a few beats of one lane close
   together, the whole R channel ran at that slice's spaced rate and the other
   lanes' beats waited behind it until their contexts ran dry.
2. A lane with two or more contexts still gave the trace-buffer port to a
   write whenever its input FIFO was full and a flit arrived. No context's
   run reached eight flits, so the slice never spaced them, and the decoder's
   reads were refused until its windows ran low.

Both come from one cause: the lane could not hold its link back, so the only
places to take a surplus of flits were the decoder's reads (fault 2) or a
fixed spacing in the top (fault 1).

The mend (39fe9a4)
------------------

- The lane's input FIFO has eight entries and returns a credit on the new
  output ``lk_credit`` as each entry leaves. The slice starts with eight
  credits and sends a flit only on one, so the FIFO never overflows and a
  full FIFO holds the link back. The credit loop is four cycles (send, slice
  link register, lane link register, FIFO, credit register), so the link
  still carries a flit in every cycle while the lane writes them.
- The spacing in the slice is gone. The slice's fill bound for
  ``axi_rready`` counts only the beats that the credits in hand are sure to
  take out of its FIFO within four cycles.
- Trace-buffer port: a write goes first while three or more contexts can
  decode (registered), since a read can then wait without a lost cycle; with
  two or more contexts running and the FIFO half full, a write takes every
  other turn; otherwise reads go first, so that a lone context gets every
  read it asks for.

Variants tried on scratch copies of the RTL
-------------------------------------------

Verilator builds of the block bench outside the repository, with a probe run
that measures one context per lane from 40% of each stream on a memory that
returns due beats of different IDs in random order. "Items" means the cases
of both faults (one context per lane at 7 and 8 bytes, latencies 100 and
480, with and without holds of one ID; two contexts on lane 1 at 6 bytes).
"Workload" is the top ``workload`` figure over ``+verilator+seed+1`` to
``6``.

.. list-table::
   :header-rows: 1

   * - Variant
     - Items
     - Workload, mean of six seeds
     - Lane bench
   * - RTL of 44ca3ae (spaced link)
     - one context per lane after a 30-cycle hold: 694 to 906
     - 3,942
     - all pass
   * - RTL before 44ca3ae
     - pass, but 958 with 6-byte records and repeated 60-cycle holds
     - 3,942
     - all pass
   * - credits, 4-entry FIFO, reads always first
     - after a hold: 835 to 921
     - 3,663 (default seed)
     - not run
   * - credits, 8-entry FIFO, reads always first
     - pass
     - 3,747
     - ``hold`` 780
   * - as above, a write every other turn while the FIFO is half full
     - not run
     - 3,884
     - not run
   * - as above, and a write first while two contexts can decode
     - pass
     - 3,951
     - ``single`` 975, ``mixed`` 991, ``hold`` 661
   * - as above, alternation only with two or more contexts running
     - ``top_pair`` 998 on one seed of the single run
     - 3,951
     - ``hold`` 661, the others pass
   * - **built: write first while three contexts can decode**
     - pass on every case tried
     - 3,888
     - ``hold`` 761 and 624

The slice's bound was also tried at a fixed two beats, as before the
credits: the workload reached 3,958 on three seeds and the other three
failed on a slice overflow, so the bound must follow the credits.

Results on 39fe9a4
------------------

- Block bench, twelve runs in a Verilator build outside sign-off: all pass.
  ``single`` now runs 54,863 cycles; ``top_pair`` and each context of
  ``top_interleave`` give 1,000. ``workload`` gives 3,756 with the default
  seed.
- The same bench on the RTL of 44ca3ae fails ``top_pair`` (999) and
  ``top_interleave`` (862 to 970); on the RTL before it, ``top_burst`` (947)
  and ``top_interleave`` (961 to 979).
- Lane bench: ``hold`` fails (context 11: 761 beside context 3, 624 beside
  the other 15); the other eleven pass, ``workload`` 992. Context 11 runs
  8-byte records, which alone fill the trace-buffer port, so every word that
  its neighbours write or read inside the measured cycles costs it a record.
  Before the credits, the lane wrote the neighbours' flits over the
  decoder's reads before the count began. The specification promises full
  rate with several contexts only below 8 bytes (Budgets).

Not done
--------

- Neither level has been laid out on this RTL yet. The lane flow (lane-f16)
  was started from synthesis; the top needs the lane's new abstract and a
  whole flow run, which did not fit in the time left.
- The top ``workload`` figure fell from about 3,942 to 3,888 (means of six
  seeds). On seeds 1 and 5 a lane of 16 contexts fills its FIFO while fewer
  than three of its contexts can decode; reads then take the port and the
  lane's held link drops ``axi_rready`` for all lanes.
