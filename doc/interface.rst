=====================================
COIBA-DHT engine: ports and registers
=====================================

1. Overview
===========

``dht_engine`` runs remote insert and lookup operations on a hash table of
2,048 buckets and a shared pool of 512 overflow buckets. Requests arrive on
two 128-bit channels and responses leave on two 96-bit channels, all on the
west edge. A 272-bit pass-through bus crosses the block from north to south.
Every port is synchronous to ``clk`` (800 MHz). There is no other clock
domain.

2. Ports
========

2.1 Port list
-------------

The top-level ports are listed in the table below.

=====================  =====  ===========  ==============================================
Port                   Dir    Width        Function
=====================  =====  ===========  ==============================================
``clk``                in     1            core clock, rising edge
``rst_n``              in     1            synchronous reset, active low
``noc_req0_valid``     in     1            request channel 0 valid
``noc_req0_ready``     out    1            request channel 0 ready
``noc_req0_data``      in     128          request packet (section 3.1)
``noc_req1_valid``     in     1            request channel 1 valid
``noc_req1_ready``     out    1            request channel 1 ready
``noc_req1_data``      in     128          request packet
``noc_rsp0_valid``     out    1            response channel 0 valid
``noc_rsp0_ready``     in     1            response channel 0 ready
``noc_rsp0_data``      out    96           response packet (section 3.2)
``noc_rsp1_valid``     out    1            response channel 1 valid
``noc_rsp1_ready``     in     1            response channel 1 ready
``noc_rsp1_data``      out    96           response packet
``hif_tx_in``          in     272          pass-through bus from the host interface
``hif_tx_out``         out    272          pass-through bus to the transmit block
``scan_en``            in     1            scan shift enable, 0 in functional mode
``scan_in``            in     20           scan chain inputs
``scan_out``           out    20           scan chain outputs
=====================  =====  ===========  ==============================================

2.2 Handshake
-------------

A transfer takes place on a rising edge of ``clk`` at which both valid and
ready are 1. A sender must hold valid and data stable until the transfer.
``noc_req0_ready`` and ``noc_req1_ready`` are driven from registers and are
always equal. Either request channel may carry a packet alone. When both
channels transfer in the same cycle, the packet on channel 0 is accepted first.
The engine never withdraws ``noc_rspN_valid`` or changes ``noc_rspN_data``
before the transfer.

2.3 Pass-through bus
--------------------

``hif_tx_out`` equals ``hif_tx_in`` delayed by exactly four clock cycles. The
bus has no valid bit, no reset and no flow control, and it keeps running
during reset and during a table sweep.

3. Packets
==========

3.1 Request
-----------

The request packet is laid out as shown below. Bits that a packet does not
use are ignored.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
127:124    opcode      1 lookup, 2 insert, 3 configuration read,
                       4 configuration write; any other value is an error
123:112    source      requester identifier, returned in the response
111:96     tag         requester tag, returned in the response
95:64      key         key, or the register address of a configuration access
63:32      reserved    ignored
31:0       data        insert value in bits 26:0, configuration write data
=========  ==========  =====================================================

3.2 Response
------------

Every accepted request receives exactly one response. Its layout is shown
below.

=========  ==========  =====================================================
Bits       Field       Meaning
=========  ==========  =====================================================
95:92      status      section 3.3
91:80      source      copied from the request
79:64      tag         copied from the request
63:32      key         copied from the request
31:0       data        lookup value (zero-extended), configuration read
                       data, otherwise zero
=========  ==========  =====================================================

3.3 Status codes
----------------

The status codes are listed below.

====  ============  ===========================================================
Code  Name          Meaning
====  ============  ===========================================================
0     STORED        insert placed a new key in a free slot
1     UPDATED       insert found the key and replaced its value
2     HIT           lookup found the key; data holds the value
3     MISS          lookup did not find the key
4     FULL          insert found no free slot within the probe limit, or
                    the pool had no free bucket; the table is unchanged
5     DISABLED      insert or lookup while the engine enable is 0
6     ERROR         unknown opcode, or configuration access to an
                    unmapped address; no state changes
7     CFG           configuration access done; a read returns the value
====  ============  ===========================================================

4. Table
========

4.1 Hash
--------

The bucket index of a key is computed as follows, with all arithmetic
modulo 2^32 and ``seed`` the SEED register::

    x     = key ^ seed
    x     = x ^ (x >> 16)
    m     = x * 0x9E3779B1
    index = m[31:21]

