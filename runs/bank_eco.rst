==========================================
Partition ECO in the detailed route stage
==========================================

1. Design of the ECO
====================

Run bank_route_H met setup at global route (+8.4 ps) and missed it by
84.7 ps once the detailed route was extracted. The separate ECO stage of
commit 5c7f634 repaired that on the extracted wires, but then removed every
signal wire and routed the partition again, about 100 minutes. Two trials
of a second route on the written database in a new session counted 1.28
million (run bank_route_G5) and 674,173 (run bank_route_H) violations over
the kept wires in round 0.

Commit 4c5d093 moves the ECO into the detailed route stage itself, as
``POST_DETAIL_ROUTE_TCL`` (``flow/eco/route_eco.tcl``), for both levels. In
the stage's own session the router still holds its view of the routed
design. Its second call updates that view from the database, keeps every
net that still has its wires during its first rounds, and routes only the
nets whose wires the ECO removed. This is how the flow's own antenna repair
after detailed routing works.

The script writes the route as it was to ``5_2_drt.odb``, extracts it and
reads the SPEF for each corner, repairs slew, capacitance, setup and hold
with the ``ECO_*`` margins (5 ps, 5%), locks every cell that repair left
alone and legalizes the rest, removes the wires of every net whose
terminals or cells changed, updates their global route with
``-allow_congestion``, routes again with the stage's own arguments, and
extracts once more for the figures after the ECO.

A dry run on a copy of run H's detailed route (the second route replaced by
a stub) gave these lines:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -84.7 ps, TNS -4572.5 ps, hold WNS -0.8 ps, slew violators 23, capacitance violators 0
   [INFO FLW-0961] ECO: 74 cells added or resized.
   [INFO FLW-0962] ECO: 147 nets touched, wires of 114 removed.

2. Run bank_route_H2 to GDS
===========================

H2 is the pin strip run of commit 420d624 (placement at 60% of the sites in
a 12 um strip along the east pins, ``runs/bank_pins.rst`` section 4). Its
global route database was kept, and the detailed route stage ran at commit
4c5d093 with the ECO (``make bank-route``, 8 threads). The whole stage took
1 hour 59 minutes.

The first route reached 0 violations in round 13, after 70 minutes. Run H,
without the strip, stopped after round 15 with 54 violations beside the
first pool response pins. The counts after each round were as follows.

======  ======  ======
Round   H       H2
======  ======  ======
0       18,603  17,078
1       6,283   5,179
2       5,717   4,939
3       1,569   902
4       834     285
5       553     87
6       471     42
7       409     29
8       347     20
9       257     20
10      172     5
11      142     4
12      136     4
13      94      0
14      70
15      54
======  ======  ======

The ECO on H2's extracted route found and repaired the following.

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -69.3 ps, TNS -2971.9 ps, hold WNS -1.2 ps, slew violators 21, capacitance violators 0
   [INFO RSZ-0038] Inserted 20 buffers in 21 nets.
   [INFO RSZ-0051] Resized 41 instances: 0 up, 0 up match, 0 down, 41 VT
   [INFO RSZ-0032] Inserted 20 hold buffers.
   [INFO FLW-0961] ECO: 84 cells added or resized.
   [INFO FLW-0904] Moved 11 cells from over the SRAM row to the band.
   [INFO FLW-0962] ECO: 175 nets touched, wires of 135 removed.

The second route took 8 rounds to 0 violations (4,701, 736, 495, 77, 14, 7,
7, 0) and about 36 minutes with its pin access, against 70 minutes for the
first. The figures before and after the ECO come from the script's own
extraction, with each corner's SPEF read.

==========================  ===========  ==========
Figure                      Before ECO   After ECO
==========================  ===========  ==========
setup WNS at SS             -69.3 ps     -8.6 ps
setup TNS at SS             -2971.9 ps   -18.0 ps
hold WNS at FF              -1.2 ps      +0.5 ps
slew violators              21           22
capacitance violators       0            1
router violations           0            0
==========================  ===========  ==========

The setup paths left after the ECO end at input-side registers
(``u_ingress/first_data[71]`` -8.6 ps, ``bank_id_q[1]`` -5.8 ps,
``enable_q[2]`` -3.0 ps). The slew repair did not hold once the new nets
were routed: 22 pins are over the limit again. One ECO round was run; a
second round in the same session would need a change to the script and a
new run of the stage.

The flow's final report of this database (``make bank-final``) read setup
WNS -8.6 ps (TNS -18.0 ps) and hold WNS -2.9 ps (TNS -4.9 ps), with 31,471
instances. That report reads one SPEF for both corners. The three views were then written,
one corner a session (``make bank-abstract``). The LEF is the same file as
the one written from H2's global route for the top (``build/bank_views_H2_grt``),
since the keep-outs now cover the whole outline.

3. Patches lost to extraction
=============================

Sign-off of the route after the ECO (``signoff run signoff/dht_bank.toml
-j 6 --record``, commit 0c97780) found the routing far from the router's
own count of 0:

.. code-block:: text

   rules/Min_Area/M2 fail 15547
   rules/Corner_Spacing/M3 fail 3311
   rule/V1.M2.EN.2 fail 7644 of 'enclosure of V1 by M2 on one side : 5nm'

``extract_parasitics`` drops the router's patches from the database it runs
in, and the ECO had extracted twice in the routing session. The router's
second call then kept the untouched nets as they stood in the database,
without their patches. This is probably also why the two trials in a new
session counted over a million violations: each extracted in the session
that then routed. Commit 1b373f8 extracts in a process of its own on a
written copy. A dry run of that version on a copy of run H's route gave
the same figures as before; the full stage has not been run with it.

The ECO's database was set aside (``5_2_route_eco.odb``), and the final
stage, GDS and views were made by hand from the route as written before
the ECO (``5_2_drt.odb``, 0 router violations), with the flow's own
commands (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``
and ``make bank-abstract``). Its final report read setup WNS -69.3 ps and
hold WNS -4.1 ps, with 21 slew violations.

Sign-off of that final stage (``signoff run signoff/dht_bank.toml -j 8
--record``, commit 2124a00) gave SIGNOFF FAIL with 21 passed. The checks
that failed on the ECO database now pass, and so does hold.

==============  =========================================================
Check           Result
==============  =========================================================
routing         0 violations, no open or short
drc             0 errors in the 40 of 196 windows that the deck ran on
lvs             clean: no untapped well, short or open
ir              VDD 0.218%, VSS 0.216%
slack           setup -69.3 ps at SS (212 endpoints, ``u_claim/b_sram[1]``
                into ``u_pool_port/pool_req_data[91]``); hold +1.5 ps
electrical      21 pins over the slew limit at SS, worst 405 ps
clocks          ``u_ring_tx/ring_out_valid`` clock pin at 120.2 ps against
                60 ps, at TT only
==============  =========================================================

4. Not run or not checked
=========================

* The ECO stage with extraction in its own process has not run on a full
  route at either level.
* The ECO ran one round. The slew pins and the setup miss after it were not
  repaired again.

5. Run bank_route_H3: two rounds, extraction in its own process
===============================================================

H3 reran the detailed route stage of H2 from its kept global route, at
commit 888d14b (``make bank-route``, 8 threads): the ECO extracts in a
process of its own (commit 1b373f8), runs up to two rounds, and gives each
clock pin over 75 ps of slew at SS a buffer of its own, halfway along its
wire. The stage took 1 hour 57 minutes. The first route repeated H2's
counts round for round and reached 0 violations in round 13.

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -69.3 ps, TNS -2971.9 ps, hold WNS -1.2 ps, slew violators 21, capacitance violators 0
   [INFO FLW-0973] ECO: u_ring_tx/ring_out_valid$_SDFF_PP0_/CLK at 125.1 ps of clock slew gets eco_clkbuf_0 from clkbuf_3_1_0_clk_regs
   [INFO FLW-0961] ECO round 1: 85 cells added or resized.
   [INFO FLW-0962] ECO round 1: 177 nets touched, wires of 136 removed.
   [INFO FLW-0960] ECO after round 1: setup WNS -14.0 ps, TNS -41.3 ps, hold WNS 6.2 ps, slew violators 22, capacitance violators 1
   [INFO FLW-0961] ECO round 2: 22 cells added or resized.
   [INFO FLW-0962] ECO round 2: 44 nets touched, wires of 43 removed.
   [INFO FLW-0960] ECO after: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 6.2 ps, slew violators 5, capacitance violators 1

The second route took 8 rounds to 0 violations (4,721 in round 0), the
third 5 (929 in round 0). Round 1 again left about as many slew pins as it
found: its repair counted 21 nets and buffered 20 of them on the extracted
wires, and the routed buffers' new wires broke the limit again. Round 2
counted 12 nets and left 5 pins. Both figures are the flow's own, with the
SPEF of the script's extraction read for each corner.

6. A last ECO round in a new session: set aside
===============================================

Commit af2879b added a stage after the route stage that read the filled
route (``5_3_fillcell.odb``) in a new session, removed the fillers, ran one
round of ``route_eco.tcl`` with wider margins (slew and capacitance 20%,
setup 10 ps, hold 5 ps), refilled and wrote ``5_route.odb``. On H3 it
repaired 59 nets with 58 buffers, resized 20 cells and touched 173 nets;
the route reached 0 violations again in about 35 minutes. Its own
extraction then read:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS 4.6 ps, TNS 0.0 ps, hold WNS 6.2 ps, slew violators 5, capacitance violators 1
   [INFO FLW-0960] ECO after: setup WNS -41.2 ps, TNS -47.3 ps, hold WNS 5.7 ps, slew violators 82, capacitance violators 20

The round made every figure worse. The cause was not traced: either the
router in a new session moved wires of nets that the ECO had not touched,
or the 58 new buffers' wires came out longer than the repair's estimate.
The stage was taken out again (the commit after af2879b), ``5_route.odb``
was restored from H3's ``5_3_fillcell.odb``, and the final stage and the
views were made again with ``make bank-final bank-abstract``. The final
database is the same file (SHA-256 of ``6_final.odb``) as the one that
the first sign-off of H3 read.

