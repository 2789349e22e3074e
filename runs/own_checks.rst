=====================================
Run record: own checks
=====================================

1. Checks
=========

Three project scripts cover the targets of the specification that sign-off
does not measure: timing across both levels with the four partitions in
place, the clock tree across the hierarchy, and the hold buffer and SLVT
shares. Each check fails on a missing input, a session that stops or times
out, and a line of a report that it cannot read. The targets are listed
below.

==================================  ==================  ====================================  ==================
Target                              Limit               Script                                Make target
==================================  ==================  ====================================  ==================
Setup and hold on every path class  no negative slack   ``scripts/flat_timing.tcl``,          ``flat-timing``
                                                        ``scripts/flat_timing_summary.py``
Tap arrival spread at SS            20 ps               same, func session at SS              ``clock-targets``
Insertion delay to any register     595 ps              same                                  ``clock-targets``
Skew across the hierarchy           100 ps              same                                  ``clock-targets``
Hold buffers                        under 8% of area    ``scripts/cell_shares.py``            ``cell-shares``
SLVT cells                          at most 25%         same                                  ``cell-shares``
Plain channels at the top           at most 12 um       same                                  ``cell-shares``
==================================  ==================  ====================================  ==================

``make own-checks`` runs all three on the routed levels and fails if any
fails. ``make own-checks-fail`` runs the bad cases of section 5.

2. Method
=========

2.1 Flat timing
---------------

One ``sta`` session is run for each mode (func, shift) and corner (SS, FF),
two at a time with four threads each. A session reads the kit's LVT, RVT and
SLVT Liberty of its corner and the typical SRAM views, the top's netlist and
the partition's netlist, which defines ``dht_bank``, so ``u_bank0`` to
``u_bank3`` are flat. It reads the top's SPEF and the partition's SPEF once
for each instance (``read_spef -path``), then the mode's SDC with
``::clock_tree_built`` set, so clocks are propagated. The partition's SRAMs
get the 10% derate of the partition SDC, which the top's SDC does not carry.
The analysis is on-chip variation with the SDC's 5% derates, and recovery,
removal and clock gating checks are on.

The path classes are listed below. Each is reported for setup (every
max-delay check) and hold (every min-delay check), with the start and end
of its worst path.

================  ==========================================================
Class             Paths
================  ==========================================================
``inside``        from a partition to the same partition, for each instance
``ring``          from a partition to any other partition, for each instance
``to_top``        from a partition to the top's own cells
``from_top``      from the top's own cells to a partition
``top``           between the top's own cells
``inputs``        from any input port
``outputs``       to any output port
================  ==========================================================

A session also counts the drivers that have loads but no parasitics. Unused
port bits have no net in the SPEF and are counted apart. The verdict fails
on a negative slack, on a class without a constrained path, on more than 5
loaded drivers without parasitics, on an ideal clock and on a missing or
incomplete summary.

The inputs default to what ``signoff run`` writes for each level:
``layout/final.v`` and ``parasitics/SS.spef`` and ``FF.spef`` under
``build/signoff/dht_bank`` and ``build/signoff/dht_engine``. These are the
parasitics that sign-off extracts from the final databases. The netlists
are flat, so a slash in a SPEF name is part of the name, and the make rule
escapes it in a copy under ``build/own/spef``, as the Verilog reader keeps
such names.

2.2 Clock targets
-----------------

The func session at SS reports late arrivals of the rising edge, with the
5% derate. The tap of a partition is the arrival at the first cell that its
``clk`` port feeds, which adds a short wire inside the partition that is
the same in every orientation. The insertion delay is the latest arrival at
the clock pin of any flip-flop of either level, and the skew is the latest
minus the earliest of those arrivals. SRAM clock pins and clock gates are
not counted.

2.3 Cell shares and channels
----------------------------

Cells are the instances of the netlist: macros and cells without a signal
pin (taps, fill, decap) are left out. A hold buffer is a buffer whose name
starts with ``hold``, as ``repair_timing`` names the buffers that it adds
for hold, or any HB delay cell, because the flow bars those cells until the
clock tree and frees them there for hold repair. An ECO that adds hold buffers must name
them ``hold*`` or use HB cells to be counted. SLVT cells are the masters
that end in ``_SL``. The shares are reported for the partition, for the top
and for the whole design (the top plus four times the partition), and each
is held to the limit.

