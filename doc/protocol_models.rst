======================================
COIBA-DHT engine: protocol models
======================================

1. Models
=========

The insert, probe and overflow protocol is checked by two Murphi models,
which rumur translates to C and checks by explicit state enumeration. The
message model (``model/murphi/dht_messages.m``) holds two partitions, the ring
between them and the overflow pool, and checks what the partitions exchange.
The pipeline model (``model/murphi/dht_pipeline.m``) holds one partition's
issue, claim and write-back pipeline cycle by cycle, and checks the rules of
section 3.3 of the implementation plan. Both run at the smallest sizes at
which requests collide.

``make model`` translates each model, compiles it with ``-O2 -mcx16``, and
runs the checker with 4 threads and a time-out of 300 s. The pipeline model
runs twice, once at the sizes of section 3.1 and once, as
``dht_pipeline_deep``, with four response slots, two ``ring_tx`` slots and
no liveness property. The target fails when rumur is missing, when a model
reports an error or a deadlock, and on a time-out. ``make model-faults``
switches off one protocol rule or one drain at a time, as listed in section
4, and fails unless every such model reports an error. Neither target runs
in CI.

2. Message model
================

2.1 Contents
------------

Partition 0 holds bucket A and partition 1 holds bucket B. B is the probe
bucket of A, and A that of B, over two ring queues of depth one. A ring
operation that finds its probe bucket full without its key walks the chain
headed by that bucket with pool reads. An insert that reaches the end of the
chain allocates a pool bucket, writes it whole and then links it. The pool serves one request register per partition, in
any grant order between the partitions and in order within one, and holds a
free bitmap. The clear barrier waits for every earlier operation, empties
both buckets and the free bitmap, and leaves pool contents as they were. A
freshly allocated pool bucket is marked unknown until it is written.

A local operation claims its home bucket in one step, with a ring slot
reserved before it issues. A ring operation claims its probe bucket in one
step and, when it must walk, keeps a walker (the entry marked as walking)
until its last pool write is queued. Each answer is compared with a
reference map of keys at the moment the operation takes effect.

The sizes at which the model runs are listed below.

=============================  =====  ======================================
Size                           Model  Engine
=============================  =====  ======================================
Partitions                     2      4
Slots per bucket               1      4
Pool buckets                   2      512
Ring queue depth               1      4
Walkers per partition          2      ``INFLIGHT_ENTRIES``
PROBE_LIMIT                    1, 2   0 to 15
Requested keys                 3      any
Operations per run             3      any
Values                         2      2^27
=============================  =====  ======================================

Keys 0 and 1 have bucket A as their home and key 2 bucket B. Five start
states place the collisions within three operations: an empty table, both
buckets full with filler keys, both full with one full pool bucket on the
chain of B (at PROBE_LIMIT 2 and at 1), and both full with one pool bucket
left, the other held by a partition outside the model.

2.2 Properties
--------------

The model checks the properties below. An unexpected message (a pool answer
with no walker waiting for it, read data for another bucket, a second
request into a full register) fails an assertion.

===========  ===============================================================
Property     Check
===========  ===============================================================
Ownership    a pool bucket is read and written only by the partition that
             allocated it, never read before it is written, and linked from
             at most one pointer; a pointer is never linked twice
Data         HIT returns the value of the latest insert of the key; MISS
             only for a key never stored; STORED only for a new key and
             UPDATED only for a stored one; no key is reachable twice; in a
             quiet state the reachable table equals the reference map and
             every allocated bucket is linked exactly once
Order        an operation takes effect only after every earlier operation
             on its key
Deadlock     a state with no enabled rule is an error unless every
             operation has been answered
===========  ===============================================================

Every rule except the final idle rule moves the state forward, so the state
graph has no cycle. A state from which an operation can never finish would
therefore end in a stuck state, which the checker reports.

2.3 What it leaves out
----------------------

The model leaves out the partition pipeline (section 3 covers it), the
dispatch of two channels, the hash, more than one bucket per partition,
responses as messages, configuration writes other than the clear, the seed
barrier, counters and reset. PROBE_LIMIT and ENABLE are fixed during a run.
An earlier version of the model, with four operations per run, without
the barrier and with the first three start states, gave 13,265,609 states
in 173 s and no error. Four operations with the barrier and all five start
states were not run, because that figure already uses more than half of the
five-minute budget, so the model runs with three operations.

