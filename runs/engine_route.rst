======================================
Run record: top-level clock tree and routing
======================================

1. Runs
=======

The top was taken from synthesis through the clock tree and global routing
with the scripted H-tree (``make engine-grt``, 4 threads), and then through
detailed routing by the ORFS stage commands of ``mk/engine.mk`` on the same
database. Every run used the placed partition views (132.024 um outline,
written with an ideal clock) from a scratch folder, through ``BANK_VIEWS``
and ``ENGINE_BUILD``, on a copy of the working tree. Timing is at SS and FF
with 5% derates, a 10% derate on the pool SRAMs, 40 ps of setup and 10 ps of
hold uncertainty.

The placed views say nothing true about the partition's clock. Their
minimum clock tree path is 0, so the flow stops on them unless
``BANK_CLOCK_LATENCY`` is given, and their ``clk`` pin carries the 382 fF of
every partition register. The runs took a partition latency of 250 ps at SS
(the plan's figure) and 170 ps at FF, scaled from the top's own H-tree
(FF/SS of about 0.67). Insertion delay and skew across both levels below
rest on these assumed values and are estimates. The tap buffers drive the
382 fF pins, which adds about 230 ps at SS to each tap and breaks their slew
and capacitance limits. With the routed partition's views that load is one
buffer input.

The settings of the scratch runs are listed below. None of them is part of
the committed flow.

============================  ======================================================
Setting                       Value
============================  ======================================================
``BANK_VIEWS``                copies of ``dht_bank.lef`` and the slow, typical and
                              fast Liberty views of the placed partition
``BANK_CLOCK_LATENCY``        ``250 170``
``BANK_GDS``                  empty, with ``GDS_ALLOW_EMPTY='fakeram.*|dht_bank'``
============================  ======================================================

2. Clock tree
=============

``htree.tcl`` removed the nine buffer keep-outs of the floorplan, placed the
root, the center, the two branches, the four taps and the top branch driver
(LVT), and gave the tree builder the four tap nets, the top branch and its
38 clock gate outputs::

    [INFO FLW-0933] H-tree: center (167.196, 157.275) um, branches at x 71.196 and 263.196 um, taps 63 rows from the center row
    [INFO FLW-0934] Tree nets: 43 (4 taps, the top branch and its clock gates).
    [WARNING CTS-0041] Net "clk_tap0" has 1 sinks. Skipping...

The tree builder balances each listed net on its own, so the registers
behind the clock gates came out up to 90 ps after the free ones. A first
version of the balance in ``clock.tcl`` aimed at the latest group as it
stood after each round, and every group that a buffer took past the target
raised it again: 286 delay buffers, with the latest group 110 ps later than
at the start. The target is now fixed at the latest group as found::

    [INFO FLW-0948] Clock gate groups: 39, mean arrivals 344.6 to 434.4 ps before balancing.
    [INFO FLW-0949] Clock gate groups balanced with 108 delay buffers, mean arrivals 423.0 to 446.1 ps.
    [INFO FLW-0942] Top registers 221.5 ps ahead of the partitions before balancing.
    [INFO FLW-0945] Levels balanced with 9 delay buffers on each top path, -6.4 ps apart.

With the partition pins at 382 fF the taps are late, so the chain went
ahead of the top branch. Where the top is late, the same loop puts an equal
chain ahead of each tap. That branch was tried once on the saved database
with ``BANK_CLOCK_LATENCY='20 15'`` (one buffer ahead of each tap, levels
8 ps apart). The SRAM clock pins joined free-running leaves of the top
branch (``clknet_leaf_31_clk_top_regs``, 25.3 um, and
``clknet_leaf_163_clk_top_regs``, 26.3 um).

The tree figures at the slow corner are listed below, from the clock tree
stage (placement parasitics, clock wires as M5) and from global routing.

========================================  =============  ==============
Figure (SS)                               Clock tree     Global route
========================================  =============  ==============
Arrival at the tap buffer inputs          176.4-177.0    131.6-132.3
Arrival at the partition ``clk`` pins     404.9-405.7    367.1-373.8
Tap arrival spread                        0.7            6.7
Top registers, min / mean / max           628 / 662 / 697   602 / 634 / 672
Top mean less partition mean              6.4            12.9
Insertion, latest register                697            672
Skew across both levels                   69.2           69.8
========================================  =============  ==============

At FF after global routing the taps spread by 6.8 ps and the skew across
both levels was 56.9 ps. The spread at global routing comes from the tap
nets, which are 3.4 to 4.6 um long on M3 and M5 and drive the 382 fF pins
with a 500 ps slew, and not from the H (tap inputs within 0.7 ps). The
insertion limit of 595 ps is missed only through the partition pin load.
Without the 230 ps that it adds at each tap, and with the level balance
that follows, the top registers would move down by the same amount.

The H lies on the intended layers after global routing. Its global route
lengths are listed below.

==================  =============================  ============
Net                 Layers                         Length (um)
==================  =============================  ============
``clk_trunk``       M7 152.19, M6 2.28             154.47
``clk_bar``         M6 193.80, M7 2.28             196.08
``clk_arm_west``    M7 35.34                       35.34
``clk_arm_east``    M7 35.34, M6 1.14              36.48
``clk_tap0..3``     M3 and M5                      3.4 to 4.6
==================  =============================  ============

3. Global routing
=================

The first global route ran 30 rounds and stopped with overflow on M4 to M7
only, at 21% of the resources::

    M4              822037        233836           28.45%             6 /  0 / 168
    M5              859172        280652           32.67%             0 /  3 / 61
    M6             1210016        166673           13.77%             2 /  0 / 53
    M7             1841737        191837           10.42%             2 /  4 / 71
    Total          6667136       1396502           20.95%            10 /  7 / 353
    [ERROR GRT-0116] Global routing finished with congestion.

The remaining overflow sat at the pin edge of the south pool SRAM (x 130 to
150 um, y 50 to 113 um), among the pool's write data nets. ``route.tcl``
now derates M4 to M7 by 15% in place of the platform's 25%. A second run
on a copy of the same database, with the clock nets without register pins
allowed down to M4, also routed clean (10 rounds), so the M6 and M7 range
of the clock was not the cause. The runs are compared below.

============================  =================  ================  ================
Figure                        25% on M2 to M7    15% on M4 to M7   15%, clock M4-M7
============================  =================  ================  ================
Overflow                      353 (failed)       0 (11 rounds)     0 (10 rounds)
Resources in use              20.95%             17.48%            17.49%
Wire length                   879,774 um         790,733 um        788,769 um
============================  =================  ================  ================

4. Timing
=========

Timing of the committed settings after the repair at global routing, with
global route parasitics, is listed below. ``clock.tcl`` repaired after the
tree with a hold margin of 10 ps.

======================================  ===================================
Figure                                  Value
======================================  ===================================
WNS / TNS, SS                           +9.3 ps / 0
Hold WNS, FF                            +7.9 ps
Hold buffers after the clock tree       5,377 inserted for 5,279 endpoints
Hold buffers at global routing          159 more
Hold buffer area (clock tree stage)     387.3 of 4,755.1 um2, 8.14%
Clock delay buffers                     117 (108 gate groups, 9 levels)
SLVT cells                              0
======================================  ===================================

Most hold buffers sit on scan inputs (1,104 in ``u_collect`` alone), where
a chain joins registers of different clock gate groups. The hold buffer
share misses the specification's 8% limit. The slew limit of 320 ps at SS
is broken at the four taps (the partition pin load) and at about 20 nets of
the pool logic (up to 387 ps).

5. Detailed routing
===================

A detailed route of the scratch database was started and was cut off with
its session; no result of it was kept. The committed flow's detailed route
is recorded with the routed partition views, below this record's sections.

6. Not run or not checked
=========================

Nothing here rests on a routed partition: its latency, its clock pin load,
its boundary timing and its GDS are all missing, and the GDS was merged
with the partition left empty. Sign-off (``signoff run``), extraction at
both corners in sign-off's own session, flat timing across both levels,
the drop analysis with the partitions' load, DRC and LVS were not run. The
balance of the top against the partition and every insertion figure must be
taken again on the routed partition's views.

7. Run on the partition's global route views
============================================

Run ``engine_route_A`` took the top from synthesis through the clock tree
and into global routing with the committed flow of commit d11318e
(``make engine-grt``, 8 threads). The partition views came from run
``bank_route_G`` after its global route (``ABSTRACT_SOURCE=5_1_grt``,
placement parasitics with M5 clock wires), given through ``BANK_VIEWS``,
so that the top could start while the partition was in detailed routing.
Their minimum clock tree path is 217.7 ps at SS and 127.2 ps at FF,
against 226.4 and 131.9 ps in the views of the routed partition. The
routed partition's LEF differs in the height of its layer keep-outs
(137.939 um against 136.913 um). Every figure below rests on these
earlier views and is an estimate.

The stages took 20 minutes from synthesis to the end of the clock tree.
The tree figures at SS, with placement parasitics, are listed below
(``htree_figures.tcl`` in the clock tree log).

========================================  ===========================
Figure (SS)                               Clock tree stage
========================================  ===========================
Tap arrival at the partition ``clk`` pins 210.1 to 210.8 ps
Tap arrival spread                        0.7 ps
Partition latency min / mean / max        217.7 / 254.8 / 292.0 ps
Top registers min / mean / max            431.2 / 459.4 / 490.5 ps
Top mean less partition mean              -5.9 ps
Insertion, latest register                502.8 ps
Skew across both levels                   75.0 ps
Clock gate groups                         39, balanced with 135 buffers
Hold buffers after the tree               1,682
========================================  ===========================

With the partition's clock pin now one buffer input, the taps no longer
carry the 230 ps of the trial, the top and the partitions came out 5.9 ps
apart without level buffers, and the insertion delay is within the 595 ps
limit.

Global routing took 85 minutes in one call: 30 rounds left overflow, the
router took the double-spacing rule off one clock gate net (GRT-0273) and
ended without overflow (17.06% of the resources in use, 818,044 um of
wire). The congestion reports after 5, 10 and 15 rounds held 740, 295
and 174 entries, most of them at x 140 to 200 um and y 200 to 240 um,
where the ``pool_rsp_data`` nets reach the partitions' east edges. That
is the pin wall which stalled the partition's detailed route
(runs/bank_final.rst). The stage's repair then inserted 70 buffers for
551 slew violations, and legalization stopped on one wire repeater that
had been placed over a partition::

    [INFO DPL-0035]  wire11638
    [ERROR DPL-0036] Detailed placement failed.

The default reach of the legalizer is 500 sites and 100 rows, and the
middle of a partition is 1,278 sites and 256 rows from the nearest row.
``route.tcl`` now lets the stage's legalization reach 1,300 sites and
260 rows (commit 591576c). That change has not been run. The top was not
detail-routed, and no top GDS or sign-off run exists.

The clock tree stage's own report put the worst setup path at -356.7 ps
from ``u_bank3`` to ``scan_out[12]``: the partition's ``scan_out[0]``
arc (508.7 ps from its clock pin) and 272 ps of buffers to the north
edge, against the 560 ps output budget of the functional mode. In that
report the capture edge carries no clock network delay (0.00 ps), so the
budget counts from the clock source. Sign-off counts port budgets from
the mean register arrival (about 460 ps here). The path was not timed
again, so whether it misses at sign-off is open.

8. Runs on the spread pins and on the routed partition's views
==============================================================

Two top runs took the committed flow from synthesis through the global
route stage (8 threads for C, 7 for B, side by side with partition runs):

* ``engine_route_B`` (commit d317a84, in ``build/engine_G5``) on the
  views of the routed partition of run ``bank_route_G5``, with the pool
  pins still on every M4 track. It was a trial of the global route stage
  with the legalization fix; its results are not used further.
* ``engine_route_C`` (commit 5c7f634, in ``build/dht_engine``) on views
  of run ``bank_route_H`` after its global route (``ABSTRACT_SOURCE=5_1_grt``,
  placement parasitics with M5 clock wires), with the east pins on every
  second track. The top's detailed route continues from this run.

========================================  ===============  ===============
Figure                                    engine_route_B   engine_route_C
========================================  ===============  ===============
Tap arrival spread, SS / FF               0.7 / 0.6 ps     0.7 / 0.6 ps
Top mean less partition mean, SS / FF     17.1 / 1.0 ps    9.9 / -6.8 ps
Insertion, latest register, SS / FF       516.2 / 336.8    501.4 / 330.9
Skew across both levels, SS / FF          85.9 / 62.3 ps   79.9 / 55.1 ps
Clock gate groups' delay buffers          137              143
Hold buffers after the tree               1,761            1,661
Global route, one call                    45 min           20 min
Overflow at the end                       0                0
Resources in use                          18.64%           17.32%
Wire                                      886,330 um       826,884 um
Slew violations, buffers inserted         676, 438         608, 144
Setup on global route, before / after     -467.2 / +7.1    +3.1 after
Hold buffers in the stage                 1 (578 ends)     329 (333 ends)
Largest legalization move in the stage    80.5 um          31.2 um
Stage time                                68 min           35 min
========================================  ===============  ===============

The tree figures are the clock tree stage's, with placement parasitics.
B's worst setup before the stage's repair, -467.2 ps, was into
``u_bank1/pool_rsp_data[24]``; repair closed it with 16 buffers and 29
resized cells. In C the stage's repair found 22 setup endpoints, the worst
into ``u_csr/seed``, and ended at +3.1 ps. Both stages legalized without
error, so the fix of commit 591576c held. With the pins spread, global
routing took less than a quarter of run A's 85 minutes.

The top's detailed route (``make engine-route``, commit c8a885c, whose
change against 5c7f634 is a comment in ``route.tcl``; the local build was
restamped, not rerun) counted 16,135, 2,704, 2,129, 113, 26, 6 and 5
violations after rounds 0 to 6, then 4 and, from round 16 to the last of
the 64, 3. It took 116 minutes. The 3 were all of M7's rectangles-only
rule at the clock port pin, where the trunk's double-width rule meets the
32 nm pin. The final stage (commit 191890b) adds a pin shape of the rule's
width, and sign-off's routing check then found no violation.

