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

2.2 Units and size
------------------

Each unit is one module. SRAMs and clock gates sit behind the wrappers
``dht_sram_256x128``, ``dht_sram_256x256`` and ``dht_clock_gate``. The cells
of each unit after synthesis of the partition and after placement of the
top are listed below, against the first estimate. They are counted by
``scripts/cells_by_unit.py`` (runs ``bank_entries`` and ``engine_place``).

==========  ==========================  ====================================  =======  ========
Level       Unit                        Function                              Cells    Estimate
==========  ==========================  ====================================  =======  ========
partition   ``dht_bank_ingress``        two-write input queue of 8            5,565    2,000
partition   ``dht_ring_rx``, ``tx``     ring queues of 4                      5,009    1,200
partition   ``dht_claim``               compares, free-slot select, update    3,915    2,500
partition   ``dht_inflight``            3 entries, pins, copies               3,028    3,900
partition   ``dht_bank_rsp``            response queue and reservations       2,484    1,800
partition   ``dht_pool_port``           walker and pool registers             2,312    1,500
partition   ``dht_bank_csr``            six counters                          1,660    1,500
partition   ``dht_issue``               arbitration, hazards, reservations    842      1,500
partition   ``dht_subbank`` x2          SRAM address and write registers      50       3,000
top         ``dht_pool``                arbiter, SRAM registers, free bitmap  6,244    4,500
top         ``dht_collect``             five streams to two channels          5,289    1,500
top         ``dht_passthru``            272-bit bus, four stages              2,517    1,400
top         ``dht_csr``                 registers, counters, barriers         2,095    1,200
top         ``dht_hash`` x2             seeded two-stage hash                 3,491    3,600
top         ``dht_ingress`` x2          port register, decode, skid           1,866    1,800
top         ``dht_dispatch``            lockstep dispatch, credits            725      1,500
==========  ==========================  ====================================  =======  ========

The partition comes to 24,903 cells at three entries against about 22,000,
and the top to 24,752 placed cells (2,498 of them buffers outside any unit)
against about 16,000. Both stay under their ceilings of 44,000 and 32,000.
The sub-bank's SRAM read data register is the macro's own output register,
so ``dht_subbank`` holds only the address and write registers. The collector
needs 1,536 flip-flops for four skids of four 96-bit slots, which the first
estimate left out.

``INFLIGHT_ENTRIES`` is 3. Each entry costs about 1,000 cells, and the
fixed part of the partition is about 21,700 cells, so no legal setting
reaches 22,000. Two entries come nearest (23,674 cells) but give 1.552
operations per cycle, below the 1.8 that the limits hold. Three entries give
1.976 and are the nearest setting that meets it.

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

1. A local insert, and every ring operation (lookups included), allocates
   an entry at issue if its bucket has none. A local lookup whose bucket has
   no entry reads the SRAM without an entry.
2. An operation whose bucket has an entry at issue pins it, skips the SRAM
   read and takes the entry's copy at claim. It issues at least two cycles
   after the previous operation on that bucket, so one bucket sees a claim
   at most every other cycle. The entry copy is selected one cycle ahead of
   the claim, so this spacing is needed for correctness, not only for
   throughput.
3. An entry is freed once no operation is pinned to it and its last write
   has entered the sub-bank's port register, because that write then comes
   before any later read of the row. An entry that an operation finds at
   issue is not freed in that cycle. An entry whose claim did not change the
   bucket needs no write.
4. One entry is kept for ring operations: a local operation may allocate an
   entry only while at least two are free.
5. A local operation issues only with a ``ring_tx`` slot and a response
   queue slot reserved. The slot that it does not use is released one cycle
   after its claim.
6. A ring operation issues only with a response queue slot reserved. It keeps
   the slot through any pool walk. Ring operations never re-enter the ring.
