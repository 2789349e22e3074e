==================================
COIBA-DHT engine: design review
==================================

1. Scope
========

The plan was reviewed against the requirements before any design work, by
working concrete cases through it. A second review of the plan added six
cases. The Murphi models of the protocol added their own findings. Each row
below gives the failing case, its severity, the fix (or the reason for none)
and the testbench run or implementation run that covers it. Bench runs are
named by their plusargs.

2. Findings of the first review
===============================

The findings of the first review are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Insert B issues while insert A's write-back is still in flight, reads
       the stale bucket and overwrites A's slot. A lookup two cycles behind an
       insert of the same key answers MISS.
     - high
     - Entries per bucket. An operation that finds its bucket's entry pins it
       and takes the entry's copy. An entry is freed only after its write
       has landed and no pin remains (plan 3.3, rules 1 to 3).
     - RUN_R1
   * - R2
     - Under a credit stall, channel 0 sends a younger insert of key K ahead
       of an older one on channel 1, and K ends with the older value. One
       channel can starve the other.
     - high
     - Both channels advance together through ingress, hash and dispatch.
       A stall on either holds both.
     - RUN_R2
   * - R3
     - With most buckets full, ring operations hold the reserved entry, ring
       queues fill and a local operation waits in claim for ``ring_tx``. All
       four partitions stop.
     - high
     - Slots for ``ring_tx`` and the response are reserved at issue. Ring and
       pool responses have priority. One entry is kept for the ring (plan
       3.3, rules 4 to 6 and 8).
     - RUN_R3, pipeline model
   * - R4
     - At two entries, local inserts to one bucket wait for the single free
       entry, so the hot-bucket interval is 3 or 4 cycles.
     - medium
     - Operations on one bucket share its entry, so the interval does not
       depend on the entry count.
     - RUN_HOT, ``make bench-entries``
   * - R5
     - A clear on channel 0 and an insert on channel 1 in one cycle: the
       insert completes and the sweep erases it. After a seed write an
       insert can be hashed with the old seed.
     - high
     - Clear and seed write are barriers in acceptance order. Operations
       held behind them are hashed after the sweep (plan 3.4).
     - RUN_R5
   * - R6
     - A reused pool bucket keeps slots from before a clear, which a lookup
       then finds.
     - medium
     - Allocation writes the whole bucket, one slot valid and the pointer
       invalid, and never reads it first.
     - RUN_R6
   * - R7
     - Bus stage 4 said to miss the 625 ps output budget when the top's
       registers have 500 ps of clock latency.
     - none
     - No change. Port budgets count from the mean clock arrival, so the
       latency cancels. The slack is about +460 ps.
     - first routed top (not yet run)
   * - R8
     - Hold buffers on partition-to-top paths were not budgeted.
     - medium
     - Top registers that meet partition pins are balanced to the
       partitions' register latency. Pool read data is launched once per
       SRAM. Hold buffers are budgeted at 3% of a partition and 5% of the top.
     - first clock-tree run of each level (not yet run)
   * - R9
     - The top's cell estimate left out the pool's boundary registers.
     - medium
     - Pool requests wait in the partitions' output registers for a
       registered grant, and the collector keeps only skid registers.
     - first synthesis, cells by unit