3. Pipeline model
=================

3.1 Contents
------------

The model holds the issue register, the read data register, the claim stage
and the write-back register, with two in-flight entries and three buckets.
Local operations go to buckets 0 and 1 and ring operations to buckets 1 and
2, so that both meet on bucket 1. Bucket contents are reduced to one flag
per copy (SRAM word, read data, entry copy, pending write-back) that is set
when the copy is the newest. Claim outcomes (change the bucket, answer, send
onward over the ring or into the pool) are chosen freely in every cycle,
because they depend on the contents that the model leaves out.

An entry holds its bucket, its copy, the number of operations pinned to it,
its pending write-backs and its walking state with up to two pool visits.
The claim result is written into the entry and the SRAM one cycle after the
claim, and an SRAM read in that cycle returns the old word. A pool answer is
taken into its entry at once, at most two cycles after the request, and
issues from there with the highest priority. Every cycle the environment can
offer a local operation and a ring operation, hold the response queue and
the downstream ring queue, and return pool answers.

The sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 20 30

   * - Size
     - Model
     - Engine
   * - ``INFLIGHT_ENTRIES``
     - 2
     - 4 (2 to 8)
   * - Buckets
     - 3
     - 512
   * - Response queue
     - 2
     - collector skid of 4
   * - ``ring_tx`` slots
     - 1
     - 4
   * - ``ring_rx`` and input queue
     - 1 and 1
     - 4 and 8
   * - Pool visits per walk
     - 2
     - PROBE_LIMIT
   * - Pool answer delay
     - 0 to 2 cycles
     - set by pool arbitration

3.2 Properties
--------------

The model checks the properties below.

==============  ===========================================================
Property        Check
==============  ===========================================================
No lost update  every claim takes the newest copy of its bucket, from the
                entry or from the SRAM
Reservations    a claim never needs a queue slot that it has not reserved;
                reserved plus used slots never exceed the response queue or
                ``ring_tx``
Entries         at most one entry per bucket; an entry never carries two
                pool walks
Starvation      the ring head never waits more than 12 cycles in a row for an entry
Deadlock        from every reachable state a quiet state (all queues,
                stages and entries empty) can be reached
==============  ===========================================================

Order per key is not checked separately. Local operations and ring
operations each issue in queue order, the stages are in order, and rule 7
serializes ring operations on one bucket, which the entry check covers.

3.3 What it leaves out
----------------------

The model leaves out bucket contents and keys, the two sub-banks, the pool
request queue of rule 10 (one request per walking entry is assumed), the
input queue beyond its head, configuration, counters, barriers and reset.

At one ``ring_tx`` slot and two response slots, the reservations of rules 5
and 6 hold back local issue so much that pins lapse within a cycle, and the
ring head never waits two cycles for an entry, so rule 9 is never reached.
The deep run therefore widens the queues to four response slots and two
``ring_tx`` slots, where local operations can keep both entries pinned. At
that size the liveness proof does not fit the time-out, so the deep run
checks every property except deadlock.

4. Results
==========

The runs of ``make model`` are listed below. The times are wall clock on 4
threads of a shared machine and include the liveness proof of the pipeline
model. The whole target took 4 min 15 s with translation and compilation.

=================  =========  ===========  ======  ==========
Model              States     Rules        Time    Result
=================  =========  ===========  ======  ==========
dht_messages       875,225    2,212,212    10 s    no error
dht_pipeline       41,455     7,485,264    57 s    no error
dht_pipeline_deep  603,077    114,174,192  158 s   no error
=================  =========  ===========  ======  ==========