7. A ring operation that walks the pool keeps its entry, which is marked as
   walking until the walk ends with its last pool write or its answer. A
   ring operation does not issue while an earlier ring operation on the same
   bucket has not finished its claim and any pool walk. Ring operations
   therefore reach each chain one at a time and in ring order. Each
   partition has one walker, and walks that wait for it are served in
   order.
8. Pool answers and then ring operations have priority at issue, among the
   candidates that may issue. A pool answer is taken into its entry at once
   and issues from it under rule 2.
9. When the head of the ring queue has waited 8 cycles without issuing, for
   an entry, a sub-bank port or a response slot, local issue stops until it
   has issued. The count is cleared when the head issues. Counting only
   cycles without a free entry is not enough, because local write-backs to
   the ring head's sub-bank take the port ahead of its read.
10. A partition has at most one pool request outstanding, because it has one
    walker, so the output register is its whole pool request queue and a
    claim never waits for the pool port. A new pool bucket is written before
    the write that links it, through the same partition's requests, and
    STORED is answered when the link write is queued.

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

3.6 Request count
-----------------

ACCEPTED is kept in ``dht_csr``, which a write of ACCEPTED reaches three or
more cycles after its transfer. The counter therefore counts a request when
it leaves the dispatch register, and a barrier when it is answered, rather
than at the request port. Decode, hash and dispatch keep acceptance order,
so counts and writes reach the counter in that order and a write never
overwrites the count of a request accepted after it, whatever the stalls
in between. A read on channel 0 adds itself, and a read on channel 1 adds
itself and the channel 0 request of its pair.

4. Memories
===========

The engine uses the kit's two fake SRAM macros listed below. Their pins lie
on the macro's left edge on M4. The kit's behavioural models OR new data into
old on a write, so the project simulates them with its own write-through
models (``models/``). Their Liberty views are typical only, so the
constraints derate their timing by 10%.

=====================  ==============  =====  ==========================================  =======
Macro                  Size (um)       Count  Use                                         Power
=====================  ==============  =====  ==========================================  =======
``fakeram_256x128``    16.72 x 84.00   16     four per partition, two per sub-bank,       3 mW
                                              bucket bits 127:0 and 255:128
``fakeram7_256x256``   33.25 x 84.00   2      overflow pool, 256 buckets each             5 mW
=====================  ==============  =====  ==========================================  =======

5. Floorplan
============

5.1 Die
-------

The four partitions stand in a 2x2 array around a central cross. The die
size follows from the partition outline, the two arms and a 5 um margin at
each die edge:

* width: 5 + 138 + 60 + 138 + 5 = 346 um (346.464 um as built)
* height: 5 + 138 + 40 + 138 + 5 = 326 um (326.430 um as built)

The die area is 0.113 mm2. The flow reads the partition size from its LEF,
so the die follows the partition outline.

The partition outline is 138.024 um square, an odd multiple of half the M4
and M5 pitch (0.024 um), so its pin grid maps onto itself in every
orientation. Each copy is placed with its origin on a multiple of 0.048 um,
so every partition pin lies on a top-level track. The plan's 132 um gave
54% after placement, but left no room for the clock tree, the hold buffers
and the SRAM channels: global routing overflowed, and the core reached 57%
after the clock tree (runs/bank_route.rst). At 138.024 um the partition
core holds 50.7% of cells, taps and SRAMs after placement and about 52%
after the clock tree, within the 4 points that the floorplan check allows
around 54%.

The vertical arm is 60 um wide, because it holds a 33.25 um pool SRAM with
the pool logic on its pin side and the bus registers beside it. The
horizontal arm is 40 um high and holds ingress, hash, dispatch and
collection. The placements of the one partition abstract are listed below.

=============  ========  ===========
Instance       Quadrant  Orientation
=============  ========  ===========
``u_bank0``    NW        R0
``u_bank1``    NE        MY
``u_bank2``    SE        R180
``u_bank3``    SW        MX
=============  ========  ===========

