=========================================
COIBA-DHT engine: implementation plan
=========================================

1. Design
=========

COIBA-DHT is the hash-table engine of a NIC. It serves remote insert and
lookup operations on 2,048 buckets held in four bank partitions, with a
shared pool of 512 overflow buckets at the top level. The engine is built in
ASAP7 for 800 MHz (1.250 ns) at SS, 0.63 V and 100 C. The ports, packets and
registers are given in the interface specification. This document gives the
implementation: pipeline, units, partition interface, floorplan, clock tree,
power grid and scan.

2. Pipeline
===========

2.1 First-bucket path
---------------------

The cycles of a first-bucket operation without contention are listed below.
A response is presented in cycle 11 for a request accepted in cycle 1, which
leaves two cycles of the limit of 13 for wire stages.

=====  =====  ==============================================================
Cycle  Level  Stage
=====  =====  ==============================================================
1      top    request port register
2      top    decode, seed XOR and shift, hash partial products
3      top    hash carry-propagate add, bucket index
4      top    dispatch register toward the four partitions
5      bank   input register and queue (bypass when empty)
6      bank   issue, hazard check against the in-flight entries, SRAM
              address register
7      bank   SRAM read, read data register
8      bank   claim: forwarding, four key compares, free-slot select
9      bank   write-back, response register
10     top    response collection
11     top    response port register
=====  =====  ==============================================================

Every signal that crosses a partition boundary is launched by a register and
captured by a register. Flow control across a boundary uses credits or a
registered grant, so that no combinational path crosses it.

3. Partition interface
======================

3.1 Ports
---------

All four partitions share one netlist. ``bank_id`` is tied at the top, so
the same ports serve in every placement. The ports are listed below, by
interface.

==========================  =====  =====  ==========================================
Port                        Dir    Width  Function
==========================  =====  =====  ==========================================
``clk``                     in     1      core clock
``rst_n``                   in     1      reset from the top's reset stages
``bank_id``                 in     2      partition number, tied at the top
``req0_valid``              in     1      operation from dispatch, older of two
``req0_data``               in     104    operation (``bank_op_t``)
``req1_valid``              in     1      operation from dispatch, younger of two
``req1_data``               in     104    operation
``req_credit``              out    1      one input queue slot freed
``rsp_valid``               out    1      response to the collector
``rsp_data``                out    96     response packet
``rsp_credit``              in     1      one collector skid slot freed
``ring_out_valid``          out    1      operation to the next partition
``ring_out_data``           out    97     operation (``ring_op_t``)
``ring_out_credit``         in     1      one ring queue slot freed downstream
``ring_in_valid``           in     1      operation from the previous partition
``ring_in_data``            in     97     operation
``ring_in_credit``          out    1      one ring queue slot freed here
``pool_req_valid``          out    1      pool request
``pool_req_cmd``            out    2      read, write or allocate
``pool_req_addr``           out    9      pool bucket index
``pool_req_data``           out    256    bucket to write
``pool_req_grant``          in     1      the pool takes the request this cycle
``pool_rsp_valid``          in     2      read data valid, one bit per pool SRAM
``pool_rsp_bank``           in     4      partition of each read, two bits per SRAM
``pool_rsp_data``           in     512    read data, 256 bits per SRAM
``pool_rsp_alloc_valid``    in     1      allocation answer valid
``pool_rsp_alloc_bank``     in     2      partition of the allocation
``pool_rsp_alloc_ok``       in     1      a bucket was allocated
``pool_rsp_alloc_index``    in     9      index of the allocated bucket
``cfg_probe_limit``         in     4      PROBE_LIMIT register
``cfg_enable``              in     4      ENABLE register
``cfg_clear``               in     1      one-cycle pulse: empty the table
``cfg_idle``                out    1      no operation in progress in this partition
``cfg_sweeping``            out    1      the table is being emptied
``scan_en``                 in     1      scan shift enable
``scan_in``                 in     4      scan chain inputs
``scan_out``                out    4      scan chain outputs
==========================  =====  =====  ==========================================

3.2 Flow control
----------------

