======================================
Run record: ring starvation
======================================

The ``ring_wait`` run sends local updates to three buckets of one sub-bank
in every cycle while a ring insert for the same sub-bank waits. Before the
fix the insert was answered only when the update stream ended, about 285
cycles later, against a bound of 180 stream operations::

    BENCH FAIL: request 0x... (ring insert) not answered within its bound

A trace showed that the ring head had a free entry, so the starvation count
of rule 9 stayed at zero, while the local write-backs took the sub-bank port
ahead of the ring head's read in every cycle. The count now runs in every
cycle in which the ring head cannot issue (``rtl/bank/dht_issue.sv``, commit
c6ee84e).

==================  ==========  ==========
Run                 Before      After
==================  ==========  ==========
ring_wait           FAIL        PASS
other 11 runs       PASS        PASS
ops_per_cycle       1.991       1.991
==================  ==========  ==========