5.2 Partition
-------------

In its own frame a partition faces the cross with its east and south edges.
The four SRAMs stand along the north edge as two facing pairs. A pair holds
the same half of the bucket (bits 127:0 or 255:128) in both sub-banks, so
that bit i of the claim stage reads and writes one channel only. The left
SRAM of each pair is mirrored, so both face a shared 16.8 um channel that
carries the pair's pins. The channels have no rows. Nothing crosses the SRAM
row horizontally on M1 to M5, because the SRAMs block M1 to M4 and M5 runs
vertically, so every wire between a channel and the east column turns
through the band. The first plan paired the SRAMs by sub-bank, which put
about 768 wires across both channels, and global routing overflowed 16,041
times (runs/bank_congestion.rst).

Logic fills the band along the south edge and the column along the east
edge. The claim stage and the in-flight entries are held in a region at the
inner end of the band during global placement, which is removed before
legalization so that repair buffers can use the band as well. Buffers that repair drops
over the SRAM row are moved straight down into the band before each
legalization, since the nearest row would otherwise lie in the east column
behind the SRAMs. The pin sides are listed below, in the partition's own
frame.

=======================================================  ===============================
Pins                                                     Edge
=======================================================  ===============================
``rsp*``, ``rst_n``, ``bank_id``, ``cfg_*``, ``scan_*``  south, east of ``clk``
``req*``                                                 south, west of ``clk``
``clk``                                                  south, at the midpoint
``pool_*``                                               east
``ring_out_*``                                           east, next to the inner corner
``ring_in_*``                                            south, next to the inner corner
=======================================================  ===============================

With this choice every ring link spans only one arm of the cross in all four
placements. The east pins take every second M4 track: the 99 ring output
pins next to the inner corner, then the 269 request pins, nearest the band
whose claim stage drives them, then the 531 response pins, up to about
89 um. On every M4 track the 800 pool pins had made a wall that the
router could not clear: the partition's detailed route stalled near 1,200
violations there, and the top's global congestion sat at the same pins
(runs bank_route_G and engine_route_A). On every second track the route
fell to 54 violations in 15 rounds and the top's global route took 20
minutes against 85 (runs bank_route_H and engine_route_C). The 54 lay where
the placer had packed cells at 87 to 104% of the rows beside the response
pins, so a partial placement blockage now holds global placement to 60%
of the sites in a 12 um strip along the east edge (run bank_route_H2). The
outline sits on a grid that keeps every pin on its track in all four
orientations.

5.3 Routing layers
------------------

Partitions route on M1 to M5 and the top on M1 to M7. The H-tree uses M6
and M7. M8 and M9 carry power only.

6. Clock
========

There is one clock, ``clk``, at 1.250 ns in the functional mode and 10 ns in
scan shift. It enters at the north edge and runs down the vertical arm on M7
to the center. A script places the H-tree buffers at computed symmetric
points, on M6 along the horizontal arm and on M7 to one tap at each
partition's clock pin. The top's own registers and the pool SRAMs hang on a
separate tree from the trunk, balanced to the partitions' register latency.
The tree builder hangs a few registers straight on a trunk net; in the
routed run engine_route_D three of them were the earliest registers of the
design (377.6 to 403.4 ps against a top mean of 430.5 ps at SS) and one had
99.1 ps of clock slew at TT. After the clock gate balance, the registers of
each trunk net get one buffer of their own, and a leaf more than 20 ps
below the top's mean is delayed. The balance uses the routed partition's
views: those of its global route gave a partition latency 25 ps short
(266.2 against 291.0 ps at SS), which left the top early.
The balance aims the top's mean arrival 25 ps ahead of the partitions'
mean, not level with it (commit 41dbc49). In run engine_route_I, balanced
level by the placement estimate, the extracted top registers arrived at
489 to 559 ps at SS against 445.6 ps for the partitions' earliest register,
and skew across the hierarchy read 120.7 ps. The tightest paths between
the levels (top to partition setup, partition to top hold, port input
hold, with 3.4 to 13.1 ps) all gain from an earlier top clock, and their
counterparts had 76 ps or more to spare (``runs/engine_route.rst`` section
20).
The targets are listed below.

