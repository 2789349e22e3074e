=====================================================
Run record: east pins, rail vias, ECO stage, pin strip
=====================================================

1. Runs
=======

=============  =========  ====================================================
Run            Commit     What changed against the run before
=============  =========  ====================================================
bank_route_H   d317a84    east pins on every second M4 track, request pins
                          nearest the band; SRAM power grid halo 0.5 um; slew
                          and capacitance repair on global route parasitics
                          (20% margins), setup margin 10 ps; detailed route
                          up to 15 rounds
(ECO stage)    5c7f634    ``eco.tcl`` after the detailed route, run on H's
                          route
bank_route_H2  420d624    a partial placement blockage (60% of the sites) in a
                          12 um strip along the east edge, removed before
                          legalization
=============  =========  ====================================================

Each ran with ``make`` at 8 threads. H ran from synthesis in
``build/dht_bank``; H2 from synthesis in its own folder
(``BANK_BUILD=build/bank_H2``). Other runs shared the machine: the top's
detailed route (``engine_route_C``, 8 threads) throughout, and H's ECO
stage beside H2.

Two local slips are on record. After H's global route, a change of
``config.mk`` that acts only in the ECO stage made ``make bank-route``
start H again from synthesis; it was stopped within a minute, the stage
checksums were rewritten and the stage stamps touched, and the detailed
route then ran on H's own global route. The same happened once more after
commit 420d624, whose changes act only in placement. Both times the
synthesis results had already been deleted by the synthesis step's
clean-up, so synthesis was run again by hand with the same inputs
(``do-yosys-canonicalize do-yosys do-1_synth``), for the sign-off's
netlist; the stages after it were not rerun. A clean checkout reruns every
stage.

2. Pins on every second track (bank_route_H)
============================================

The floorplan put the 99 ring output pins, then the 269 request pins and
the 531 response pins on every second M4 track of the east edge: y 1.0 to
10.4, 12.5 to 38.3 and 38.4 to 89.2 um (pin lower edges, from the LEF of
H's views). The rows in the strip beside them
are unchanged.

Global routing at the clock tree stage and the stage of its own ended
without overflow. The repair on global route parasitics found 181 setup
endpoints after the tree, and ended at +10.1 ps (its margin); hold repair
there inserted 3,000 buffers after the tree and 208 more on global route
parasitics. The global route stage's report gave setup WNS +8.4 ps with
TNS 0, and hold WNS -4.4 ps over 4 endpoints. Utilization was 53.6%.
``scripts/cell_shares.py`` on the global route databases of H and of the
top run ``engine_route_C`` gave hold buffers at 7.55% of the partition's
cell area (limit under 8%) and 138 SLVT cells (0.46%).

The detailed route's counts by round were:

=====  ==========  =====  ==========  =====  ==========
Round  Violations  Round  Violations  Round  Violations
=====  ==========  =====  ==========  =====  ==========
0      18,603      6      471         11     142
1      6,283       7      409         12     136
2      5,717       8      347         13     94
3      1,569       9      257         14     70
4      834         10     172         15     54
5      553
=====  ==========  =====  ==========  =====  ==========

Run G had stalled near 1,200 after round 8; H went on falling, and ended
at 54 after the 15 rounds allowed (100 minutes). All 54 lie at x 130 to
135 um, y 35 to 65 um, beside the first 250 response pins: 20 on M2, 15 on
M4, 14 on M3, five on vias. The cell area per 5 um square of the global
route database there was 87 to 104% of the square, against 50 to 60% in
the band, and the squares held pool port and ring transmitter cells and
the pins' input buffers. That is what H2 changes.

3. Routed timing and the ECO stage
==================================

A trial of ``eco.tcl`` on run G5's detailed route (5_2_route.odb, 1,416
violations) read setup WNS -89.1 ps and 167 slew violators from its own
RCX extraction, as G5's sign-off had. Repair inserted 179 buffers for 135
slew nets, resized 47 cells (45 of them to a faster Vt) and reached setup
+5.1 ps, and inserted 110 hold buffers and reached hold +5.0 ps. Its
router, run on the kept wires of every other net, routed every net again
over them and counted 1.28 million violations at 80% of round 0, so the
trial was stopped. The stage now removes every signal wire after repair,
routes globally again with the flow's settings and runs the detailed
router from its guides.

