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
     - ``order`` run, pipeline model
   * - R2
     - Under a credit stall, channel 0 sends a younger insert of key K ahead
       of an older one on channel 1, and K ends with the older value. One
       channel can starve the other.
     - high
     - Both channels advance together through ingress, hash and dispatch.
       A stall on either holds both.
     - ``order`` run
   * - R3
     - With most buckets full, ring operations hold the reserved entry, ring
       queues fill and a local operation waits in claim for ``ring_tx``. All
       four partitions stop.
     - high
     - Slots for ``ring_tx`` and the response are reserved at issue. Ring and
       pool responses have priority. One entry is kept for the ring (plan
       3.3, rules 4 to 6 and 8).
     - ``overflow`` run, message and pipeline models
   * - R4
     - At two entries, local inserts to one bucket wait for the single free
       entry, so the hot-bucket interval is 3 or 4 cycles.
     - medium
     - Operations on one bucket share its entry, so the interval does not
       depend on the entry count.
     - ``hot_bucket`` run, ``make bench-entries``
   * - R5
     - A clear on channel 0 and an insert on channel 1 in one cycle: the
       insert completes and the sweep erases it. After a seed write an
       insert can be hashed with the old seed.
     - high
     - Clear and seed write are barriers in acceptance order. Operations
       held behind them are hashed after the sweep (plan 3.4).
     - ``barrier`` run
   * - R6
     - A reused pool bucket keeps slots from before a clear, which a lookup
       then finds.
     - medium
     - Allocation writes the whole bucket, one slot valid and the pointer
       invalid, and never reads it first.
     - ``pool`` run
   * - R7
     - Bus stage 4 said to miss the 625 ps output budget when the top's
       registers have 500 ps of clock latency.
     - none
     - No change. Port budgets count from the mean clock arrival, so the
       latency cancels. The slack is about +460 ps.
     - Flat timing of the first routed top (run engine_route_C with
       partition run bank_route_H, ``make own-checks``): the worst
       ``hif_tx_out`` path, from ``u_passthru/bus_out[263]``, meets setup
       by +152.0 ps at SS in the functional mode. That register's clock
       arrives at 512.9 ps, 2.6 ps ahead of the mean-arrival reference
       (515.5 ps).
       Run engine_route_E with bank_route_H3: the worst ``hif_tx_out``
       path, from ``u_passthru/bus_out[259]``, meets setup by +145.9 ps
       at SS.
       Run engine_route_I with bank_route_K (``make own-checks`` on the
       partial sign-off of I): the worst ``hif_tx_out`` path, from
       ``u_passthru/bus_out[270]``, meets setup by +97.4 ps at SS. The
       register's distance from the mean arrival was not read in this run.
       Run engine_route_J with bank_route_M (full sign-off of J): the
       worst ``hif_tx_out`` path, from ``u_passthru/bus_out[267]``, meets
       setup by +164.2 ps at SS. The sign-off's port skew check puts every
       one of the 943 port registers within 17.5 ps of the mean arrival
       at SS (worst ``u_ingress0/port_entry[79]``, 424.3 against
       441.8 ps; limit 62.5 ps).
   * - R8
     - Hold buffers on partition-to-top paths were not budgeted.
     - medium
     - Top registers that meet partition pins are balanced to the
       partitions' register latency. Pool read data is launched once per
       SRAM. Hold buffers are budgeted at 3% of a partition and 5% of the top.
     - Runs engine_route_C and bank_route_H, routed: hold buffers 7.55%
       of the partition's cell area, 4.64% of the top's, 6.95% of the
       whole (``make own-checks``, cell shares, limit under 8%). Flat
       timing at FF, functional mode, worst hold by class: ring 156.6 ps,
       partition to top 13.9 ps, top to partition 103.6 ps, top 6.1 ps,
       inputs 8.8 ps, outputs 31.7 ps; inside a partition -0.8 ps
       (``pool_req_valid`` into a scan input). The partition's own
       sign-off read hold -8.9 ps at FF (``rsp_credit``, 9 endpoints).
       Runs engine_route_E and bank_route_H3 (``make own-checks`` at
       commit 1c8507e): hold buffers 7.30% of the partition, 4.37% of the
       top, 6.70% of the whole; worst hold at FF by class: ring 159.2 ps,
       partition to top 0.3 ps, top to partition 137.3 ps, top 3.0 ps,
       inputs 1.4 ps, outputs 64.1 ps, inside a partition 6.6 ps. The
       budget of 3% in a partition is not met: the minimum input budget
       buys up to three hold buffers at the pool data inputs.
       Runs engine_route_G and bank_route_I (``make own-checks`` at
       commit a08134f): hold buffers 7.30% of the partition, 3.76% of the
       top, 6.55% of the whole; worst hold at FF by class: partition to
       top 7.4 ps, inside a partition 5.0 ps; every class meets hold.
       Runs engine_route_I and bank_route_K (partition input minimum
       +30 ps; ``make own-checks`` on I's partial sign-off): hold buffers
       3.35% of the partition, 4.57% of the top, 3.63% of the whole, so
       the budget of 3% in a partition is still missed, by 0.35 points;
       worst hold at FF by class: ring 55.4 ps, partition to top 2.7 ps,
       top to partition 35.9 ps, top 10.0 ps, inputs 2.7 ps, outputs
       57.1 ps, inside a partition 7.4 ps; every class meets hold.
       Runs engine_route_J and bank_route_M (``make own-checks`` on both
       full sign-offs): hold buffers 3.35% of the partition, 4.26% of the
       top, 3.56% of the whole, so the budget of 3% in a partition is
       still missed, by 0.35 points; worst hold at FF by class: ring
       57.7 ps, partition to top 14.5 ps, top to partition 43.4 ps, top
       9.3 ps, inputs 23.6 ps, outputs 40.4 ps, inside a partition 5.2 ps;
       every class meets hold.
       Runs engine_route_K and the rebuilt bank_route_M (``make
       own-checks`` in ``make signoff`` at commit 00cb358): hold buffers
       3.35% of the partition, 4.40% of the top, 3.59% of the whole;
       worst hold at FF by class, both modes: ring 53.3 ps, partition to
       top 4.2 ps, top to partition 33.6 ps, top 9.7 ps, inputs 20.4 ps,
       outputs 33.5 ps, inside a partition 5.2 ps; every class meets hold.
   * - R9
     - The top's cell estimate left out the pool's boundary registers.
     - medium
     - Pool requests wait in the partitions' output registers for a
       registered grant, and the collector keeps only skid registers.
     - first synthesis, cells by unit

3. Cases of the second review
=============================

The second review worked six cases through the plan. Each is listed below
with the fix that the plan now carries.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - Buckets b and b+1 are full and the pointer of b+1 is invalid. Two ring
       inserts with home b arrive back to back. The second claims from the
       shared entry before the first has linked its new pool bucket, also
       allocates, and one link overwrites the other.
     - high
     - A ring operation does not issue while an earlier ring operation on
       the same bucket has not finished its claim and pool walk, and one
       walker per partition serves walks in order (plan 3.3, rule 7).
     - ``overflow`` run, message and pipeline models
   * - S2
     - The top's drop analysis has no load for the four partitions, so it
       reports far less than the real drop.
     - medium
     - The top's analysis carries each partition's own power, SRAMs
       included (plan 7). Not built yet: the first top drop analysis must
       show the four partition loads.
     - first top IR run (not yet run)
   * - S3
     - A barrier on channel 1 and an insert on channel 0 in one cycle have
       two conflicting orders in the plan.
     - medium
     - The channel 0 operation takes effect before a channel 1 barrier. A
       channel 1 operation with a channel 0 barrier waits for it (interface
       5.2).
     - ``barrier`` run, both pairings
   * - S4
     - A ring operation issues without a response slot while the response
       port is stalled, and either loses its answer or waits in claim.
     - high
     - A ring operation reserves a response slot before it issues and keeps
       it through any pool walk (plan 3.3, rule 6).
     - ``overflow`` run, pipeline model
   * - S5
     - At two entries, continuous updates to two buckets keep both entries
       pinned, and a ring insert for a third bucket waits for ever.
     - medium
     - When the ring head has waited 8 cycles for an entry, local issue
       stops until it has one (plan 3.3, rule 9).
     - ``overflow`` run, deep pipeline model
   * - S6
     - A one-cycle reset clears the top before the partitions, so old
       responses and credits from the partitions enter the restarted top.
     - high
     - Any sample of 0 holds the top in reset for at least 16 cycles, and
       the top leaves reset four cycles after the partitions (plan 3.5).
     - ``reset`` run, one-cycle pulses in mid-traffic

4. Findings of the protocol models
==================================

With every rule of plan 3.3 in place, neither Murphi model finds an error.
Each rule, switched off alone, gives a counterexample (``make
model-faults``). The points that the models raised are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - An insert at the end of a chain that holds PROBE_LIMIT pool buckets
       allocates one more. A later lookup, limited to PROBE_LIMIT visits,
       answers MISS for a key that was answered STORED.
     - high
     - A new pool bucket counts as a visit, so an insert allocates only
       while the chain is shorter than PROBE_LIMIT (interface 4.3).
     - ``probe_limit`` run, message model
   * - M2
     - A ring lookup overtakes a ring insert of the same key that is still
       walking the pool, and answers MISS.
     - high
     - Rule 7 covers lookups as well as inserts.
     - ``overflow`` run, message model
   * - M3
     - Rule 2 and rule 8 conflict when a pool answer arrives for a bucket
       on which a local operation issued in the previous cycle.
     - medium
     - A pool answer is taken into its entry at once and issues from it
       under rule 2 (plan 3.3, rule 8).
     - ``overflow`` run, pipeline model
   * - M4
     - Freeing an entry at its claim rather than after its write leaves one
       cycle of margin in the model's timing; a longer write path to the
       SRAM would lose it.
     - low
     - No change. The entry is freed when its write enters the sub-bank's
       port register (rule 3), which the RTL keeps. The model does not
       catch the earlier release, so this rule rests on the bench.
     - ``order`` run

5. Findings of the testbench
============================

The testbench found one fault of the rules themselves, listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Local updates to buckets of one sub-bank issue every cycle while
       a ring insert for the same sub-bank waits. The ring head has a free
       entry, so the starvation count of rule 9 stays at zero, but the local
       write-backs hold the sub-bank port. The insert waited about 285
       cycles and would wait for as long as the stream lasts.
     - high
     - Rule 9 counts every cycle in which the ring head cannot issue.
     - ``ring_wait`` run

6. Findings of the implementation runs
======================================

The first runs of the partition through the clock tree and global routing
found the points below. Each changed the plan or the flow, and the run
records hold the figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - With one SRAM pair per sub-bank, each claim bit reads both
       sub-banks and each write data bit drives both, so about 768 wires
       run between the two channels. Nothing crosses the SRAM row
       horizontally on M1 to M5, and global routing overflowed 16,041
       times.
     - high
     - A pair holds the same half of the bucket in both sub-banks, so each
       bit stays in one channel (plan 5.2). The outline grew to 138.024 um
       and the channels to 16.8 um.
     - partition congestion study, partition routing run
   * - I2
     - The tree builder puts the SRAM clock pins on a macro tree of their
       own, which clocks them ahead of the registers and adds hold repair
       on every SRAM output.
     - medium
     - The SRAM clock pins are taken off the net before the tree is built
       and fed after it by one buffer per channel from the nearest leaf of
       the free-running register tree.
     - partition clock-tree run
   * - I3
     - A minimum input budget of -100 ps on about 900 partition inputs took
       6,392 hold buffers, 14% of the cell area, against the 8% limit.
     - high
     - The budget was -60 ps: 20 ps of tap spread and 5% OCV on about
       400 ps of unshared clock path at FF. It put about 400 ps of SS delay
       behind each pool response input, and top run engine_route_H missed
       setup there by up to 79.4 ps after its first detailed route, which
       delivered every input at least 45 ps after the mean at FF. The
       budget is now +30 ps, and the top repairs the rest of the boundary
       hold on its side (plan, section 6). Flat timing across both levels
       checks that it holds in all four placements.
     - partition clock-tree runs, flat timing; runs bank_route_K and
       engine_route_I
   * - I4
     - Clock and repair buffers that the tools drop over the SRAM row are
       legalized into the nearest row, which lies in the east column behind
       the SRAMs, so their wires cross the SRAM row where it has no
       horizontal track.
     - high
     - Every legalization first moves such cells straight down into the
       band below their channel. The claim region is removed after
       placement, and a blockage over the SRAM row keeps the tree builder
       out of it.
     - partition clock-tree and routing runs