===================================  ======  ==========================================
Target                               Limit   Plan
===================================  ======  ==========================================
Tap arrival spread at SS             20 ps   under 10 ps
Insertion delay to any register      595 ps  trunk and H-tree 250 ps, partition 250 ps
Skew across the hierarchy            100 ps  60 ps
Hold buffers, share of cell area     8%      3% in a partition, 5% at the top
SLVT cells, share of cells           25%     LVT and RVT, SLVT only in repair
===================================  ======  ==========================================

Inside a partition the tree builder would put the SRAM clock pins on a
macro tree of their own, which clocked them ahead of the registers. The
flow takes them off the clock net before the tree is built and feeds each
channel's two clock pins from one buffer, on the free-running clock net
that brings them nearest the median register arrival at SS.

Placement parasitics miss the detours round the SRAM row. The claim paths
met setup with them and missed by 145 ps after global routing (run
bank_route_F), so the partition's tree stage routes globally once more and
repairs on those parasitics. Synthesis and placement use LVT and RVT only,
and that repair may also use SLVT cells (127 of 29,453 cells in run
bank_route_G).

Global route parasitics in turn miss what detailed routing adds: with
setup at +8.4 ps after global routing, the RCX extraction of the routed
partition read -84.7 ps on the claim to in-flight paths (run
bank_route_H). So the detailed route stage of both levels ends with an ECO
(``flow/eco/route_eco.tcl``). It extracts the routed wires, repairs slew,
capacitance, setup and hold on them, legalizes only the cells that repair
touched, removes the wires of the nets whose terminals or cells changed,
and routes again, for up to three rounds. A register clock pin over 75 ps
of slew at SS gets a buffer of its own halfway along its wire. The ECO
runs in the stage's own session. There the router keeps its view of the
routed design and leaves untouched nets alone in its first rounds. The
extraction runs in a process of its own, because ``extract_parasitics``
drops the router's patches from the database it runs in. On the
partition's run bank_route_H3 the two rounds took setup from -69.3 to
+4.6 ps and slew violators from 21 to 5 in the flow's own figures. A
third round in a new session made every figure worse and was taken out
(``runs/bank_eco.rst`` section 6).