Index bits 1:0 select the partition, and index bits 10:2 the bucket inside
it. Bucket ``index + 1`` (modulo 2,048) is the probe bucket of ``index``,
and lies in the next partition.

4.2 Bucket
----------

A bucket is 256 bits. Slot ``i`` (0 to 3) occupies bits ``60*i+59`` to
``60*i``, with bit 59 of the slot the valid bit, bits 58:27 the key and
bits 26:0 the value. Bits 255:240 are the overflow pointer: bit 255 is its
valid bit and bits 248:240 the pool index. Pool buckets use the same layout.

4.3 Insert
----------

An insert of key K with home bucket b takes the first case that applies:

1. A valid slot of b holds K: its value is replaced (UPDATED).
2. b has a free slot: the lowest free slot takes K (STORED).
3. The ring enable is 0: FULL.
4. The same two steps are applied to the probe bucket b+1.
5. The overflow enable is 0: FULL.
6. The chain of pool buckets headed by the pointer of b+1 is walked in
   order. A valid slot holding K is updated (UPDATED), else the lowest free
   slot of the first pool bucket that has one takes K (STORED). Each pool
   bucket read counts as one visit, and at most PROBE_LIMIT buckets of a
   chain are visited.
7. At the end of the chain, a free pool bucket is allocated and written
   whole, with K in slot 0, the other slots invalid and its pointer
   invalid. The pointer of the last bucket of the chain (b+1 or a pool
   bucket) is then set to it (STORED). The new bucket counts as a visit, so
   an insert allocates only while the chain holds fewer than PROBE_LIMIT
   pool buckets, and answers FULL otherwise. A pool without a free bucket
   also gives FULL.

A newly allocated pool bucket is never read before it is written. The
lowest free slot is the free slot with the lowest index. The allocation rule
of step 7 keeps every stored key within the reach of a lookup. Lowering
PROBE_LIMIT below the length of an existing chain, or clearing the ring or
overflow enable, hides the keys stored further out from lookups, which then
answer MISS, until the setting is restored or the table is cleared.

4.4 Lookup
----------

A lookup of K follows the same path without writing. It answers HIT with the
value where a valid slot holds K. It answers MISS at the first bucket on the
path that has a free slot, at the end of the chain, when the ring or overflow
enable stops the walk, and when the probe limit is reached. Because there is
no delete, a key can be stored only where the walk of its lookup reaches.

5. Ordering
===========

5.1 Acceptance order
--------------------

Acceptance order is the order of transfers on the request channels, with
channel 0 before channel 1 in the same cycle. Operations on one key take
effect in acceptance order. An operation accepted after the response of
another has been delivered observes the other's effect.

5.2 Cases where requests meet
-----------------------------

The outcome where requests meet on one key, bucket or resource is given
below.

==========================================  =====================================================
Case                                        Outcome
==========================================  =====================================================
Same key, both channels, same cycle         channel 0 takes effect first
Same key, any two cycles                    acceptance order
Different keys, same bucket                 both take effect; which claims the lower slot
                                            follows acceptance order
Keys of one bucket and keys probing into    order free; every insert that finds room on
it over the ring                            its path succeeds
Pool allocations                            order free, including which bucket each
                                            receives and which insert gets FULL when
                                            the pool runs out
Responses                                   order free, on either channel; source and
                                            tag identify them
Barrier (section 6.3) on channel 1 with     the channel 0 operation takes effect before
any operation on channel 0, same cycle      the barrier
Barrier on channel 0 with an operation on   the channel 1 operation takes effect after
channel 1, same cycle                       the barrier
Operation accepted after a barrier          takes effect after the barrier, with the
                                            new seed
Configuration accesses to one register      take effect in acceptance order
Configuration write and later operations    operations accepted after its response see
                                            the new value; earlier ones may see either;
                                            on one key, once an operation sees the new
                                            value, every later one does; a walk in
                                            progress may take up a new PROBE_LIMIT at
                                            any visit
==========================================  =====================================================

6. Configuration
================

6.1 Access
----------

Configuration packets use the request channels. Bits 11:0 of the key field
give the register address, and bits 31:12 must be zero. A read answers CFG
with the register's value in data, zero-extended. A write answers CFG with
data zero. A write to a register sets only the bits the register has.
An access to any other address answers ERROR.

6.2 Registers
-------------

The registers are listed below. Counters are 32 bits, wrap, count only while
the counter enable is 1, and can be written. Partition ``p`` (0 to 3) has its
counters at ``0x100 + 0x40*p`` plus the offset shown.