The final stage ran on the partition GDS of run ``bank_route_H``
(``BANK_GDS=build/dht_bank/results/6_final.gds``), while the top's
netlist and timing in the flow still came from H's global route views.
Before it, a change of ``mk/flow.mk`` made ``make engine-final`` start the
top again from synthesis; it was stopped at once, and synthesis was run
again by hand with the same inputs (its database checksum,
1aa8989fa280d3523115, equals the one of the original run), and the stage
stamps were touched. The flow's final report gave setup WNS +17.2 ps, hold
WNS -8.4 ps over 6 endpoints and 418 slew violations.

``signoff run signoff/dht_engine.toml -j 8 --record`` read the top with
the routed partition's final views and gave SIGNOFF FAIL with 14 passed
(46 minutes). Its checks, in the order
they ended (drc last):

==============  ==========================================================
Check           Result
==============  ==========================================================
placement       passes once its pending row goes
structure       failed on 64 unread inputs, bits 63:32 of both request
                channels, which the interface specification reserves; they
                are allowed in commit b26ecd1, and a run of that check alone
                (``--only structure``, own ``--out``) then passed
parasitics      passes once its pending row goes
electrical      433 pins over the 320 ps slew limit at SS (worst 503 ps,
                ``u_pool/_7581_/Y``), 1 at TT, one pin 0.04 fF over its
                capacitance limit at FF