From the clock tree on, the flow frees the HB delay cells for hold
repair. Every other repair runs with them barred (``flow/eco/eco_lib.tcl``:
``repair_design``, setup repair and power recovery in the route ECO of
both levels and in the top's global route stage). In run engine_route_G
the ECO had used 46 of them as wire repeaters, and its worst setup path
(-80.7 ps) ran through one that took 208.8 ps; with them barred, the
partition's ECO (run bank_route_J) ended in two rounds with no slew pin
and routes without a violation, where run bank_route_I had needed three
rounds and a fix stage (``runs/bank_eco.rst`` section 10).

The partition's repair margins on the routed wires are 10% for slew and
capacitance and 15 ps for setup: sign-off reads the input paths about
10 ps worse than the flow, since it takes the port budgets from the
register nearest the mean arrival on extracted wires. The top's are 10%
for slew and capacitance and 5 ps for setup. On run bank_route_I the
three rounds took setup from -69.3 to +15.2 ps and slew violators from 21
to 0, and sign-off read setup +5.6 ps with no slew or capacitance pin
over its limit. The routes after the rounds stopped at the end iteration
with up to 12 violations at one SRAM corner, where the new buffers stand.
A fix stage after the route stage (``flow/eco/route_fix.tcl``) therefore
reads the router's last report, removes the wires of the nets that it
names and of every signal net within 1 um of a violation, and routes them
again (``runs/bank_eco.rst`` section 8). In run bank_route_K that local
reroute left 86 violations at one SRAM corner, where the ECO rounds had put
38 buffers in a 5 um square. The partition's fix stage therefore routes
every net again from a new global route, extracts, repairs setup with VT
swaps only and hold with the ECO's margin, and routes the nets of the
changed cells again (commit cfbd9c4, ``runs/bank_eco.rst`` sections 14 and
15). The top keeps the local reroute. The top's ECO rounds also split each
net that extraction still puts over the slew limit, more than 20 um from
its driver, with a buffer halfway: run engine_route_I ended with 6 such
pins, on nets of 50 to 71 um that the round's ``repair_design`` had left
unbuffered.

Each flow run takes 14 of the machine's 15 cores, and the fix stage 8. The
two levels run one after the other, because the top needs the partition's
final views; at 8 threads each level's route stage took about 2 hours.

Ring links and partition-to-top paths run between different taps. Port
budgets at both levels count from the mean clock arrival at that level's
registers, so the clock latency cancels on port paths as long as the port
registers lie near the mean. The partition budgets are listed below.

=========  =======  =======  ==================================================
Port       Minimum  Maximum  Basis
=========  =======  =======  ==================================================
input      +30 ps   700 ps   every input comes from a register clocked at its
                             own level's mean arrival, with the top's wire in
                             between; the top repairs the rest of the hold
                             delay on its side
output     0 ps     800 ps   the sender's outputs change no earlier than its
                             own mean arrival
=========  =======  =======  ==================================================

A first minimum input budget of -100 ps took 6,392 hold buffers, 14% of the
partition's cell area (design review row I3). The second, -60 ps, counted
20 ps of tap spread and 5% OCV on about 400 ps of unshared clock path at
FF, with no clock-to-output and no wire, so that every hold buffer of a
boundary path stood inside the partition. It put about 140 ps of hold
delay at FF behind each pool response input, which is about 400 ps at SS,
and the first detailed route of top run engine_route_H missed setup on
those inputs by up to 79.4 ps. At the fast corner that route delivered the
pool response input with the shortest path, one inverter behind a pool
read register, 45 ps after the partition's mean arrival, and the pins of
eight input classes kept at least 159 ps of hold slack (read from the
route by a script, ``runs/engine_route.rst`` section 18). The budget is
now +30 ps. The top's sign-off holds every boundary path to the fast
view's hold constraints, and the top's hold repair, which sees the whole
path, adds delay on the top's side where one is shorter. Flat timing
across both levels checks the result in all four placements.

7. Power grid and IR drop
=========================

M8 and M9 form the top mesh. Each partition has M1 rails and M2 and M5
straps, with M5 straps over its SRAMs' M4 supply pins, and its supply pins
on M5. The top reaches them from M6. The 2% static drop limit per rail is
shared out between the levels, because their drops add:

* partition: 0.5% of 0.63 V, 3.2 mV
* top: 1.5% of 0.63 V, 9.5 mV

The drop analysis of each level uses 3 mW for each 256x128 SRAM and 5 mW for
each 256x256 SRAM. The top's analysis must carry the load of all four
partitions, not only that of its own cells and the pool SRAMs. The top's
sign-off takes each partition's power from the partition's own sign-off
report, so the partition's run must be complete when the top's starts.
In the sign-off of run engine_route_C the partition report had been
emptied by a partition run in progress, the partitions counted 0 W, and
the VSS drop read 1.524%. A drop analysis of the same layout with each
partition at 25.37 mW read 5.24%, with the worst points over the
partitions. The M8 and M9 mesh pitch went from 43.2 to 21.6 um (3.30% in
the same analysis, 3.296% at sign-off of run engine_route_D). The
partitions' 0.12 um M5 supply pins, which carry their current to the
nearest top M6 strap, dominated that drop. The top grid is now uniform:
M6 at 5.4 um, so that a strap lies within 2.7 um of any point of a pin,
M7 and M8 at 7.2 um and M9 at 5.4 um. Rebuilt on run D's layout with
sign-off's own drop scripts it read 1.04% VSS and 0.98% VDD
(``runs/engine_route.rst`` section 12). A grid that put wide straps on
the partition rows' centre lines read 0.98%, but only because the
analysis feeds each partition at the middle of its pins, so it was not
taken.

The partition's abstract closes M1 to M5 and the implant layers over its
whole outline. The top places the partition's own tap cell
(``TAPCELL_ASAP7_75t_L``), because the LVS well check accepts only a tap
master that the checked level places itself.

The partition's timing views give each constraint as a single value, so
each view is written at one input transition. Written with the SDC's BUFx4
driver at every input (about 15 ps) and with no limit on the pins, they let
the top deliver edges of up to 1,680 ps to the partitions unseen: 1,646 of
the 3,444 partition inputs of run engine_route_F were over 320 ps at SS.
The hold buffer behind such a pin then took 612 ps instead of 105 ps, and
flat timing missed setup on the pool response paths by up to 530.6 ps
while the top's own timing met them (``runs/engine_route.rst`` section
15). Every input pin of every view now carries the kit's 320 ps slew limit
as its ``max_transition``, which the top's repair and its checks keep. The
slow and typical views are written at 320 ps on every data input, so that
their setup constraints hold for any edge within the limit; this adds about
96 ps to each input's setup at SS. The fast view keeps the BUFx4 driver,
since the sharpest edge gives the least delay inside and so the bound that
its hold constraints need.