7. Sign-off of run bank_route_H3
================================

``signoff run signoff/dht_bank.toml -j 6 --record`` at commit ca6d733, on
the final stage made from H3's route stage (the same ``6_final.odb`` that a
first sign-off of H3 had read at 18:17 with the same result), gave SIGNOFF
FAIL with 24 passed.

==============  =========================================================
Check           Result
==============  =========================================================
routing         0 violations, no open or short
drc             0 errors in the 40 of 196 windows that the deck ran on
lvs             clean
ir              0.212%
clocks          pass: clock slew 42.5 ps at TT (``ring_out_valid`` now has
                a buffer of its own); the pending row was removed
slack           setup -5.1 ps at SS (8 endpoints, ``req0_data[46]`` into
                ``u_ingress/first_data[46]``); hold +6.2 ps at FF
electrical      5 pins over the slew limit at SS (worst 513.6 ps at
                ``u_claim/_5574_/C2``), one at TT; the ECO's own buffer
                ``u_claim/wire8552`` drives 25.0 fF against 23.04 fF
==============  =========================================================

The flow's last extraction read setup +4.6 ps where sign-off reads
-5.1 ps: sign-off times the input paths from the port budgets at the mean
clock arrival, and the flow's SDC read in the route stage does not give
the same arrival for ``req0_data``. This was not traced further. The
partition's power is 25.45 mW and its clock latency 308.6 ps at SS.

8. Run bank_route_I: the whole partition again, three ECO rounds
================================================================

The machine was replaced between sessions, so every result was built again
from the committed files. Run I is the partition from synthesis at commit
f9c77ba (``make bank-grt``, then ``make bank-route``), at 14 threads a
run, with three in-session ECO rounds and wider repair margins (slew and
capacitance 10%, setup 15 ps, hold 5 ps). Synthesis to global route took
18 minutes and the route stage 1 hour 30 minutes.

The first route reached 0 violations in round 13 and its extraction read
the same figures as H3's (the same netlist and placement, at another
thread count):

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -69.3 ps, TNS -2971.9 ps, hold WNS -1.2 ps, slew violators 21, capacitance violators 0
   [INFO FLW-0973] ECO: u_ring_tx/ring_out_valid$_SDFF_PP0_/CLK at 125.1 ps of clock slew gets eco_clkbuf_0 from clkbuf_3_1_0_clk_regs
   [INFO FLW-0961] ECO round 1: 125 cells added or resized.
   [INFO FLW-0962] ECO round 1: 277 nets touched, wires of 220 removed.
   [INFO FLW-0960] ECO after round 1: setup WNS -14.7 ps, TNS -37.9 ps, hold WNS 5.8 ps, slew violators 37, capacitance violators 3
   [INFO FLW-0961] ECO round 2: 29 cells added or resized.
   [INFO FLW-0962] ECO round 2: 57 nets touched, wires of 55 removed.
   [INFO FLW-0960] ECO after round 2: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS 5.8 ps, slew violators 4, capacitance violators 0
   [INFO FLW-0961] ECO round 3: 2 cells added or resized.
   [INFO FLW-0962] ECO round 3: 4 nets touched, wires of 0 removed.
   [INFO FLW-0960] ECO after: setup WNS 15.2 ps, TNS 0.0 ps, hold WNS 5.9 ps, slew violators 0, capacitance violators 0

Round 1 with the wider margins added 125 cells (H3: 85) and again left
more slew pins than it found, on the routed wires of its own buffers;
round 2 took them to 4 and round 3 to none. The routes after the rounds
did not end clean: each stopped at the stage's end iteration (15) with 5,
9 and 12 violations, all in a strip under the lower right corner of the
SRAM ``g_subbank[1].u_subbank/u_sram_low`` (corner at x = 101.58 um,
y = 52.85 um; violations at x = 101.5 to 101.9 um, y = 50.2 to 52.5 um),
where round 1's buffers ``wire8202`` and ``wire8522`` stand. The stage does not count the router's last report,
so the run went on to GDS.

``signoff run signoff/dht_bank.toml -j 3 --record`` on that final stage
(commit f9c77ba) gave SIGNOFF FAIL with 23 passed:

==============  =========================================================
Check           Result
==============  =========================================================
slack           pass: setup +5.6 ps at SS, hold +5.9 ps at FF; the
                pending row has nothing left to cover
electrical      pass: no slew or capacitance pin over its limit; the
                pending row has nothing left to cover
routing         3 violations at the SRAM corner: M2 shorts between
                ``entry_copy[246]`` and ``result[248]`` and between
                ``g_subbank[0].u_subbank/net5126`` and ``net3955``, and an
                M3 spacing error between ``net5060`` and VSS
lvs             the same two shorts
clocks          pass: clock slew 42.6 ps at TT, skew 74.3 ps
ir, power       0.212%; 25.46 mW; clock latency 308.2 ps at SS
drc             0 errors in the windows that the deck ran on
==============  =========================================================

The 15 ps setup margin left +5.6 ps at sign-off where the flow read
+15.2 ps, so the gap on the input paths is again about 10 ps.

