=====================================
Run record: release runs
=====================================

1. Release run 1: ``make signoff`` from a clean checkout of 550e483
===================================================================

A fresh clone of main at commit 550e483 ran ``make signoff`` once, in a
build folder of its own that started empty, with ``FLOW_HOME`` set and
nothing else (2026-12-25, 09:21:36 to 13:52:25 UTC, 4 h 31 min, exit
code 0). The flow inputs of both levels at that commit are those of runs
``bank_route_M`` (cfbd9c4) and ``engine_route_J`` (41dbc49); the commits
between them touch documents and records only. The run's last line:

.. code-block:: text

   make signoff: 0 of 5 steps failed

Steps and times, read from the log's stamps and the files' times:

===============================================  ===================  =========
Step                                             UTC                  Minutes
===============================================  ===================  =========
Partition, synthesis to global route             09:21:36 - 09:38:39  17
Partition route stage (route and three ECO       09:38 - 11:13:20     95
rounds), 14 threads
Partition fix stage, 8 threads                   11:13 - 12:14:58     62
Partition final stage and three views            12:15 - 12:17:59     3
Top, synthesis to final stage                    12:18:26 - 13:18:20  60
Four-state and scan shift checks                 13:18 - about 13:28  10
``signoff run signoff/dht_bank.toml``            to 13:33:50          about 6
``signoff run signoff/dht_engine.toml``          13:33:50 - 13:48:21  15
``make own-checks``                              13:48:24 - 13:52:25  4
===============================================  ===================  =========

The sign-off steps ran with ``signoff``'s own core count, as the Makefile
calls them; runs M and J used ``-j 2`` and ``-j 14``.

Results
-------

.. code-block:: text

   FOUR-STATE PASS dht_engine: control outputs known in cycles 1 to 600, ready from cycle 277
   FOUR-STATE PASS dht_bank: control outputs known in cycles 2 to 600, sweeping in cycles 2 to 261, idle from cycle 262
   SCAN-SHIFT PASS dht_bank: chains 0 to 3
   SCAN-SHIFT PASS dht_engine: chains 0 to 19
   SIGNOFF PASS dht_bank: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS dht_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   FLAT-TIMING PASS
   CLOCK-TARGETS PASS
   CELL-SHARES PASS
   own checks: 0 of 3 failed
   make signoff: 0 of 5 steps failed

The lock check was not applicable in the clone, because it compares the
limits with a folder beside the project's root that the clone's folder
does not have ("nothing was compared"). The limit files in the clone are
those of main, on which the sign-offs of M and J passed the lock check.

Against runs M and J
--------------------

The results were compared file by file with the main build, which holds
runs M and J:

===============================================  =====================================
Result                                           Against M and J
===============================================  =====================================
Partition synthesis, placement and global route  identical (SHA-1 of the databases)
databases
Partition netlist, DEF, LEF, three Liberty       identical (file compare)
views
Partition SPEF and GDS                           identical but for their date records
Partition figures of the fix stage               identical: -18.1 ps and -6.1 ps after
                                                 the whole route, 31 buffers, 6 VT
                                                 swaps, 2 hold buffers, +18.8 ps and
                                                 +4.6 ps after repair, no violation
Top synthesis database, netlist, DEF, SPEF       identical (SPEF but for its date)
Top route ECO                                    identical: -70.8 to +12.9 ps, one
                                                 round, 31 slew pins to 0
Sign-off figures, both levels                    identical in every figure of
                                                 ``report.json`` but the RTL
                                                 simulation's run time
Flat timing, clock targets, cell shares          identical (tables of the own checks)
===============================================  =====================================

The partition's route and final databases (``5_route.odb``,
``6_final.odb``) differ from M's in their bytes, as the probe of
``runs/bank_eco.rst`` section 16 found for two of K's; where they differ
was not read, since every view written from them matches.

So the whole sign-off of both levels, from an empty build folder, gives
the results on which the README's status rests: setup +18.8 ps and hold
+5.2 ps in the partition, setup +10.6 ps and hold +9.3 ps at the top,
flat timing +2.7 ps (the input ``rst_n``), skew 85.2 ps, tap spread
5.3 ps and insertion 530.5 ps across the hierarchy, hold buffers 3.56% and
SLVT 0.46% of the whole.

Not done in this run: ``make ci`` and ``make proofs`` (CI runs both), the
protocol models (``make model``), and a second draw of sign-off's sampled
DRC windows and mutants (``--seed``).