corners         passes once its pending row goes
slack           setup met in both modes; hold -1.2 ps at FF over 3
                endpoints (``hif_tx_in[69]`` into ``u_passthru/stage1``)
equiv           pass
grid            passes once its pending row goes
crossings       pass
macros          909 differences between the partition LEF that the top was
                built on (H's global route) and the routed partition's, in
                the layer keep-outs
gatesim         24 of 24
bench           15 of 15
coverage        3 of 3
clocks          passes once its pending row goes
power           passes once its pending row goes
routing         passes once its pending row goes (no violation)
rtl             pass
ir              VSS drop 1.524% against 1.5%, at
                ``clkbuf_5_4_0_clk_top_regs`` (62.80, 164.43) um
lvs             852 n-wells without a tap, at x 272.244 um and y 190 to
                213 um among others; 9 shorts and 845 opens, all on
                ``pool_req_data`` nets at the partitions' pins
mutants         pass
drc             12 errors in the 231 of 1,155 windows that the deck ran
                on: M4.S.2 (6) at (203.24, 242.03) um by the partition
                pins; M6.W.3 (4) at (73.95, 163.34) um and M7.W.3 (2) at
                (208.08, 171.57) um on the H-tree, whose rule of twice the
                minimum width is an even multiple, which the deck bars
levels          fails: the partition's own run on this GDS does not pass
record          16 figures written to runs/signoff.csv
==============  ==========================================================

The LVS misses at the partitions' pins and the LEF differences have the
same cause as far as was read: the top was routed against the partition
LEF of H's global route, and checked against H's routed GDS and LEF. The
untapped wells were not traced further.

The project's own checks on the two routed levels (``make own-checks``,
from sign-off's netlists and SPEF files) gave:

* flat timing: FLAT-TIMING FAIL. At SS in the functional mode, setup
  misses inside each partition by -84.7 ps (the partition's own miss) and
  on the pool response paths from the top into each partition by -272.9
  to -303.6 ps; scan input setup misses by -32.8 ps. Hold at FF misses by
  -0.8 ps inside each partition (``pool_req_valid`` into the scan input of
  ``pool_req_addr[2]``, in both modes). The table is in section 9.
* clock targets: CLOCK-TARGETS PASS: tap spread 1.4 ps, insertion delay
  568.7 ps (to ``u_pool/g_sram[0].u_sram/u_ram/clk``), skew 93.6 ps, at
  SS in the functional mode.
* cell shares: CELL-SHARES PASS: hold buffers 7.55% of the partition's
  cell area, 4.64% of the top's and 6.95% of the whole; SLVT 0.46%, 0.00%
  and 0.37%; partition utilization 53.6%; every plain channel 5.1 to
  5.2 um.

The worst pool response path (``u_pool/g_sram[0].read_data[53]`` into
``u_bank0/u_pool_port/pool_data[53]``, reported again in a session of
the same flat set-up) launches at 497.0 ps, and the top's inverter
``u_pool/_5730_`` drives 106.1 fF with a 139.7 ps slew; the next step,
its wire and the partition's first hold buffer (HB4xp67) together, takes
955.4 ps, and two more hold buffers and the input buffer follow inside
the partition. The capture register's clock arrives at 1,711.9 ps. The
top's sign-off, which times the partition by its Liberty view, did not
report this miss, and its slew check lists 433 pins over the limit at SS
on such nets. The fix belongs to the top's repair on extracted wires (an
ECO stage like the partition's) and to the partition's input buffering.

9. Flat timing on the routed levels
===================================

Worst slack in ps, setup / hold, by path class, from ``build/own/flat_timing.txt``
(run engine_route_C with bank_route_H):

=========  =========  =================  ===============  ===============  ===============
Class      Partition  func SS            func FF          shift SS         shift FF
=========  =========  =================  ===============  ===============  ===============
inside     each       -84.7 / 23.8       359.9 / -0.8     8,808.6 / 23.8   9,191.9 / -0.8
ring       u_bank0    361.4 / 379.9      771.7 / 175.4    9,195.0 / 474.3  9,572.0 / 236.5
ring       u_bank1    387.0 / 348.0      784.1 / 156.6    9,137.0 / 431.1  9,534.1 / 225.3
ring       u_bank2    359.2 / 380.6      768.0 / 175.7    9,174.5 / 467.2  9,554.3 / 243.2
ring       u_bank3    375.7 / 342.4      785.7 / 159.4    9,125.7 / 439.8  9,535.7 / 230.1
to_top     u_bank0    285.9 / 47.0       708.6 / 18.1     9,035.9 / 72.1   9,458.6 / 27.6
to_top     u_bank1    189.9 / 48.0       665.5 / 13.9     8,939.9 / 99.0   9,415.5 / 41.0
to_top     u_bank2    72.3 / 59.9        600.9 / 24.7     8,957.7 / 81.6   9,427.2 / 29.5
to_top     u_bank3    236.6 / 42.2       647.8 / 16.8     9,081.6 / 71.9   9,485.0 / 27.9
from_top   u_bank0    -272.9 / 278.0     258.4 / 103.6    8,883.5 / 299.7  9,339.2 / 103.8
from_top   u_bank1    -282.3 / 327.6     251.1 / 121.8    8,980.9 / 327.6  9,418.6 / 121.8
from_top   u_bank2    -303.6 / 307.8     234.0 / 113.3    9,054.2 / 307.8  9,486.0 / 113.3
from_top   u_bank3    -287.3 / 288.9     247.0 / 115.3    9,051.1 / 324.0  9,488.8 / 115.8
top        -          17.2 / 30.1        546.1 / 6.1      8,769.4 / 30.1   9,342.1 / 7.9
inputs     -          -32.8 / 25.7       279.7 / 8.8      6,299.1 / 30.4   6,627.1 / 15.1
outputs    -          152.0 / 95.5       341.9 / 31.7     6,525.0 / 196.1  6,724.2 / 81.5
=========  =========  =================  ===============  ===============  ===============

No driver was left without parasitics in any session. The worst output
path, review item R7, is ``u_passthru/bus_out[263]`` to
``hif_tx_out[263]`` at +152.0 ps (functional mode, SS): the register's
clock arrives at 512.9 ps and the mean-arrival reference register's at
515.5 ps, 2.6 ps later.


10. Run engine_route_D
======================

Run D rebuilt the top from synthesis at commit fcae006 on the views of the
partition's global route of run bank_route_H2 (``build/bank_views_H2_grt``).
It carries these changes against run C:

* the partition LEF closes M1 to M5 over the whole outline, so the views of
  global route and of the routed partition are the same LEF file;
* the floorplan sums the partition LEF. Run C's floorplan had been kept
  from a partition abstract with the pool pins on every M4 track, which
  explains its 845 opens, 9 shorts, 6 M4 spacing errors at the partition
  pins and 909 LEF differences;
* the top places the partition's tap cell (``TAPCELL_ASAP7_75t_L``). The
  LVS well check counts only a tap master that the checked level places,
  and counted all 852 partition wells of run C (213 in each copy) untapped;
* SLEW_MARGIN and CAP_MARGIN of 20 for the repair at global route, M8 and
  M9 at 21.6 um, the H-tree rule at three times the minimum width on M6 and
  M7, and the clock pin widened to the rule before global routing.

The first CTS attempt stopped with FLW-0943: the level balance put a
buffer ahead of the top branch at a gap of +17.0 ps, the gap moved by about
39 ps, and the chain went on away from zero to -718.0 ps. The balance now
ends when the gap passes zero and takes the step back if it widened the
gap. The rerun kept the gap of 17.0 ps with no buffer.

The global route took 34 minutes without overflow. Its repair found 425
slew violations (137 cells resized, 21 buffers), and the stage ended at
setup WNS +6.4 ps and hold WNS +10.2 ps. The detailed route reached 0
violations in round 8, after 98 minutes (13,787, 2,365, 1,769, 131, 23, 4,
3, 3, 0). In run C the clock pin's three violations had kept it going for
all 64 rounds.

The ECO in the stage's session read setup WNS +24.6 ps, hold WNS -2.7 ps
and 36 slew violators on the extracted route, and touched 18 cells and 36
nets. It extracted in the routing session, which drops the router's
patches, and run bank_route_H2's sign-off showed what that does (see
``runs/bank_eco.rst``). The ECO route was therefore stopped, and the final
stage ran by hand from the route as written before the ECO
(``5_2_drt.odb``), with the partition GDS of H2's route before its ECO.
The flow's final report read setup WNS +24.6 ps, hold WNS -3.6 ps (7
endpoints, TNS -14.2 ps) and 36 slew violators, with 32,176 instances.