9. Fix stage on run bank_route_I
================================

Commit 18f89f0 added the fix stage (``flow/eco/route_fix.tcl``,
``mk/route_fix.mk``). ``make bank-abstract`` ran it on I's route stage at
4 threads: it read 12 violations in ``5_eco3_drc.rpt``, removed the wires
of 188 nets (14 named in the report, the rest within 1 um of a violation)
and routed them again from 2,601 violations in round 0 to none in round
12 (2,601, 487, 313, 141, 99, 84, 60, 38, 16, 11, 8, 8, 0), in 37
minutes beside the top's route stage. A scratch copy run earlier with the
same script and thread count gave the same counts round for round. The
final stage and the views were then written again; the LEF is the same
file, and the timing views moved by about 0.01 ps (the clock latency at SS
went from 308.2 to 308.7 ps).

``signoff run signoff/dht_bank.toml -j 3 --record`` on the fixed partition
(commit 18f89f0) passed every check but two, and those two failed only on
their pending rows, which had nothing left to cover:

==============  =========================================================
Check           Result
==============  =========================================================
routing, lvs    pass: 0 router violations, no short or open
slack           setup +6.9 ps at SS, hold +5.0 ps at FF; failed only on
                the pending row, which was then removed
electrical      no pin over a limit; failed only on the pending row, which
                was then removed
drc             0 errors in the windows that the deck ran on
clocks          clock slew 42.6 ps at TT, skew 74.7 ps, latency 308.7 ps
                at SS
ir, power       0.212%; 25.46 mW
==============  =========================================================

With the two rows removed, ``signoff run signoff/dht_bank.toml -j 4
--record`` on the same database gave **SIGNOFF PASS** (27 passed; not
applicable: frozen, antenna, rebuilt, levels, goals, faults, record).
It is the partition's first.

10. Run bank_route_J: the delay cells kept for hold repair
==========================================================

Run engine_route_G showed that the route ECO's ``repair_design`` took the
HB delay cells as long-wire and load-slew repeaters (runs/engine_route.rst
section 16); the partition of run I held 5 such cells (``u_claim/wire``).
Commit 4861002 added ``flow/eco/eco_lib.tcl``: once installed, it runs
``repair_design``, setup repair and power recovery with the HB cells
barred and hold repair with them free. The route ECO of both levels and
the top's global route stage install it, and the wire-removal loop that
the ECO and the fix stage each held is one procedure there. A scratch
session on G's global route database (placement parasitics, slew margin
60%) inserted no HB cell in ``repair_design`` or setup repair and 185 in
hold repair; it also resized 168 existing HB hold cells on slew-violating
nets to other buffers.

``make bank-abstract`` at commit 4861002 ran the partition's route stage
again from I's global route (the change touched no earlier stage), at 14
threads, in 58 minutes (run I: 1 hour 30 minutes, and its fix stage 37
more). The first route was I's, and so were the figures before the ECO:

.. code-block:: text

   [INFO FLW-0996] Delay cells kept for hold repair: 24 HB cells barred in repair_design and setup repair.
   [INFO FLW-0960] ECO before: setup WNS -69.3 ps, TNS -2971.9 ps, hold WNS -1.2 ps, slew violators 21, capacitance violators 0
   [INFO FLW-0961] ECO round 1: 126 cells added or resized.
   [INFO FLW-0962] ECO round 1: 279 nets touched, wires of 221 removed.
   [INFO FLW-0960] ECO after round 1: setup WNS -15.9 ps, TNS -42.2 ps, hold WNS 5.5 ps, slew violators 0, capacitance violators 0
   [INFO FLW-0961] ECO round 2: 13 cells added or resized.
   [INFO FLW-0962] ECO round 2: 28 nets touched, wires of 26 removed.
   [INFO FLW-0960] ECO after: setup WNS 8.7 ps, TNS 0.0 ps, hold WNS 5.5 ps, slew violators 0, capacitance violators 0

Against run I, round 1 left no slew pin (I: 37 and 3 capacitance pins)
and the ECO ended after two rounds. The routes after both rounds ended
with 0 violations (I: 5, 9 and 12 at the SRAM corner), so the fix stage
found nothing to route again (``Route fix: 0 violations in
5_eco2_drc.rpt``) and kept the route stage's database. The final netlist
holds 2,993 HB cells, none of them outside hold repair (I: 5). The
partition's ECO jams at the SRAM corner in runs H2 to I thus went with
the delay-cell repeaters; no other change was made between I and J.

``signoff run signoff/dht_bank.toml -j 3 --record`` on J's final stage
(commit 4861002) gave **SIGNOFF PASS**, 27 passed (not applicable:
frozen, antenna, rebuilt, levels, goals, faults, record):

==============  =========================================================
Figure          bank_route_J (run I in brackets)
==============  =========================================================
setup, SS       +5.8 ps (+6.9)
hold, FF        +5.5 ps (+5.0)
clock           latency 309.5 ps at SS, skew 75.4 ps, slew 42.6 ps at TT
IR drop         0.212% (0.212%)
power           25.46 mW (25.46)
cell area       4,248.3 um2
==============  =========================================================