8. Scan and clock gating
========================

Scan is full. The flow swaps every flip-flop for the kit's scan flip-flop and
stitches chains by location, four per partition and four at the top. All
twenty chains are brought out to the north edge, and no chain crosses a
level. Clock gates use the kit's integrated clock gate behind
``dht_clock_gate``, with its test enable driven by ``scan_en``. In ``shift``
mode ``scan_en`` is held at 1, and in ``func`` at 0. After a scan shift the
state is arbitrary and a reset is required.

Within a chain the flip-flops behind one clock gate are stitched together,
so that neighbours share a branch of the tree and a shift path does not
need hold buffers for the skew between branches. Stitched by location
alone, 3,176 of a partition's 5,485 hold buffers sat on shift paths.

The kit's scan flip-flop has only an inverted output, so every chain
inverts at each stage. The chain lengths of the placed design are listed
below.

==========  ======  ================
Level       Chains  Flip-flops each
==========  ======  ================
partition   4       1,331 to 1,332
top         4       about 1,592
==========  ======  ================

Sign-off holds ``scan_en`` by case analysis in both modes. The flow leaves
it free, so that hold repair sees the shift paths, and gives it a whole
cycle at the partition. At the top, the flow's view alone gives paths from
``scan_en`` a multicycle of 8 for setup and 7 for hold: ``scan_en`` is 0
throughout the functional mode and changes only in scan shift, whose 10 ns
period is eight functional cycles, so its tree to about 6,400 scan
flip-flops need not settle in one 1.250 ns cycle.

9. Verification
===============

9.1 Testbench
-------------

The self-checking testbench ``dht_engine_tb`` was written from the interface
specification and this plan, not from the RTL. It drives stimulus from case
files that ``model/gen_cases.py`` writes with the Python reference model
(``model/dht_model.py``), and checks every response against the model's
expected status and data. Responses are matched by source and tag. Where the
specification leaves the order free (which bucket a probing key lands in,
which insert gets FULL when the pool runs out), the answer is checked for
consistency with the key's history in acceptance order. Every cycle the
testbench also checks that the two request readies are equal, that a held
response does not change, that ready is low from the first sample of reset
to the end of the sweep, and that ``hif_tx_out`` equals ``hif_tx_in`` of four
cycles earlier. The twelve runs are listed below.