On H's detailed route the stage read setup WNS -84.7 ps (TNS -4,526 ps),
hold WNS -5.3 ps and 23 slew violators. The setup misses run from the
claim stage into the in-flight entries' copies (``copy[238]``, three
entries), the paths that global route parasitics had put at +8.4 ps.
Repair inserted 25 buffers for 25 slew nets, resized 18 cells (all to a
faster Vt) for setup +5.3 ps, and inserted 10 hold buffers.

The stage then removed the wires of all 30,940 signal nets, routed
globally again and ran the detailed router, whose counts were 18,191,
6,001 and 5,665 after rounds 0 to 2, against 18,603, 6,283 and 5,717 in
H's own route: a second full route of about 100 minutes. It was stopped
there, so that the partition's final stage and views, and with them the
top's final stage, could run in this session. H's final stage, GDS and
views were then made by hand from the detailed route without the ECO
(``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds`` and the
three one-corner abstract runs), so they carry the -84.7 ps setup miss.

A trial of an incremental route was run on a copy of H's route: repair as
above, ``global_route -start_incremental`` before it and
``-end_incremental`` after legalization, the wires of the 80 nets on the
57 touched cells removed, and the guides of the other 30,860 routed nets
cleared. The router then took 4,516 guides and assigned only about 3,200
wires to tracks, but counted 674,173 violations at 30% of round 0, so the
kept wires without guides were not kept as routed. It was stopped. The
stage keeps its full route.

4. Lower density beside the pins (bank_route_H2)
================================================

H2 ran from synthesis with commit 420d624. The placer's log shows the
strip, x 125.05 to 137.05 um and y 1.08 to 91.26 um at 60% of the sites,
and its removal before legalization. In the legalized placement the cell
area per 5 um square was 28 to 46% at x 125 to 130 um and 18 to 41% at x
130 to 135 um, over y 5 to 95 um; in run H's global route database the
squares at x 130 to 135 um and y 40 to 65 um held 96 to 104%. (H2's figure
is before the clock tree and its hold buffers, H's after them.)

At its global route stage there was no overflow, setup WNS was -4.3 ps
(TNS -4.6 ps) and hold WNS -4.9 ps. Its detailed route was stopped in
round 0 (8,202 violations at 70% of the round), to leave the machine to
the top's detailed route and H's ECO stage, so whether the strip clears
the 54 violations of run H is not known.

5. Sign-off of run H
===================

``signoff run signoff/dht_bank.toml -j 4 --record`` on H's final stage
(commit 5cafc10) gave SIGNOFF FAIL with 20 passed (21 minutes):

==============  =============================================================
Check           Result
==============  =============================================================
placement       passes once its pending row goes; a run of placement and ir
                alone (``--only placement,ir``, own ``--out``) then passed
ir              passes once its pending row goes (same run)
routing         54 violations, all at x 130 to 135 um, y 35 to 65 um
drc             2 M4.AUX.3 (M4 bend) at (131.82, 60.48) um, in 40 of 196
                windows
lvs             9 shorts there; no untapped well
slack           setup -84.7 ps at SS (255 endpoints, claim state into the
                in-flight copies); hold -8.9 ps at FF (9 endpoints,
                ``rsp_credit`` into ``u_rsp``)
electrical      23 pins over the slew limit at SS, worst 380 ps
equiv, gatesim  pass (equiv on the netlist of the synthesis rerun by hand)
others          grid, size, structure, design, crossings, rtl, macros,
                bench, parasitics, corners, mutants, coverage, clocks, sdc,
                constrained, exceptions and power pass
==============  =============================================================

6. Not run or not checked
=========================

* The ECO stage has not run to its end on any run; its repair figures are
  those before its second route.
* H2's detailed route, ECO, final stage and sign-off were not run.
* The scan shift check was not run on H's routed netlist (it ran on G5's).
* H's sign-off ran the DRC deck on 40 of the 196 windows, as it draws
  them; the other windows were not checked.
* The views of H's final stage were not used to rebuild the top; the top
  of run engine_route_C was built on the views of H's global route.