Dispatch keeps one credit counter per partition, set to the input queue depth
of 8 by reset, and sends an operation only against a credit. The partition
returns one credit on ``req_credit`` for each operation that leaves its queue.
``req0`` is older than ``req1`` when both are valid. The same scheme, with the
collector's four skid slots per partition and the downstream ring queue of
four, governs ``rsp`` and ``ring``. Every credit counter is reset together
with the register that it counts, and the top stays in reset longer than the
partitions (section 3.5), so no credit from before a reset is counted after
it.

A pool request stays in the partition's output register until
``pool_req_grant`` is 1. The pool takes the request at the end of that cycle,
and the partition presents its next request, or drops valid, from the next
cycle on. The pool grants each partition at most every other cycle, because
the grant is registered. Requests of one partition are taken in order, and a
read that follows a write to the same pool bucket returns the written data.
A write has no answer. Read data comes back once, on the bus of the SRAM that
holds the bucket (index bit 8), tagged with the partition number. An
allocation is answered on the allocation bus with a free index, or with
``ok`` at 0 when the pool is empty.

3.3 Partition pipeline rules
----------------------------

Each partition keeps ``INFLIGHT_ENTRIES`` in-flight bucket entries (default
4). An entry belongs to one bucket, holds its newest copy, counts the
operations pinned to it and tracks its pending write-back. The rules below
keep the bucket copies coherent and the ring, the pool and the pipeline free
of a cycle of waits.

1. A local insert, and every ring operation, allocates an entry at issue if
   its bucket has none. A local lookup whose bucket has no entry reads the
   SRAM without an entry.
2. An operation whose bucket has an entry at issue pins it, skips the SRAM
   read and takes the entry's copy at claim. It issues at least two cycles
   after the previous operation on that bucket, so one bucket sees a claim
   at most every other cycle.
3. An entry is freed only after its last write-back has landed in the SRAM
   and no operation is pinned to it.
4. One entry is kept for ring operations: a local operation may allocate an
   entry only while at least two are free.
5. A local operation issues only with a ``ring_tx`` slot and a response
   queue slot reserved. It releases the slot that it does not use at claim.
6. A ring operation issues only with a response queue slot reserved. It keeps
   the slot through any pool walk. Ring operations never re-enter the ring.
7. A ring operation walking the pool keeps its entry, which is marked as
   walking until the walk ends with its last pool write or its answer. A
   ring operation does not issue while an earlier ring operation on the same
   bucket has not finished its claim and any pool walk. Ring operations
   therefore reach each chain one at a time and in ring order.
8. Pool responses and then ring operations have priority at issue. A pool
   response is always accepted into the entry that waits for it.
9. When the head of the ring queue has waited 8 cycles for an entry, local
   issue stops until it has one.
10. Each partition has at most one outstanding pool request per walking
    entry, and a pool request queue as deep as the entry count, so a claim
    never waits for the pool port.

Rules 1 to 3 make every claim see the newest copy of its bucket. Rule 7
keeps two inserts that both reach the end of one chain from allocating two
buckets and losing one link. Rules 5 and 6 keep a claim from waiting for a
queue, and rule 9 keeps a stream of local updates that pin every entry from
starving the ring.

3.4 Barriers and the sweep
--------------------------

Decode holds a barrier (SEED or CLEAR write) and everything behind it in
acceptance order. A channel 0 operation in the same pair as a channel 1
barrier goes ahead. The barrier waits until the hash stages, dispatch, all
four partitions and the pool report idle, applies the write, pulses
``cfg_clear`` and clears the pool's free list, waits for the four sweeps to
finish, and then answers. The operations held behind it are hashed only
after the new seed is in place.

3.5 Reset
---------

``rst_n`` is registered at the top and stretched, so that any sample of 0
holds the top's own reset for at least 16 cycles. The partitions' reset is
driven from the stretched reset through one register at the top and one in
each partition. The top leaves reset four cycles after the partitions, so
every boundary register of a partition is cleared before the top samples it
again. After reset each partition empties its 512 buckets (256 cycles, both
sub-banks together), and the request channels stay not ready until all four
report that the sweep has ended.