The views were written again from J (``make bank-abstract``); the top's
run engine_route_H reads them.

11. Run bank_route_K: the +30 ps input minimum
==============================================

Commit 7eacf6f raised the partition's minimum input budget from -60 ps to
+30 ps after the mean arrival (``runs/engine_route.rst`` section 18, plan
section 6). The SDC is an input of synthesis, so ``make bank-final
bank-abstract`` ran the partition from synthesis, at 14 threads.

* Synthesis to global route: 16:32 to 16:53 UTC. The tree stage inserted
  1,142 hold buffers; the flow read setup +14.5 ps and hold +0.05 ps after
  global routing, with 4,117.3 um2 of standard-cell area.
* First try of the route stage (commit fb47ab6): the route ECO then read
  global-route parasitics into each round. After the first route it
  added a clock-pin buffer, and ``repair_design`` stopped with
  ``[ERROR EST-0104] inconsistent parasitics state``. Commit 1372917 took
  that change back (section 18 of the top's record names the reason for
  it; a scratch session with the edit ahead of the incremental global
  route stopped at the estimate with EST-0005 instead).
* Second try, from the saved global route (17:27 UTC). The first route
  ended clean; the ECO read:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -79.4 ps, TNS -3223.9 ps, hold WNS 1.7 ps, slew violators 23, capacitance violators 0
   [INFO FLW-0961] ECO round 1: 79 cells added or resized.
   [INFO FLW-0962] ECO round 1: 183 nets touched, wires of 135 removed.
   [INFO FLW-0960] ECO after round 1: setup WNS -13.5 ps, TNS -17.2 ps, hold WNS 0.8 ps, slew violators 1, capacitance violators 0
   [INFO FLW-0961] ECO round 2: 18 cells added or resized.
   [INFO FLW-0962] ECO round 2: 39 nets touched, wires of 0 removed.
   [INFO FLW-0960] ECO after round 2: setup WNS 10.6 ps, TNS 0.0 ps, hold WNS 5.3 ps, slew violators 1, capacitance violators 0
   [INFO FLW-0961] ECO round 3: 6 cells added or resized.
   [INFO FLW-0960] ECO after: setup WNS 14.9 ps, TNS 0.0 ps, hold WNS 5.4 ps, slew violators 0, capacitance violators 0

  The routes after the rounds did not end clean: 94, 185 and 263
  violations at the stage's end iteration, all but six of the last 263 in
  a spot at x = 83 to 85 um, y = 50 to 53 um, at an SRAM corner (shorts,
  end-of-line keep-outs and spacing on M2 to M4), as in runs H2 to I.
* Fix stage, first try: it removed the wires of 432 nets near the 263
  violations and stopped with ``[ERROR DRT-1231] Pin
  u_inflight/g_entry\[2\].copy\[203\]$_DFF_P_/D does not have access
  point``, a register at x = 91.5 um, y = 34.0 um, away from the spot.
* Second try (commit 3942410): it also removed the wires of the other
  signal nets of every standard cell that those nets reach (1,669 more)
  and stopped on the same pin.
* Third try (commit 3eae1c7): on DRT-1231 the stage removes every wire
  within the margin of the named pin's cell and routes again, up to four
  attempts. The first attempt stopped on the same pin; the second removed
  the wires of 93 nets round that cell and went on at 4 threads.

  The second attempt ran 15 iterations at 4 threads (20:09 to 21:15 UTC):
  17,059 violations after the first, 86 at the end, all at x = 84 to
  85 um, y = 50 to 52 um (45 shorts, 21 end-of-line keep-outs, 10 metal
  spacing): ``[WARNING FLW-0987] Route fix: 86 violations left after the
  route; sign-off judges them.`` The spot is the lower left corner of the
  SRAM ``g_subbank[1].u_subbank/u_sram_low`` (x = 84.864 um, y = 52.848 um),
  on its pin edge. In the 5 um square round it the route stage's database
  holds 71 standard cells, 38 of them buffers (read by a script). Runs H2
  to I jammed at the lower right corner of the same SRAM. The final
  stage and the views followed under make (final report: setup +6.2 ps,
  hold +4.7 ps, 4,123.0 um2 of standard cells against J's 4,248.3,
  utilization 52.7% against 53.6%, 29,838 standard cells). Sign-off of K
  and the top on its views were started by the run script and stopped
  within minutes at landing, so they have no result. With these
  violations K cannot pass; the cells at that corner need room before the
  route (a keep-out or padding round the SRAM corners), which is the next
  change.

12. Run bank_route_L: keep-outs below the channel mouths (stopped)
==================================================================

Commit dc04985 cut the top 12 rows of the band (3.24 um) below each SRAM
channel's mouth, from 3 um west to 3 um east of the channel, ahead of the
tap cell step, and made the moves of ``legalize.tcl`` take cells to the
first row below the cut. The aim was to keep the cells out of the spot at
the pin corner where K's ECO rounds jammed (section 11). A placement
blockage was tried first; the placement check failed on the tap cells
that stood inside it (``DPL-0004``), so the rows were cut instead. The run
went from synthesis at 14 threads, 22:32 to 23:48 UTC.