================  ============================================================
Run               Contents
================  ============================================================
``workload``      both channels every cycle, 4,096 uniform keys, half inserts
``latency``       one first-bucket operation at a time
``hot_bucket``    claims then updates to one bucket, in two partitions
``reset``         resets in mid-traffic, one-cycle pulses, an access in the
                  first cycle after reset, resets during a clear and with
                  every queue full, sweep of every row
``order``         insert then insert and insert then lookup at gaps 0 to 5,
                  same-key inserts on both channels under back-pressure
``overflow``      table loaded past its home slots, ring wrap, pool walks,
                  ring operations under a stalled response port, entry
                  pressure, the protocol models' counterexamples
``barrier``       clear and seed write in both channel pairings, with
                  traffic in the same and following cycles
``pool``          pool reuse after a clear, pool exhaustion, empty pool
``probe_limit``   every probe limit from 0 to 15
``config``        every register and counter, wrap, enables, DISABLED,
                  unknown opcodes, unmapped addresses, writes and reads of
                  ACCEPTED at gaps 0 to 5 on every channel pairing, with
                  traffic, stalls, back-pressure, barriers and the counters
                  off between them
``backpressure``  random, long and one-sided response back-pressure
``ring_wait``     a ring insert waiting while local updates hold its
                  sub-bank port
================  ============================================================

``make bench-entries`` repeats the hot-bucket and workload runs at 2 and 8
entries, outside sign-off.

9.2 Figures
-----------

The figures of commit 7669ac2 (``signoff run signoff/dht_engine.toml --only
bench``) are listed below.

=========================  ========================  ===========================
Figure                     Limit                     Measured
=========================  ========================  ===========================
``ops_per_cycle``          1.8 or more               1.976 (1.552 at 2 entries,
                                                     1.990 at 8)
``first_bucket_latency``   13 cycles or less         11
``hot_bucket_interval``    2.0 cycles or less        2.000 at 2, 3 and 8 entries
``bus_latency``            exactly 4                 4 in every run
=========================  ========================  ===========================

9.3 Protocol models
-------------------

The Murphi models of the insert, probe and overflow protocol are described
in the chapter on protocol models. ``make model`` runs them outside CI.

9.4 Surviving mutants
---------------------

The mutant runs of commit 3666b69 left three survivors. The partition
testbench now catches the one in ``dht_ring_tx``: with the ring credits held
back, probes wait in the ring transmitter while the rest of the partition is
empty, and ``cfg_idle`` must stay low. On a copy of the RTL with the mutant
applied, the table test fails with ``cfg_idle`` high while two ring
operations wait for credits.

The two survivors at the top are decided formally at the level of their
module (``make proofs``, ``tests/proofs``). The mutant run of commit
9c659be, drawn again after the change to ``dht_csr``, leaves the same two
(its numbers 25 and 98), and neither module has changed since the proofs.
The proof files keep the number 24 of the earlier draw. Each SymbiYosys run builds a
miter of the original module and a copy with the mutant's one change, from
a reset in the first cycle and with every other input free, and proves by
k-induction that every output agrees. Bad cases, a mutant that does change
the outputs and the credit rule dropped, must end with a counterexample,
and a mutant whose change no longer applies to its RTL source stops the
run. The results are listed below (yices, 2 processes, 25 December).

=========  ==========================================  =================================================
Level      Mutant                                      Result
=========  ==========================================  =================================================
top        ``dht_dispatch`` idle without               With every input free, a counterexample in 3
           ``req0_valid``                              cycles: a partition returns a credit with nothing
                                                       outstanding in the cycle of a send, so the credit
                                                       stays full while ``req0_valid`` is set. Under the
                                                       partitions' credit rule (a credit comes back only
                                                       for an operation already received) the outputs
                                                       agree; induction closes at 2 steps with the
                                                       invariant credit + received + in flight = 8 per
                                                       partition, itself proved on the original.