The faults of ``make model-faults`` are listed below. Each removes one rule,
and the checker's first error is given with a request sequence that shows
the same fault at the engine's ports.

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Rule removed
     - First error
     - Request sequence at the ports
   * - Ring operations on one bucket one at a time (rule 7), message model
     - Order: a lookup over the ring answers MISS while the earlier insert of the same key is still allocating.
     - Fill b and b+1, then insert K (home b) on channel 0 and look up K on channel 1 in the same cycle. The lookup must answer HIT.
   * - New pool bucket counts as a visit (section 5, item 1), message model
     - Data: a key stored at depth 2 is not found by a lookup at PROBE_LIMIT 1.
     - Set PROBE_LIMIT to 1, fill b, b+1 and one pool bucket on the chain of b+1, then insert K (home b) and look up K. The insert must answer FULL and the lookup MISS.
   * - Claim spacing of two cycles (rule 2)
     - No lost update: an operation issued one cycle behind another on the same bucket claims the old entry copy.
     - Insert K, then look up K in the same bucket one cycle later, and again at gaps up to 5 cycles. Every lookup must answer HIT.
   * - Local slot reservation (rule 5)
     - Reservation: a local claim finds the response queue full.
     - Hold ``noc_rsp0_ready`` and ``noc_rsp1_ready`` low, send inserts until the request ready falls, then release. Every insert must be answered.
   * - Ring response reservation (rule 6)
     - Reservation: a ring claim finds the response queue full.
     - Fill b, hold both response ports, insert K (home b) so that it crosses the ring, then release. K must be answered STORED.
   * - Ring head priority after 8 cycles (rule 9), deep pipeline model
     - Starvation: a ring operation walks the pool while local operations
       on its bucket and on one other keep both entries pinned, and the next
       ring head waits more than 12 cycles for an entry.
     - Fill buckets b-1 and b, so that a further key of b-1 crosses the
       ring into b and walks the pool. Send one such insert, then stream
       lookups and inserts on both channels to b and to
       ``INFLIGHT_ENTRIES`` - 1 other buckets of the same partition, and
       send a ring insert whose probe bucket is yet another bucket there. It
       must be answered within the bench watchdog while the stream goes on.
   * - Ring serialization (rule 7), pipeline model
     - Entries: a second ring operation on a walking entry starts a second walk.
     - Fill b and b+1, then insert K1 and K2 (both home b) back to back. Both answer STORED, both are found, and POOL_ALLOCS rises by exactly 1.

With every rule in place no model finds an error. One switch is present in
the pipeline model but is not caught, so it is not in the fault list.
Freeing an entry at its claim instead of after its write-back (rule 3)
passes, because in the model's timing the write lands in the cycle after
the claim and a read issued after the free comes one cycle later still.
Rule 3 therefore has one cycle of margin, which a longer SRAM write path
would consume.

Two further faults show that the progress checks can fail. Without the
pool's answer for an empty pool, the message model reports a deadlock in
which a walker waits for an allocation forever. With a response queue that
never drains, the pipeline model reports that its liveness property is
violated.

5. Decisions
============

The points below were not settled by the interface specification or the
implementation plan. The models take them as stated, and the RTL must do
the same.

1. An allocation at the end of a chain is a visit. An insert that has read
   PROBE_LIMIT pool buckets and found no room answers FULL instead of
   allocating, because a lookup could not reach the new bucket.
2. PROBE_LIMIT and the ring and overflow enables are fixed in the models.
   Lowering PROBE_LIMIT, or clearing ENABLE bit 1 or 2, hides keys that were
   stored further out, and later lookups of them answer MISS.
3. Ring lookups are serialized by rule 7 as ring inserts are. Without that,
   a lookup overtakes an insert of the same key that is still walking.
4. A new pool bucket is written whole before the write that links it, and
   both go through the same partition's pool requests, which the pool takes
   in order. The insert answers STORED when the link write is queued.
5. A pool answer is taken into its waiting entry at once but issues from
   the entry only two cycles after the previous operation on that bucket,
   so rule 8 yields to the spacing of rule 2.
6. Priority at issue applies among the candidates that can issue, so a ring
   head that lacks an entry does not hold back local issue until rule 9
   applies.
7. An entry that an operation finds at issue is not freed in the same
   cycle, and an entry whose claim did not change the bucket is freed
   without waiting for a write.
8. The entry copy and the SRAM word are written one cycle after the claim,
   and an SRAM read in the same cycle as a write to that word returns the
   old word.
9. Operations held behind a clear issue only after the sweep. Pool contents
   survive the clear, and a reused pool bucket is never read before it is
   written whole.
10. The wait count of rule 9 covers only cycles in which the ring head
    lacks an entry. Cycles in which it waits for a response slot or under
    rule 7 are not counted, and the count is cleared when the head issues.