* Placement: no standard cell in the cut rows. The moves took 88 SRAM
  drivers and 167 channel cells to the rows below the cut. In 2 x 1 um
  bins those rows then held 80 to 115% of their area under the second
  channel (own script on ``3_place.odb``).
* First global route: both SRAM clock buffers took ``clknet_leaf_5_clk``,
  each chosen while the other was not yet on it. At FF the SRAM clocks came
  53 to 55 ps later than in K on global route parasitics (own script on
  both ``5_1_grt.odb``), and the flow read setup -22.2 ps and hold -24.6 ps
  with 178 hold misses. The clock stage was changed to give each buffer a
  feed of its own (FLW-0922 logs the arrivals with both in place), and the
  run went again from synthesis.
* Second global route: no overflow; setup -28.1 ps (TNS -271.1 ps), hold
  -14.2 ps with 82 misses. K read +14.5 ps and +0.05 ps here. The worst
  path is the claim stage's path from ``u_claim/b_sram[0]`` to
  ``u_pool_port/pool_req_data[90]``.
* The first detailed route was clean. The ECO then read:

.. code-block:: text

   [INFO FLW-0960] ECO before: setup WNS -140.5 ps, TNS -21924.9 ps, hold WNS -15.8 ps, slew violators 38, capacitance violators 0
   [INFO FLW-0961] ECO round 1: 190 cells added or resized.
   [INFO FLW-0904] Moved 21 cells from over the SRAM row to the band.

  The same path read -28.1 ps on global route parasitics and -138.2 ps on
  the extraction of the first route. Stage by stage, the delays of its
  long-wire stages grew by 8 to 25 ps, while their loads grew by about 8%
  (own script on ``5_2_drt.odb`` with its SPEF). Round 1's setup repair
  only resized 21 cells and swapped pins on 3. It added 57 slew buffers
  and 106 hold buffers. The route after round 1 started with 8,935
  violations and still had 450 at iteration 9. At iteration 5 they lay
  below the cut of the second channel, x = 65 to 90 um, y = 40 to 50 um.
  The jam had moved down with the cells; it had not gone.
* The run was stopped at 23:48 UTC, in round 1. The cut and the one-feed
  rule were reverted (commit fdb0829), so that K's database, with its
  inputs unchanged, could be taken up again. The one-feed rule is sound on
  its own, but with it in, K's clock stage would have to run again.

13. Run bank_route_K, fix stage: cells moved out of the spots
=============================================================

The fix stage (``flow/eco/route_fix.tcl``) now moves out the standard
cells that stand within ``ROUTE_FIX_CLEAR`` (1.5 um) of a violation in
the router's last report. The legalizer does this with temporary
blockages over the spots, and every other cell is held in place. Cells
with a clock pin stay. The moved cells' nets are then routed again with
the rest, at 12 threads (it was 4). Started 23:49 UTC on K's route stage
database and its last report (263 violations):

.. code-block:: text

   [INFO FLW-0977] Route fix: 123 of 123 cells within 1.5 um of a violation moved out, 261 nets on them.
   [INFO FLW-0988] Route fix: 499 nets near the violations, 2107 more on their cells.

The legalizer's largest move was 4.5 um.

The route ran 15 iterations at 12 threads (23:50 to 00:29 UTC): 18,398
violations after the first, 19 at the end. Unlike K's own fix stage, the
incremental global route ended with congestion (``GRT-0115``). None of the
19 was at the corner. All were M4 shorts over the two ``u_sram_low``
SRAMs, with the SRAMs' obstructions and supply bars, from wires that ran
across them (for example ``pool_data[140]`` from x = 84.864 to 101.584 um
at y = 107.0 um).

The final stage and the views followed. Sign-off (``signoff run
signoff/dht_bank.toml -j 2``, stopped after the timing groups) read:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 101 s
           fail shorts: 1 shorts: VDD to VSS to g_subbank[0].u_subbank/net5144 to g_subbank[1].u_subbank/u_sram_low/net3881
   FAIL  electrical   1 of 13 items passed, 997 s
           fail slew/func/SS: 270 pins over; worst g_subbank[0].u_subbank/u_sram_low/load_slew6484/A 1.436 ns (at most 0.32), u_claim/_5985_/B1 1.063 ns (at most 0.32)
   FAIL  slack        33 of 36 items passed, 997 s
           fail setup/func/SS: -0.51013 ns (at least 0), u_inflight/writing[2]$_SDFF_PP0_/QN to g_subbank[0].u_subbank/u_sram_low/u_macro/wd_in[15]; 339 of 11243 endpoints miss, by 18.14 ns in all

A script compared each signal net's routed length with its pins'
bounding box in both final databases. In this run 86 nets ran more than
100 um longer than their box; in K, 3 did. The longest were the write data
nets into the SRAMs: ``write_data[15]`` has 424.7 um of wire for a 62.3 um
box, and ``write_data[16]``, ``[21]``, ``[24]`` and ``net6484`` are of the
same kind. The moves freed the corner, but the 2,606 nets routed again no
longer fitted beside the kept wires in the channels. Commit e2b3515 took
the moves and the thread change back, and K's database was restored, since
it matches the committed inputs.