top        ``dht_pool`` ``alloc_wait[0]`` stuck at 1   Proved equivalent; induction closes at 2 steps.
           in its hold arm                             The pool SRAM macros are cut, and the proof also
                                                       asserts that both copies drive the same enable,
                                                       address and data into each of them.
=========  ==========================================  =================================================

The credit rule is proved on the partition's side as well. On
``dht_bank_ingress`` with its queue, the credits returned on ``req_credit``
never exceed the requests received on ``req0_valid`` and ``req1_valid``
(induction at 2 steps, with the invariant received = queue count + the two
input slots + ``req_credit``, proved in the same run). That proof assumes
that ``take`` is high only with ``head_valid``, which a second proof shows
on ``dht_issue``, and that the dispatch never holds more than its 8 credits
outstanding. Each has a bad case that must fail. The two sides are not
composed into one proof at the engine level, the one-cycle lag of the
partition's reset is argued and not proved, and the library's clock gate
cell is replaced by a latch-and-gate model in these proofs.

9.5 Own checks
--------------

The project's own checks cover what sign-off does not. Each is seen to fail
on a bad case under ``tests/cases``.

===========================  ====================================================  =======================
Check                        Method                                                Target
===========================  ====================================================  =======================
Floorplan and scan           ``scripts/check_floorplan.py`` on the placed          ``bank-check-floorplan``
                             database and the flow settings
Four-state reset             Icarus on the RTL from unknown state: every control   ``four-state``
                             output known from reset on, ready after the sweep
Scan shift                   chains traced in the placed netlist, then a pattern   ``scan-shift``
                             shifted through each of the twenty chains in Icarus
Flat timing                  ``sta`` on both routed netlists with sign-off's       ``flat-timing``
                             parasitics, each partition copy annotated on its
                             own, func and shift at SS and FF: setup and hold by
                             path class (inside, ring, partition to top, top to
                             partition, top, ports)
Clock targets                tap spread, insertion delay and skew over every       ``clock-targets``
                             register of both levels, from the func session at SS
Cell shares                  hold buffers (``hold*`` and HB cells) as a share of   ``cell-shares``
                             cell area, SLVT share of cells, plain channels at
                             the top, from the routed databases
===========================  ====================================================  =======================

The four-state check runs on the RTL, where Icarus takes the else branch of an
unknown condition, so it can hide unknowns that a gate-level run would show.
``make signoff`` runs the scan shift check on the routed netlists, and CI on
the placed partition, both with zero-delay cell models.

10. RTL freeze
==============

The RTL is frozen. The design sources (``rtl/`` and the SRAM models in
``models/``) last changed in commit e794b15, and a release run of
``make signoff`` from a clean checkout of commit 550e483 gave SIGNOFF
PASS at both levels with the project's own checks passing
(runs/release.rst, section 1). From now on an RTL change needs a reason
from a report, a review or a failing test, and its commit message gives
that reason. No script checks this rule; it is kept by the commits.

The outline of the frozen design, from the sign-offs of that run:

=========================  ===================  ===============  ===================  ===============
Outline                    Size (um)            Area (um2)       Core (um)            Core area (um2)
=========================  ===================  ===============  ===================  ===============
Die, ``dht_engine``        346.464 x 326.430    113,096.2        336.096 x 316.170    106,263.5
Partition, ``dht_bank``    138.024 x 138.024    19,050.6         136.080 x 135.810    18,481.0
=========================  ===================  ===============  ===================  ===============

The partition outline is the one that the 54% utilization target gives
(section 5.1): the plan's 132 um reached 54% after placement but left no
room for the clock tree and the hold buffers. At 138.024 um, on the pin
grid of section 5.1, the partition fills 50.7% of its core after
placement and 52.7% after routing, against the target of 54%. The die
follows from the partition outline, the two arms and the 5 um margins.