Sign-off of run D (``signoff run signoff/dht_engine.toml -j 8 --record``,
commit 2124a00, 53 minutes, after the partition's own run had finished)
gave SIGNOFF FAIL with 21 passed. Macros, DRC and LVS failed only on their
old pending rows, which are gone.

==============  =========================================================
Check           Result
==============  =========================================================
macros          the partition LEF matches the top's database
lvs             clean: no untapped well, short or open
drc             0 errors in the 231 of 1,155 windows that the deck ran on
routing         0 violations
ir              VSS 3.296%, VDD 3.181% against 1.5%, with the partitions
                at their own 25.44 mW
slack           setup met; hold -1.3 ps at FF (2 endpoints, ``hif_tx_in``)
electrical      38 pins over the slew limit at SS, worst 374 ps
clocks          ``u_passthru/stage1[4]`` clock pin at 99.1 ps against 60 ps,
                at TT only
levels          the partition's own run fails
others          gatesim, equiv, bench, coverage, mutants, crossings, power,
                sdc and the rest pass
==============  =========================================================

11. Drop analysis with the partitions' power
============================================

The top's sign-off takes each partition's power from the partition's own
sign-off report. In the sign-off of run C that report had just been emptied
by a partition run in progress, so the four partitions counted 0 W and the
VSS drop read 1.524%. The analysis was repeated outside sign-off with
OpenROAD's PDNSim, on copies of sign-off's own IR scripts and C's routed
database, with each partition at its own 25.37 mW. The grid was rebuilt in
memory for each candidate and never written back.

===============================================  ==========  ==========
Grid                                             VSS drop    VDD drop
===============================================  ==========  ==========
run C (M8 and M9 at 43.2 um)                     5.24%       not run
M8 and M9 at 21.6 um (run D)                     3.29%       3.18%
M6 on the partition row centres, M8 and M9 at    0.98%       0.85%
9.9 and 5.4 um, wide M6 pair per row
===============================================  ==========  ==========

With one layer's resistance set to zero at a time, the partition's own M5
supply pins dominate. The analysis feeds each partition at the middle of
each of its 32 M5 pin straps per rail, and the current runs along a
0.12 um M5 strap (about 3.9 ohm per um) to the nearest top M6 strap, 4.0
and 6.8 um away in the north row. Zero resistance on M5 and V5 took the
drop from 3.29% to 0.82%, and on M9 it changed nothing.

The last grid puts a wide M6 pair and an M8 pair on each partition row's
centre line and spaces the regular straps from it. It costs 16 more M6
power tracks across the die (7.4% of them, from 7.1%) and leaves M7
unchanged. Two windows of sign-off's DRC deck on the rebuilt grid showed no
rule class that sign-off judges. Its gain depends on where the analysis
injects the partition's current. In silicon that current spreads along the
straps, so the real improvement is smaller, and wider M5 supply pins in the
partition (0.312 um modelled: 0.85% on a similar grid) would add margin
that does not depend on the model. Neither change is in the flow yet. The
full study is not committed; its grid script is summarised here.

12. A uniform grid for the top
==============================

The grid of section 11 gains only because the analysis feeds each
partition at the middle of its M5 pins. A uniform grid was sought instead,
with the same method: sign-off's own drop scripts of run engine_route_D
(``build/signoff/dht_engine/ir``), D's routed database with its grid
removed and rebuilt in memory for each candidate by pdngen, the floorplan's
M6 and M7 clock lanes held as obstructions, each partition at 25.44 mW,
and the new M9 pins as the sources. Rebuilt with D's own grid, the method
read 3.29% VSS where sign-off read 3.296%. Each candidate took about two
minutes on one thread.

========  ========  ========  ========  ==========  ==========
M6        M7        M8        M9        VSS drop    VDD drop
========  ========  ========  ========  ==========  ==========
10.8      21.6      21.6      21.6      3.29%       3.18%
5.4       21.6      10.8      5.4       1.80%       not run
10.8      10.8      10.8      5.4       2.18%       not run
5.4       10.8      10.8      5.4       1.31%       not run
5.4       10.8      7.2       5.4       1.22%       not run
5.4 (*)   10.8      7.2       5.4       1.17%       not run
5.4       7.2       7.2       5.4       1.04%       0.98%
5.4       10.8      5.4       5.4       1.11%       not run
5.4       5.4       7.2       5.4       0.96%       not run
========  ========  ========  ========  ==========  ==========

Pitches are in um. Straps are 0.288 um on M6 ((*) 0.416 um), 0.544 um on
M7 and 1.6 um on M8 and M9, in VDD and VSS pairs. The grid with M6 at
5.4 um, M7 and M8 at 7.2 um and M9 at 5.4 um went into ``power.tcl``
(commit 61e7db8): an M6 strap then lies within 2.7 um of any point of a
partition pin, wherever the analysis feeds it. M7 at 5.4 um read 0.96%
but takes a fifth of M7's tracks; at 7.2 um the power pairs take 17% of
them, where run D's global route used 4.6% of M7 for signals and 13.0% of
M6. The sign-off DRC deck was not run on the candidates; run E's sign-off
is the first to judge this grid. Its floorplan stage reported six M5 to M6
vias not inserted (PDN-0110, VDD, y = 294.27 um, x = 158 to 185 um).

13. Run engine_route_E
======================

Run E rebuilt the top from synthesis at commit b4725fd on the views of the
partition's final stage of run bank_route_H2 (``build/bank_views_H2_final``;
the same LEF, and a clock latency of 248.5 to 333.5 ps at SS against 230.0
to 302.4 ps in the global route views that run D used). It carries these
changes against run D:

* the uniform grid of section 12 (M6 at 5.4 um, M7 and M8 at 7.2 um, M9
  at 5.4 um). The floorplan reported six M5 to M6 vias not inserted
  (PDN-0110, VDD, y = 294.27 um);
* after the clock gate balance, the registers of each trunk net get one
  buffer of their own, and early leaves are delayed (none was);
* the route stage's ECO in two rounds, extracting in a process of its own.

The tree stage moved the registers of four nets: two trunk nets of the
register tree with one register each, and the two leaves that also carry a
pool SRAM clock pin (8 and 5 registers). The last two are not trunk nets:
the SRAM counted as a further clock load, which the script should not
have done. The level balance put one buffer ahead of the top branch (38.0
to 3.0 ps apart). The stage's own figures at SS, on placement parasitics:
top registers 475.1 to 546.2 ps, skew across both levels 92.2 ps.

The global route took about 45 minutes without overflow; its repair found
443 slew violations, and it ended at setup WNS +1.1 ps and hold WNS
+6.1 ps. The first detailed route reached 0 violations in round 4 (14,889,
2,387, 2,000, 157, 14, 0) after about two hours, on a machine shared with
the partition's runs. The ECO's extraction then read setup WNS +8.3 ps,
hold WNS +3.0 ps and 54 slew violators, and the stage stopped at FLW-0971:
the database escapes the brackets of ``u_pool/g_sram[1].u_sram/u_ram/clk``,
which STA gives plain. Commit 1c8507e takes the pin through STA and leaves
macro clock pins out; a dry run of that version on E's route got past that
point and buffered no clock pin. The final stage was made by hand from the
route as written before the ECO (``5_2_drt.odb``), with the flow's own
commands and the partition GDS of bank_route_H3 (run script
``engine_E_final.sh``, from run D's with the views changed). Its final
report read a skew across both levels of 95.8 ps at SS.

Sign-off of run E (``signoff run signoff/dht_engine.toml -j 8 --record``,
commit ca6d733 checked out with 1c8507e's ECO fix uncommitted, 53 minutes,
after the partition's run H3 had finished) gave SIGNOFF FAIL with 24
passed. The failures of ir, slack and clocks are only their pending rows,
which had nothing left to cover and were removed.

==============  =========================================================
Check           Result
==============  =========================================================
slack           setup +16.0 ps, hold +3.0 ps (run D: hold -1.3 ps)
ir              VSS 1.040%, VDD 0.985% against 1.5% (run D: 3.296%)
clocks          clock slew 29.6 ps (run D: 99.1 ps at
                ``u_passthru/stage1[4]``)
drc             0 errors in the 231 of 1,155 windows that the deck ran on
lvs, routing    clean
electrical      54 pins over the slew limit at SS, worst 382 ps at
                ``place7861/Y``; the ECO that repairs them did not run
levels          the partition's own run (H3) fails
==============  =========================================================

14. Run engine_route_F
======================

The machine was replaced between sessions, so the top was built again from
synthesis at commit f9c77ba (``make engine-grt``, then ``make
engine-route``), at 14 threads, on the views that the partition's run
bank_route_I wrote before its fix stage (clock latency 247.9 to 332.6 ps
at SS). Against run E it carries the trunk split that leaves macro clock
pins out, three ECO rounds with slew and capacitance margins of 10%, and
the fixed ECO of commit 1c8507e.

* Tree stage (2 min 19 s): the trunk split moved one register
  (``clknet_5_0__leaf_clk_top_regs``) and left both SRAM leaves alone. The
  clock gate balance took 138 delay buffers, and the level balance one
  buffer ahead of the top branch (37.1 to 2.1 ps apart). At SS on
  placement parasitics: tap spread 0.7 ps, top registers 474.4 to
  515.5 ps, skew across both levels 85.3 ps.
* Global route (39 min 36 s): no overflow; the repair found 431 slew
  violations; setup WNS +2.8 ps, no hold violation.
* Route stage (1 h 37 min, beside the partition's fix stage and a CI
  run): the first route reached 0 violations in round 5 (14,677, 2,408,
  1,899, 142, 17, 0). The ECO, with the flow's own extraction:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -34.6 ps, TNS -51.2 ps, hold WNS 6.0 ps, slew violators 55, capacitance violators 0
   [INFO FLW-0973] ECO: u_pool/read_pending[1]$_SDFF_PN0_/CLK at 77.4 ps of clock slew gets eco_clkbuf_0 from clkbuf_leaf_165_clk_top_regs
   [INFO FLW-0961] ECO round 1: 62 cells added or resized.
   [INFO FLW-0960] ECO after round 1: setup WNS 9.5 ps, TNS 0.0 ps, hold WNS 5.8 ps, slew violators 22, capacitance violators 0
   [INFO FLW-0961] ECO round 2: 17 cells added or resized.
   [INFO FLW-0960] ECO after round 2: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 5.5 ps, slew violators 18, capacitance violators 0
   [INFO FLW-0961] ECO round 3: 6 cells added or resized.
   [INFO FLW-0960] ECO after: setup WNS 9.3 ps, TNS 0.0 ps, hold WNS 5.5 ps, slew violators 10, capacitance violators 0

  The routes after the rounds ended clean (round 1: 3,658 to 0 in round
  5; round 2: 417 to 0 in round 3; round 3: 103 to 0 in round 3).
* Slew after round 2, read in a session of its own on the round's
  database and SPEF: 10 of the 18 pins lie on nets of ``u_passthru`` and
  of the pool's write data that buffers of the ECO's own round 1 drive
  (``wire11327`` to ``wire11334``, which the global route database does
  not hold), up to 402.9 ps against 320 ps. The repair sizes the nets it
  makes on placement estimates, and their routed wires came out longer.
  The other 8 are placement buffers and pool cells within 11 ps of the
  limit.
* Fix and final stages: the fix stage read 0 violations in the last
  report and kept the route stage's database; its first attempt stopped
  on a ``return`` at the top level of its script (fixed in commit
  d8c9006). Both stages were run with the commands that make gives, outside
  make (script ``engine_F_final.sh`` beside the run logs), because the
  partition's views had been written again after its fix stage (about
  0.01 ps apart), which make would have taken as a reason to build the top
  again from synthesis. The final stage merged the fixed partition's GDS.
  Its report: setup WNS +9.6 ps, no hold violation, 10 slew violators,
  tap spread 0.1 ps, skew across both levels 92.3 ps at SS and 58.2 ps at
  FF.

A partial sign-off of F, ``signoff run signoff/dht_engine.toml -j 14
--out build/signoff/dht_engine_F --only
lock,placement,grid,size,structure,design,lvs,macros,electrical,parasitics,corners,slack,clocks,routing,levels,sdc,constrained,exceptions``
(commit d8c9006, after the partition's SIGNOFF PASS), left out drc, ir,
power and the function checks for time. It gave SIGNOFF FAIL with 16
passed:

==============  =========================================================
Check           Result
==============  =========================================================
slack           pass: setup +13.3 ps at SS, hold +5.9 ps at FF
clocks          pass: clock slew 50.5 ps at TT
lvs, routing    pass: 0 router violations, no short or open
levels          failed only on its pending row, now that the partition
                passes its own run; the row was removed
electrical      open: 10 pins over the slew limit at SS, worst
                ``u_passthru/_1325_/A`` at 339.3 ps, on nets of the ECO's
                own buffers
not run         drc, ir, power, bench, coverage, mutants, gatesim, equiv,
                rtl, crossings
==============  =========================================================

15. The pool response paths traced
==================================

The worst flat path of run F with bank_route_I was reported in full in a
session of the flat set-up (``scripts/flat_timing.tcl`` up to its path
classes, then ``report_checks -format full_clock_expanded``), and the same
path through the top's sign-off set-up (the top's database, its SS SPEF and
the partition's slow view):

.. code-block:: text

   flat: u_pool/g_sram[0].read_data[115] to u_bank3/u_pool_port/pool_data[115]
     u_pool/_5668_/Y (INVx4)           cap 107.5 fF  slew   85.5  arrival  693.6
     u_bank3/hold7584/A (HB4xp67)                    slew 1640.5  wire    548.7
     u_bank3/hold7584/Y                               slew  120.4  delay   612.5
     hold5793, input70, hold5794                                    +299.0
     data arrival 2153.7, required 1623.1             slack -530.6
   top, through the slow view:
     u_bank3/pool_rsp_data[115] (dht_bank)            slew 1641.0  arrival 1242.4
     library setup time 113.5 (a single value)        slack  +22.4

Both set-ups read the same wire: the net from the pool's inverter to the
four partitions has 14.5 kOhm in the top's SPEF, against 150 Ohm and
0.55 fF inside the partition. The difference lies in the view: its setup
constraint is one value, written with the SDC's BUFx4 driver at the pin
(15.1 ps), where the hold buffer behind the pin takes 104.9 ps; with the
1,640 ps edge it took 612.5 ps. The view carried no slew limit on its
inputs, so neither the top's repair nor its checks saw the edge. In the
top's routed database at SS 1,646 of the 3,444 partition inputs were over
320 ps (2,771 over 150 ps), 1,945 of those over 150 ps being pool read data
and the rest request data, ring data, configuration and scan inputs.

The ``scan_in[4]`` miss (-59.0 ps) has the same shape: the top's input
buffer drives 23.7 fF to a partition's scan input at 231.2 ps, and the
hold buffer behind it takes 218.7 ps.

Changes for the next top run (this commit):

* The partition's views carry ``max_transition`` 320 ps, the kit's limit,
  on every input pin but the clock. The slow and typical views are written
  with a 320 ps transition at every data input instead of the BUFx4
  driver; the fast view keeps the driver for its hold constraints. Against
  bank_route_I's views, setup at SS rose by 42.0 to 97.6 ps (mean 95.7 ps)
  on the 859 inputs; the fast view's constraints are unchanged.
* The top's ECO takes 20% slew margin (10 pins of F were up to 339.3 ps on
  the nets of its own buffers) and 10 ps hold margin (flat hold into the
  collector's skid buffers was 6 to 7 ps below the top's own reading).

16. Run engine_route_G
======================

The top from synthesis at commit a08134f (``make engine-grt``, then
``make engine-final``), at 14 threads, on the views of bank_route_I with
the input slew limit (section 15). The partition's fix stage ran again
first, because its script had changed by one line since it last ran
(commit d8c9006); it rerouted the same 188 nets to no violation in round
12, and the views it led to were byte for byte those of a scratch copy
written from the earlier database. The partition's sign-off ran again on
it (``signoff run signoff/dht_bank.toml -j 3 --record``): SIGNOFF PASS,
27 passed.

* Global placement, timing-driven, now saw the partition pins' limit: its
  first repair found 1,030 slew violations and 749 long wires and kept
  2,794 buffers in 1,038 nets (+7.3% of the top's cell area); its second
  found 489. The repair after placement then found 44 (86 buffers).
* Tree stage (2 min 17 s): the same trunk split (one register) and
  balance as F; 1,477 hold buffers. Tap spread 0.7 ps, skew across both
  levels 85.4 ps at SS on placement parasitics.
* Global route (1 h 56 min, against 40 min for F): 140 extra rounds to
  remove overflow, with non-default rules dropped on four clock nets, as
  in F, but each round slower; the overflow lay round the pool SRAMs' pin
  sides (x 150 to 160 um, y 90 to 117 um and 200 to 225 um: pool request
  and write data, pool read data and the new buffers). It ended with no
  overflow and 810,342 um of wire. The repair after it found 299 slew
  violations (550 buffers in 296 nets). Setup WNS -31.3 ps, on the scan
  inputs of two partitions only: in the slow view a partition's
  ``scan_in`` needs 233.9 ps of setup, and the top's path from the port
  (input delay 500 ps after the mean arrival) through a BUFx12f and
  52.4 fF of wire arrives 31.3 ps late. Every other class into the
  partitions met, the pool response paths with 0.1 ps and more.
* Route stage (about 1 h 40 min): the first route reached 0 violations
  in round 8 (15,761, 2,640, 2,088, 135, 13, 2, 2, 0). The ECO, with the
  flow's own extraction:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -40.1 ps, TNS -548.9 ps, hold WNS 5.8 ps, slew violators 15, capacitance violators 0
   [INFO FLW-0961] ECO round 1: 220 cells added or resized.
   [INFO FLW-0960] ECO after round 1: setup WNS -241.6 ps, TNS -4441.0 ps, hold WNS 9.6 ps, slew violators 134, capacitance violators 4
   [INFO FLW-0961] ECO round 2: 129 cells added or resized.
   [INFO FLW-0960] ECO after round 2: setup WNS -194.7 ps, TNS -1029.5 ps, hold WNS 9.5 ps, slew violators 24, capacitance violators 0
   [INFO FLW-0961] ECO round 3: 37 cells added or resized.
   [INFO FLW-0960] ECO after: setup WNS -80.7 ps, TNS -317.4 ps, hold WNS 10.0 ps, slew violators 2, capacitance violators 0

  Before the ECO the misses were pool response paths (-40.1 ps into
  ``u_bank1``) and one scan input (-32.4 ps). The fix stage found no
  violation and kept the route stage's database; the final stage ran
  under make (tap spread 8.2 ps, skew across both levels 92.9 ps at SS).
* The ECO's own repeaters. The worst path after round 1 (``u_bank1``'s
  ``pool_rsp_data[388]``, read on ``5_2_eco1.odb`` with its SPEF) runs
  through ``wire14578``, an ``HB1xp67`` delay cell that the round's
  ``repair_design`` placed as a long-wire repeater: it drives 24.2 fF
  at a 574.0 ps slew and takes 246.2 ps, where the path before the round
  had none. The worst path after round 3 (``u_bank2``'s
  ``pool_rsp_data[226]``, -80.7 ps, on ``5_2_eco3.odb``) has the same
  shape: ``wire14733`` (``HB1xp67``) drives 18.5 fF at 425.8 ps and takes
  208.8 ps, and the next buffer's input is one of the two slew pins left.
  The route stage and the stages from the clock tree on run with the late
  list of cells not to use, which frees the HB delay cells for hold
  repair; ``repair_design`` then takes them as buffers too. The final
  netlist of G holds 51 ``HB1xp67`` cells, 46 of them named ``wire`` or
  ``load_slew``; F's held 9, among them the ``u_passthru/wire`` cells
  whose nets made F's 10 slew pins, and the partition of bank_route_I
  holds 5 (``u_claim/wire``). The repair must not use the delay cells as
  repeaters; that change touches the ECO script of both levels and was
  not made in this run.

A partial sign-off of G, ``signoff run signoff/dht_engine.toml -j 14 --out
build/signoff/dht_engine_G --only`` with the same checks as F's (commit
a08134f), gave SIGNOFF FAIL with 16 passed:

==============  =========================================================
Check           Result
==============  =========================================================
slack           fail: setup -80.7 ps at SS (``u_pool/g_sram[0].read_data
                [226]`` into ``u_bank2/pool_rsp_data[226]``), 5 of 16,730
                endpoints, -317.2 ps in all; hold +9.8 ps
electrical      open: 2 pins over the slew limit at SS, worst
                ``place10262/A`` at 427.3 ps, on the net of ``wire14733``
clocks, lvs,    pass
routing, levels
not run         drc, ir, power, antenna and the function checks
==============  =========================================================

Against F, the partitions' inputs are now held to the slew limit by the
top's own repair and checks; the misses that are left lie on the ECO's
delay-cell repeaters and on the scan inputs' setup in the slow view.

17. Run engine_route_H (started)
================================

The top from synthesis at commit 6928340 (``make engine-grt``, then
``make engine-final``), at 14 threads, on the views of bank_route_J
(``runs/bank_eco.rst`` section 10). Against G it has three changes:

* the views of J, whose partition has no delay-cell repeater;
* the global route stage and the route ECO keep the HB delay cells for
  hold repair (``flow/eco/eco_lib.tcl``, commit 4861002): in G the ECO
  had placed 46 of them as wire and load-slew repeaters and the global
  route stage's repair 4 (``wire13931``, ``wire13938``, ``wire13957``,
  ``wire14094``), read from G's databases;
* the tree builder adds no rule of its own (``-apply_ndr none`` in
  ``flow/dht_engine/htree.tcl``, commit 6928340). In G it gave 40 rules
  of double spacing to the gated-clock roots and their first nets (82
  nets, read from G's tree database). G's global router ran 29, 30, 30
  and 30 extra rounds and then dropped the rule of one such net each
  time (``clknet_0_u_dispatch/req1_clk``, ``clknet_0_u_ingress0/port_clk``,
  ``clknet_0_u_pool/g_sram[0].input_clk``, ``u_hash1/stage1_clk``), and
  cleared its overflow 24 rounds after the fourth. Whether the rules held
  the overflow, or only lay in it, is to be read from H's global route.

The scan inputs' setup in the slow view (section 16) is not changed in H.
H's results were not in when this record was written; they go into the
run table and a section of their own.