==========================  ======  =====  ===========  =========================================
Register                    Offset  Bits   Reset        Function
==========================  ======  =====  ===========  =========================================
SEED                        0x000   32     0x00000000   hash seed; a write is a barrier
PROBE_LIMIT                 0x004   4      4            most pool buckets an operation visits
ENABLE                      0x008   4      0xF          bit 0 engine, 1 ring, 2 overflow,
                                                        3 counters
CLEAR                       0x00C   0      none         a write empties the table; a barrier;
                                                        reads return 0
ACCEPTED                    0x010   32     0            requests accepted, configuration
                                                        packets included; a read includes
                                                        every request accepted before it
POOL_ALLOCS                 0x014   32     0            pool buckets allocated
LOOKUPS (partition p)       +0x00   32     0            lookups whose home bucket is in p
INSERTS (partition p)       +0x04   32     0            inserts whose home bucket is in p
HITS (partition p)          +0x08   32     0            HIT and UPDATED answers given by p
PROBES (partition p)        +0x0C   32     0            operations p sent over the ring
POOL_VISITS (partition p)   +0x10   32     0            pool buckets read by p; an allocated
                                                        bucket is not counted
FULLS (partition p)         +0x14   32     0            FULL answers given by p
==========================  ======  =====  ===========  =========================================

An answer is given by the partition that holds the bucket where the
operation ends. An answer from a pool bucket is given by the partition of
the probe bucket that heads its chain. DISABLED and ERROR answers are counted
in ACCEPTED only. The configuration packet that reads or writes ACCEPTED is
itself counted before the read. A write to ENABLE is counted under the
value that ENABLE had before the write, and a packet accepted before the
response of an earlier ENABLE write may be counted under either value. A
counter written in the same cycle as it counts takes the written value. A
write to a partition counter or to POOL_ALLOCS may overwrite the count of an
operation accepted after it but before its response; ACCEPTED counts in
acceptance order.

6.3 Barriers
------------

A write to SEED and a write to CLEAR are barriers. Every operation accepted
before the barrier takes effect first. The engine then applies the write,
empties all 2,048 buckets, marks every pool bucket free, and only then
answers. Operations
accepted with the barrier (section 5.2) or after it wait and are hashed
with the new seed. A SEED write empties the table because keys stored under
the old seed can no longer be found. The request channels may hold ready low
while a barrier is in progress. Counters are not changed by a barrier.

6.4 Disabled engine
-------------------

While ENABLE bit 0 is 0, inserts and lookups answer DISABLED and change
nothing, and they are not counted in LOOKUPS or INSERTS. Configuration
accesses work as usual. An operation that has already left its home bucket
over the ring when the enable is cleared completes normally.

7. Reset
========

``rst_n`` is sampled on the rising edge of ``clk``. Any sample of 0, however
short, resets the whole engine: every register returns to its reset value,
every operation in progress is lost without a response, and no response is
presented. A request transferred on the edge that first samples 0 is lost
too, because the reset takes effect on that edge. The engine stays in reset
for at least 16 cycles after the last sample of 0. It then empties the table
and raises ``noc_req0_ready`` and ``noc_req1_ready``. The first request
can transfer on the 274th rising edge after the last edge that samples
``rst_n`` at 0, and on no earlier edge, at 3 and at 8 in-flight entries,
also when further samples of 0 fall inside the stretch or the sweep. No
request is accepted and no response is presented between the first sample
of 0 and the end of that sweep. Pool bucket contents are not cleared, only
the pool's free list. The pass-through bus is not affected. There is one
clock domain, so there is no partial reset.

A scan shift leaves the state arbitrary, and a reset is required after it.

8. Throughput and latency
=========================

The figures below hold for the default build and are measured by the
testbench.

=============================  ====================================================  =========
Figure                         Condition                                             Limit
=============================  ====================================================  =========
Accepted operations per cycle  both channels offered every cycle, each key drawn     1.8 or more
                               uniformly from 4,096 distinct random keys, half
                               inserts
First-bucket latency           one operation at a time, clock edges from the         13 cycles
                               request transfer to the first edge that samples       or less
                               response valid
Hot-bucket interval            back-to-back inserts of up to four keys of one        2.0 cycles
                               bucket; edges between the first and the last          or less
                               response, divided by the number of inserts less one
Pass-through latency           every cycle                                           exactly 4
=============================  ====================================================  =========

Back-pressure on the response channels stalls the engine and loses nothing.