14. Run bank_route_K: sign-off, and a whole route tried in scratch
==================================================================

K's database was restored with its inputs unchanged, and
``signoff run signoff/dht_bank.toml -j 2 --record`` ran on it (00:50 to
01:25 UTC):

.. code-block:: text

   SIGNOFF FAIL dht_bank (not signed off): 24 passed; failed: routing, drc, lvs; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup is +6.2 ps at SS and hold +7.4 ps, and the electrical, slack,
corners, power, IR drop, gate-level simulation, mutant, bench,
equivalence and crossing groups pass. The misses are the 86 route
violations at the SRAM corner, 4 DRC errors there (2 'M4 may not bend' at
84.39 / 84.50, 50.50 um and 2 M4 spacing at 85.43, 50.99 um, in 40 of 196
windows) and 9 LVS shorts from the same spot. They are listed in
``signoff/pending``.

In a scratch session, every wire of K's route stage database was then
removed and the partition routed again as the first route is: the
partition's global route hook and arguments, then the detailed route with
15 iterations at 8 threads (01:03 to 01:45 UTC). The global route had no
overflow. The detailed route counted 16,937, 5,125, 4,911, 775, 163, 44,
19, 19 and then 0 violations. Extraction of that database and a scratch
timing script (register to register; the same script reads K's ECO round 3
with its SPEF for comparison) read:

==========================  ===========  ===========================
Figure                      K, round 3   K, routed whole
==========================  ===========  ===========================
Setup, SS                   +18.4 ps     -18.1 ps (pool_req_data[91])
Hold, FF                    +3.9 ps      -7.9 ps (u_sram_high we_in)
==========================  ===========  ===========================

So a whole route clears the corner, but it undoes part of the ECO's
repair, which was made on the rounds' own wires. It needs a repair after
it that leaves the wires in place, for example VT swaps only (``repair_timing
-sequence``), which change no footprint, and a few hold buffers. That change
is kept on the branch ``wip/fix-whole-route`` and is not on main.

A repair with VT swaps only (``repair_timing -setup -sequence vt_swap``)
was tried on the whole-routed database in a scratch session, with its
extraction read by ``read_spef``. It stopped with a segmentation fault
after its first pass. It stopped the same way with same-footprint moves
only and with a plain ``repair_timing -setup``. A session that loads the database through the flow's
``load_design`` and reads the SPEF for each corner, as the route ECO does,
stopped the same way, both with the VT-swap sequence and plainly. It read
setup -18.1 ps, TNS -31.6 ps and hold -6.1 ps before the repair, with the
partition's own SDC. Unlike the route ECO, these sessions had no global
route, and the ECO calls ``global_route -start_incremental`` before it
repairs. The next attempt should repair inside the fix stage's session,
after its global route. This was not traced further.

A last scratch session ran the partition's global route hook and
arguments on the whole-routed database. It then estimated parasitics from
that global route, read the extraction for each corner, opened the
incremental global route, and repaired setup with VT swaps only
(``repair_timing -setup -setup_margin 15 -sequence vt_swap``). It ran to
the end:

.. code-block:: text

   before: setup -18.055779094083846 hold -6.092820692416012 tns -31.59983386069598
   [INFO RSZ-0051] Resized 7 instances: 0 up, 0 up match, 0 down, 7 VT
   after vt_swap: setup 31.98197262577196 hold -6.092820692416012 tns 0.0

A VT swap keeps the footprint, so the wires and the extraction stay
valid. The hold miss is left: ``g_subbank[1].u_subbank/write_q`` to the
``we_in`` pin of ``u_sram_high`` at FF, -6.1 ps. Its path runs through
three RVT cells (``place4913``, ``_25_``, ``wire5139``), so a VT swap
cannot slow it, and it needs a downsize or a buffer. So the next fix stage
is: route whole, then in the same session repair setup with VT swaps,
then repair that hold miss with as few cell changes as possible. The
figures here are from scratch sessions, not from sign-off.

15. Run bank_route_M: the partition routed whole in the fix stage
=================================================================

The fix stage now routes every net of the route stage's database again,
from a new global route with the partition's own hook and arguments, and
then repairs on the extracted route in the same session (commit cfbd9c4,
``flow/eco/route_fix.tcl``). Run M ran it on K's route stage database at
8 threads, with every earlier stage unchanged (03:29 to 04:25 UTC, then the
final stage and the views, one corner to a session, to 04:29).

The whole route repeated the scratch route of section 14 exactly, count for
count (16,937 to 0 violations in 9 iterations). The repair then read and
changed:

.. code-block:: text

   [INFO FLW-0964] Route fix after the whole route: setup WNS -18.1 ps, TNS -31.6 ps, hold WNS -6.1 ps, slew violators 10, capacitance violators 0
   [INFO RSZ-0038] Inserted 31 buffers in 21 nets.
   [INFO RSZ-0051] Resized 6 instances: 0 up, 0 up match, 0 down, 6 VT
   [INFO RSZ-0032] Inserted 2 hold buffers.
   [INFO FLW-0965] Route fix: repair changed or added 41 cells; 75 nets touched, wires of 0 removed.
   [INFO FLW-0964] Route fix after repair: setup WNS 18.8 ps, TNS 0.0 ps, hold WNS 4.6 ps, slew violators 0, capacitance violators 0
   [INFO FLW-0987] Route fix: no violation left.

The whole route left 10 slew pins, which the scratch script of section 14
had not read, so ``repair_design`` ran as well and added 31 buffers. The
route of the touched nets took 9 iterations (3,337 to 0 violations).

Note that the stage found no wire on any of the 75 touched nets when it
removed them (``wires of 0 removed``), although the extraction just before
read every net routed. The router, which keeps its own view of the design
in the session, routed the changed nets again regardless, and sign-off
found no open and no short. Why the database held no wire for those nets
was not traced.

``signoff run signoff/dht_bank.toml -j 2 --record`` at commit d8ec366 (04:29 to 04:54 UTC)
passed every check and failed only on the three pending rows of K
(routing, drc, lvs), under which nothing failed any more. Those rows were
removed (commit c0b61cf) and the full sign-off was run again.

============================  =================  =================
Figure                        K (sign-off)       M (sign-off)
============================  =================  =================
Route violations              86                 0
DRC errors (40 of 196)        4                  0
LVS                           9 shorts           clean
Setup, SS                     +6.2 ps            +18.8 ps
Hold, FF                      +7.4 ps            +5.2 ps
Clock skew                    66.3 ps            69.1 ps
Clock slew                    n/a                39.5 ps
IR drop                       0.212%             0.218%
Cell area                     4,079.7 um2        4,086.1 um2
Wire length                   328,713 um         329,181 um
============================  =================  =================

The second run, ``signoff run signoff/dht_bank.toml -j 2 --record`` at
commit c0b61cf (04:54 to 05:29 UTC), gave the partition's sign-off:

.. code-block:: text

   SIGNOFF PASS dht_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its figures are those of the table above. DRC ran on 40 of the 196
windows that the deck draws, not on the whole die.

16. A release probe: the partition from a clean checkout
========================================================

A fresh clone of commit 28b4175 ran ``make bank-route`` at 14 threads in
a build folder of its own (06:45 to 08:09 UTC), to see whether the stages
repeat run K, whose route stage database M was built on. The stage sums
matched the main build's, except that the synthesis sum holds the
absolute path of ``flow/lib/setup.tcl``, which differs between the two
checkouts.

=====================================  ==================================
Stage                                  Against K
=====================================  ==================================
Synthesis netlist, ``1_synth.odb``     identical (file compare, SHA-1)
Floorplan and placement databases      identical (SHA-1)
Clock tree database ``4_cts.odb``      SHA-1 differs
Global route database ``5_1_grt.odb``  identical (SHA-1)
First detailed route                   same counts, 16,886 to 0 in 9
ECO rounds                             same figures, -79.4 to +14.9 ps
Router report after round 3            identical, 263 violations
Route stage database ``5_route.odb``   SHA-1 differs
=====================================  ==================================

So the route stage repeats K in every figure and in the router's report,
though two database files differ in their bytes. Where they differ was not
read. The probe then ran the fix stage (``make bank-fix``, 8 threads,
08:13 to 09:02 UTC). It repeated M count for count (16,937 to 0 and 3,337
to 0 violations, 41 cells changed) and ended at setup +18.8 ps and hold
+4.6 ps with no violation left. The probe was stopped there, before the
final stage, the views and the top, at the session's landing.

17. Probe: where the touched nets' wires go
===========================================

Sections 11 and 15 left open why the route ECO's later rounds and the fix
stage found no wire on the nets that repair had touched (``wires of 0
removed``). Scratch sessions on M's database ``5_4_fix_routed.odb`` (one
thread, SS views, 09:22 to 09:27 UTC on 2026-12-25) changed one cell,
``u_claim/place4381`` (BUFx2 to BUFx3), and read the wire of its two nets
after each step:

=====================================================  ==================
Step                                                   Wires of both nets
=====================================================  ==================
Database read: every one of 29,287 signal nets         present
``swapMaster`` in odb, no incremental route open       present
``disconnect`` and ``connect`` of the output pin       present
``global_route -start_incremental``, then the swap     present
``replace_cell``, ``estimate_parasitics``, timing      present
``repair_timing -setup -sequence vt_swap`` (no move)   present
``global_route -end_incremental -allow_congestion``    **removed**
=====================================================  ==================

So the global router's incremental update removes the detailed wires of
every net that it has marked as changed, whether the flow removes them
or not; the flow's own removal before ``-end_incremental`` is then only a
second removal, and its count says how many wires were still there at
that point. Sign-off's clean routing and LVS of M and J agree with that.
What removed them earlier in the later rounds, before the flow's count,
was not found: no step of the probe did so before ``-end_incremental``,
and the probe did not repeat a repair that moves cells on a database
routed in the same session. The messages are left as they are.