The utilization of the partition is reported against the floorplan's 54%,
counted as ``check_floorplan.py`` counts it at placement, but it is not
judged, because taps, the tree and repair add to it after placement.

For each side of each partition, the channel runs to the nearest macro or
to the die edge, stretch by stretch along the side. A channel without rows
is a plain channel and may be at most 12 um wide. A channel with rows
belongs to the cross and is listed only.

3. Development run on the placed databases
==========================================

The routed databases did not exist yet, so the scripts were run on the
placed ones, listed below.

==========================================  ====================
Database                                    SHA-256, first bytes
==========================================  ====================
``build/dht_bank/results/3_place.odb``      ``77fc24ba0eb9``
``build/dht_engine/results/3_place.odb``    ``c4cf0b931fd3``
==========================================  ====================

For each level, a netlist (``write_verilog`` without physical-only cells)
and a SPEF (``estimate_parasitics -placement -spef_file`` with the
platform's ``setRC.tcl``) were written from its placed database into a
scratch folder outside ``build/``, and given to ``make flat-timing`` through
the ``OWN_*`` variables. The placed databases have no clock tree, so the
sessions ran with ``OWN_TREE_BUILT=0`` (ideal clocks). These figures are
estimates from placement and are not sign-off figures. The worst slack of
each class over the four partitions is listed below, in ps.

==============  ===============  ===============  ================  ================
Class           func, SS         func, FF         shift, SS         shift, FF
                setup / hold     setup / hold     setup / hold      setup / hold
==============  ===============  ===============  ================  ================
``inside``      77.3 / 37.6      504.7 / 4.0      8843.2 / 39.2     9262.3 / 13.5
``ring``        694.4 / 151.1    922.4 / 69.7     9445.0 / 312.9    9672.4 / 168.7
``to_top``      498.9 / 91.7     863.1 / 43.6     9336.3 / 132.3    9636.0 / 59.7
``from_top``    502.6 / 117.8    785.6 / 48.3     9410.8 / 199.1    9660.1 / 87.3
``top``         113.3 / 48.2     644.6 / -8.1     8916.1 / 57.6     9455.1 / 11.2
``inputs``      208.7 / 20.8     404.7 / 4.3      6458.7 / 20.8     6701.1 / 4.3
``outputs``     72.2 / 120.7     322.9 / 52.4     6552.5 / 191.9    6730.0 / 86.7
==============  ===============  ===============  ================  ================

Every loaded driver was annotated in all four sessions, and 64 unused bits
of the request data ports had no net. The inside figure at SS equals the
partition's own placement figure (+77.3 ps), and the top figure equals the
top's (+113 ps). The one miss is the hold of the pool SRAM's write data at
FF, which no clock tree or hold repair has touched yet::

    FAIL  func fast    top - hold -8.1 ps (u_pool/g_sram[1].wdata[82]$_DFF_P_/QN -> u_pool/g_sram[1].u_sram/u_ram/wd_in[82])
    FLAT-TIMING FAIL

The verdict is FAIL in any case, because every session had an ideal clock.
The func session at SS was also run with propagated clocks, to see the
clock targets run. Without a tree, one net drives every register of its
level, so the arrivals are meaningless and the check fails as it must::

    FAIL  func slow    tap spread 2221.7 ps (limit 20)
    FAIL  func slow    insertion delay 28132.2 ps (limit 595)
    FAIL  func slow    skew 26831.4 ps (limit 100)

``make cell-shares`` on the same placed databases gave the figures below.
No hold repair has run before the tree, and both flows place LVT and RVT
cells only.

=================================  =======  ==========  ============  ======
Level                              Cells    Area (um2)  Hold buffers  SLVT
=================================  =======  ==========  ============  ======
``dht_bank``                       25,129   3,675.0     0 (0%)        0 (0%)
``dht_engine``                     24,752   3,974.5     0 (0%)        0 (0%)
whole (top + 4 x partition)        125,268  18,674.5    0 (0%)        0 (0%)
=================================  =======  ==========  ============  ======

The partition holds 55.4% of its core. The plain channels between the
partitions and the die edge are 5.1 to 5.2 um wide, and every channel
toward the cross has rows. The check passed, 15 of 15.

4. Parasitics read twice
========================

The first sessions read the parasitics before the SDC and again after it,
as ``signoff help timing`` advises for loads that an SDC sets after an
arrival. The inside class then showed -217.0 ps at SS, against +77.3 ps
for the partition alone with the same SPEF. The wire capacitance of every
partition net had doubled::

    ^ u_bank0/u_claim/place4048/Y (BUFx2_ASAP7_75t_R)    cap 33.0 fF (16.7 fF alone)

Once timing has run, ``read_spef -path`` in this version of ``sta`` adds
the partition's wire capacitance to what is already there. The SDCs set
every load before their first clock arrival, so the script now reads the
parasitics once, ahead of the SDC. The figures before and after are listed
below.

=========================================  ==============  ==========
Figure, func at SS, ideal clock            Read twice      Read once
=========================================  ==============  ==========
``inside`` setup                           -217.0 ps       +77.3 ps
Wire capacitance, ``u_claim/net4047``      32.9 fF         16.6 fF
=========================================  ==============  ==========

5. Bad cases
============

Each check was seen to fail on a small input of its own under
``tests/cases``. The flat timing case has four small partitions on a ring,
with the tap of ``u_bank1`` behind six extra buffers, and is timed three
times: with full parasitics, with a partition SPEF that holds the clock net
alone, and without the partition's netlist. The cell share case has a
partition of 13 cells with two ``hold*`` buffers, one HB cell and four SLVT
cells, and a top whose ``u_bank2`` stands 25 um from the east edge.
``make own-checks-fail`` passes when every case fails as listed below.

==================================  ===========================================================
Case                                Failure
==================================  ===========================================================
late tap, full parasitics           ring hold of ``u_bank0`` -135.0 ps, hold from the top into
                                    ``u_bank1`` -183.8 ps, tap spread 202.5 ps, skew 298.6 ps
                                    (the insertion delay of 353.3 ps passes)
late tap, clock net alone           37 loaded drivers without parasitics (limit 5)
late tap, no partition netlist      missing input, so the session leaves no summary
cell shares                         hold buffers 17.07% in the partition and 15.95% in the
                                    whole, SLVT 30.77% and 29.63%, plain channel of 25.0 um
                                    east of ``u_bank2``
==================================  ===========================================================

The SPEF of the flat timing case is written at run time by
``tests/cases/flat_timing_bad/parasitics.py``, with one RC star for each
net.

6. Run times
============

The run times are listed below, on this machine while other flows ran.

========================================================  ==========
Run                                                       Time
========================================================  ==========
``flat-timing``, four sessions two at a time, ideal       134 s
One func session at SS, propagated, no tree               216 s
``cell-shares``                                           1.4 s
``own-checks-fail``                                       14 s
========================================================  ==========

A session took about 1.3 GB with ideal clocks and 2.9 GB with propagated
ones.

7. First run on the routed levels
=================================

``make own-checks`` ran on the routed top of run engine_route_C and the
routed partition of run bank_route_H (commit 5cafc10), from sign-off's
netlists and SPEF files (``build/signoff/<level>/layout/final.v`` and
``parasitics/SS.spef``, ``FF.spef``), 2 jobs of 4 threads. It reported
``own checks: 1 of 3 failed``:

* flat timing: FLAT-TIMING FAIL, with 17 FAIL lines (table and paths in
  runs/engine_route.rst, section 9). No driver was left without
  parasitics.
* clock targets: CLOCK-TARGETS PASS (tap spread 1.4 ps, insertion delay
  568.7 ps, skew 93.6 ps, functional mode at SS).
* cell shares: CELL-SHARES PASS (15 passed).

The partition's figures there are those of H's final stage, which was made
without the ECO stage (runs/bank_pins.rst).

8. Not checked
==============

The flat sessions have not been compared path by path with a sign-off
timing run of either level; one path was: the top's sign-off, which times
the partitions by their Liberty views, met setup, where flat timing misses
by up to 303.6 ps on the pool response paths (runs/engine_route.rst,
section 8). The hold buffer count rests on names and cell types, so a
buffer that repair adds under another name with another cell is not
counted.

9. Run engine_route_E with bank_route_H3
========================================

``make own-checks`` at commit 1c8507e, on the sign-off outputs of both
runs: flat timing fails, clock targets and cell shares pass.

=========  ==========  ======================================================
Session    Worst       Class and path
=========  ==========  ======================================================
func SS    -405.9 ps   from the top into ``u_bank3``:
                       ``u_pool/g_sram[0].read_data[79]`` to
                       ``u_pool_port/pool_data[79]`` (the other partitions
                       -339.5 to -388.2 ps)
func SS    -40.3 ps    ``scan_in[4]`` into a partition scan input
func SS    +5.0 ps     inside each partition
func FF    +0.3 ps     worst hold of every class
shift SS   +25.3 ps    worst slack
shift FF   +8.7 ps     worst slack
=========  ==========  ======================================================

Clock targets: tap spread 2.5 ps, insertion 548.9 ps (a pool register),
skew 96.4 ps from ``u_bank1/u_ring_rx/input_valid`` at 452.5 ps. Cell
shares: hold buffers 7.30% of the partition's cell area, 4.37% of the top's
and 6.70% of the whole; SLVT cells 0.54%, 0.00% and 0.44%.

The worst pool response path of run D (``u_pool/g_sram[0].read_data[85]``
into ``u_bank3/u_pool_port/pool_data[85]``, -525.6 ps) was reported in
full in a session of its own. The read data register drives an INVx6
whose net runs to all four partitions (112.7 fF); the first cell inside
the partition, a hold buffer (HB4xp67), arrives 1,207 ps after that
inverter's output, and two more hold buffers and an input buffer follow
before the capture register. The top's sign-off times the same pin
through the partition's Liberty view and met setup. Two causes are open:
the top's repair has not split that net, and the partition's minimum
input budget (-60 ps at its mean arrival, against capture registers
behind a clock gate) buys three hold buffers in series at these inputs.
Run E's path has the same shape; it was not reported in full.

10. Run engine_route_F with bank_route_I
========================================

``make own-checks OWN_ENGINE_SIGNOFF=build/signoff/dht_engine_F`` at
commit d8c9006, on the netlists and SPEF files of the partition's full
sign-off (bank_route_I after its fix stage) and of a partial sign-off of
the top (``signoff run signoff/dht_engine.toml -j 14 --out
build/signoff/dht_engine_F --only ...``, which wrote the top's parasitics):
flat timing fails, clock targets and cell shares pass.

=========  ==========  ======================================================
Session    Worst       Class and path
=========  ==========  ======================================================
func SS    -530.6 ps   from the top into ``u_bank3``:
                       ``u_pool/g_sram[0].read_data[115]`` to
                       ``u_pool_port/pool_data[115]`` (the other partitions
                       -394.7 to -453.4 ps)
func SS    -59.0 ps    ``scan_in[4]`` into a partition scan input
func SS    +20.5 ps    inside each partition
func FF    -0.8 ps     hold, ``u_bank2/u_rsp/rsp_data[40]`` into
                       ``u_collect/g_skid[2].g_entry[2].value[40]``
                       (``u_bank1``: -0.5 ps; the other two +4.0 and
                       +4.5 ps)
shift SS   +29.5 ps    worst hold; setup met with over 6 ns to spare
shift FF   +5.9 ps     worst hold
=========  ==========  ======================================================

Clock targets: tap spread 0.1 ps, insertion 547.7 ps, skew 91.8 ps across
both levels (E with H3: 96.4 ps). Cell shares: hold buffers 7.30% of the
partition's cell area, 4.19% of the top's and 6.67% of the whole; SLVT
cells 0.60%, 0.00% and 0.49%.

The pool response paths are worse than in E (-339.5 to -405.9 ps); their
shape was not reported in full for F. The top's own sign-off, which times
the partitions through their Liberty views, met setup (+13.3 ps) and hold
(+5.9 ps) on the same layout. The new hold misses at FF lie on the
partition's response outputs into the top's collect skid buffers, which
the top's flow and its sign-off read as met.

11. Run engine_route_G with bank_route_I
========================================

``make own-checks OWN_ENGINE_SIGNOFF=build/signoff/dht_engine_G OWN_JOBS=3``
at commit a08134f, on the partial sign-off of G (which wrote the top's
parasitics) and the partition's sign-off of the same commit: flat timing
fails, clock targets and cell shares pass.

Flat timing fails on two paths only, both from ``u_pool/g_sram[0].read_data
[226]`` (whose net runs through the ECO's ``HB1xp67`` repeater
``wire14733``, ``runs/engine_route.rst`` section 16): into ``u_bank2``
-61.3 ps and into ``u_bank3`` -43.1 ps at SS. Against F, the other pool
response paths, the scan inputs (worst input class +9.9 ps at SS in the
functional mode) and hold at FF from the partitions into the top (worst
+7.4 ps, from ``u_bank1``) now meet; inside each partition +20.5 ps setup
and +5.0 ps hold at FF. Clock targets: tap spread 8.8 ps, insertion
544.4 ps, skew 91.9 ps. Cell shares: hold buffers 7.30% of the partition,
3.76% of the top, 6.55% of the whole; SLVT 0.60%, 0.00%, 0.48%.

12. Run engine_route_I with bank_route_K
========================================

``make own-checks OWN_ENGINE_SIGNOFF=build/signoff/dht_engine_I`` ran on
the partial sign-off of top run I and the sign-off of partition run K
(02:33 to 02:35 UTC, 25 December). It ended with ``own checks: 1 of 3
failed``.

* Flat timing: **FLAT-TIMING PASS**, with no unannotated net. Worst slack
  in ps (setup / hold) by class, func mode:

  ==========  ===========================  ===========================
  Class       SS (worst partition)          FF (worst partition)
  ==========  ===========================  ===========================
  inside      6.2 / 28.8                    434.3 / 7.4
  ring        555.3 / 130.2 (u_bank0/1)     855.4 / 55.4 (u_bank1)
  to_top      386.4 / 13.1 (u_bank1/3)      788.3 / 2.7 (u_bank0)
  from_top    3.7 / 110.9 (u_bank2/3)       525.7 / 35.9 (u_bank2/3)
  top         10.5 / 36.1                   561.4 / 10.0
  inputs      129.7 / 3.4                   337.6 / 2.7
  outputs     97.4 / 144.7                  335.2 / 57.1
  ==========  ===========================  ===========================

  The pool response paths into the partitions (``from_top``), which
  failed by -61.3 ps in run G, now meet by +3.7 ps at SS. Shift mode
  meets everywhere with more margin.
* Clock targets: **CLOCK-TARGETS FAIL**. Tap spread is 8.3 ps (limit 20)
  and insertion delay 566.3 ps (limit 595). Skew across the hierarchy is
  120.7 ps (limit 100; G: 91.9 ps), from
  ``u_bank1/u_ring_rx/input_valid`` at 445.6 ps to the clock pin of the pool
  SRAM ``u_pool/g_sram[1].u_sram/u_ram`` at 566.3 ps. The tree stage hung
  that pin on ``clknet_leaf_258_clk_top_regs``, 30.5 um away (FLW-0941). The
  other pool SRAM's leaf was 2.8 um away. Not traced further.
* Cell shares: **CELL-SHARES PASS**. Hold buffers are 3.35% of the
  partition's cell area, 4.57% of the top's and 3.63% of the whole (limit
  under 8%). SLVT cells are 0.56%, 0.00% and 0.44% (limit 25%). Partition
  utilization is 52.7%, and every plain channel is 5.1 to 5.2 um (limit 12).

13. Run engine_route_J with bank_route_M
========================================

``make own-checks`` ran on the full sign-offs of top run J (commit
3a10b31) and partition run M (commit c0b61cf), 06:08 to 06:12 UTC,
25 December. It ended with ``own checks: 0 of 3 failed``.

* Flat timing: **FLAT-TIMING PASS**, with no unannotated net. Worst slack
  in ps (setup / hold) by class, func mode:

  ==========  ===========================  ===========================
  Class       SS (worst partition)          FF (worst partition)
  ==========  ===========================  ===========================
  inside      18.8 / 27.8                   402.2 / 5.2
  ring        544.9 / 133.6 (u_bank0/1)     850.9 / 57.7 (u_bank0/1)
  to_top      326.5 / 33.2 (u_bank1/0)      735.1 / 14.5 (u_bank2/0)
  from_top    52.1 / 128.5 (u_bank1/3)      558.0 / 43.4 (u_bank1/3)
  top         24.6 / 35.8                   567.2 / 9.3
  inputs      2.7 / 35.8                    337.2 / 23.6
  outputs     168.0 / 108.0                 374.8 / 40.4
  ==========  ===========================  ===========================

  Against run I, the classes that an earlier top clock helps gained:
  top to partition setup +3.7 to +52.1 ps, partition to top hold at FF
  2.7 to 14.5 ps, input hold at FF 2.7 to 23.6 ps. The input setup class
  fell from +129.7 to +2.7 ps, on ``rst_n`` into
  ``u_ingress0/noc_ready``, which the top's sign-off reads at +10.6 ps.
  It is the tightest path of the design and was not traced further.
* Clock targets: **CLOCK-TARGETS PASS**. Tap spread 5.3 ps (limit 20),
  insertion delay 530.5 ps (limit 595), skew across the hierarchy 85.2 ps
  (limit 100; I: 120.7 ps), from ``u_passthru/stage2[30]`` at 445.3 ps to
  ``u_bank0/u_pool_port/pool_req_data[176]`` at 530.5 ps. The pool SRAMs'
  clock pins are no longer the latest.
* Cell shares: **CELL-SHARES PASS**. Hold buffers are 3.35% of the
  partition's cell area, 4.26% of the top's and 3.56% of the whole (limit
  under 8%). SLVT cells are 0.58%, 0.00% and 0.46% (limit 25%). Partition
  utilization is 52.7% (floorplan target 54%), and every plain channel is
  5.1 to 5.2 um (limit 12).

14. Run engine_route_K with the rebuilt bank_route_M
====================================================

``make signoff`` (section 23 of the top's run record) ran the own checks on
the routed netlists and the sign-off parasitics of K and of the rebuilt M.
The four-state checks, flat timing, clock targets and cell shares passed.
The top's scan shift failed on one chain:

.. code-block:: text

   SCAN-SHIFT FAIL chain 17: 1592 flops, output known after 1591 cycles, 91 of 200 bits wrong
   SCAN-SHIFT FAIL dht_engine: 1 of 20 chains

The trace found all 1,592 flops of chain 17 in order, but the pattern came
out one cycle early. The kit's cell models have no delays, so in the
simulation a flop whose clock passes more buffers than its scan
predecessor's can sample the value that the predecessor launched on the
same edge, and one flop is skipped. Static timing holds every such link
(hold +9.7 ps at FF in shift mode). K's tree differs from J's, and the race
appeared on one link. Which link was not found.

The simulated netlist now names copies of the scan flops with a 10 ps
output delay (``tests/scan_shift/delayed_flops.v``), so every flop samples
before any flop output changes. On the same netlists, ``make scan-shift``
then passed (02:07 UTC on 26 December, 14 min 37 s), and ``make
scan-shift-fails`` still failed its bad case as expected (chains 1 and 2
traced from each other's scan input, 92 of 200 bits wrong in each).

================================  ================  ==================
Check                             K, zero delay     K, delayed flops
================================  ================  ==================
Partition chains                  4 of 4            4 of 4
Top chains                        19 of 20          20 of 20
Bad case (swapped links)          fails             fails
================================  ================  ==================

The flat timing's figures are listed below.

=================================  =========================  =====================
Figure                             J with M                   K with M rebuilt
=================================  =========================  =====================
Worst setup, func slow             +2.7 ps (input ``rst_n``)  +10.4 ps (top)
Inputs, func slow                  +2.7 ps                    +26.9 ps
Top to partition, func slow        +52.1 ps                   +68.8 ps
Worst hold                         5.2 ps (inside, FF)        4.2 ps (to the top
                                                              from ``u_bank3``, FF)
Tap spread, insertion, skew (SS)   5.3, 530.5, 85.2 ps        2.2, 558.6, 86.2 ps
Hold buffers, partition/top/whole  3.35 / 4.26 / 3.56%        3.35 / 4.40 / 3.59%
SLVT, partition/top/whole          0.58 / 0 / 0.46%           0.58 / 0 / 0.46%
=================================  =========================  =====================

The flat timing rests on the SRAMs' typical view, derated, and its figures
are estimates.
