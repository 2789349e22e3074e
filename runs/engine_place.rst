======================================
Run record: top-level placement
======================================

1. Runs
=======

The top was synthesized with the four partitions as black boxes from the
partition abstract, floorplanned with the partitions at R0, MY, R180 and MX
around the central cross, and placed (``make engine-place``, 4 threads).
Timing is at SS with 5% derates, a 10% derate on the pool SRAMs, 40 ps of
setup uncertainty and an ideal clock.

The runs that decided the settings are listed below. Runs A to D were made
on scratch copies of the flow before it was committed, A and B on a stub of
the partition view, C and D on the 4-entry partition abstract. Run E is the
committed flow at commit 7669ac2 on the 3-entry abstract.

=====  ==========================================  ====================
Run    Change                                      WNS at SS (placed)
=====  ==========================================  ====================
A      stock settings                              -275 ps
B      no adder map, LVT allowed beside RVT        +98.6 ps
C      partition abstract                          +114.5 ps (-333.6 ps
                                                   in the flow's view)
D      scan enable timed as a static enable        +111.9 ps
E      committed flow, 3-entry partition           +113.3 ps, TNS 0
=====  ==========================================  ====================

In run A the 32-bit counters and the hash were built as slow chains of the
kit's adder cells. Without the adder map, Yosys builds them from gates, and
the hash stage met timing with LVT cells allowed. In run C the flow timed the
scan enable tree to 6,400 scan flops at 800 MHz and reported -333.6 ps. In
the flow's view only, the scan enable now has a multicycle of 8 for setup
and 7 for hold. ``scan_en`` is held at 0 in the functional mode and changes
only in scan shift, whose period is 10 ns, eight functional cycles, so the
multicycle is true in both modes. Sign-off holds ``scan_en`` by case
analysis and never reads this branch.

2. Results of run E
===================

The worst path runs from the ingress skid count (fan-out 36) through the
seed XOR and shift and about five levels of the hash's carry-save tree::

    startpoint  u_ingress1/skid_count[0]
    endpoint    u_hash1/stage1_sum[30]
    slack       113 ps

The cells of run E by unit are listed below, counted by
``scripts/cells_by_unit.py`` on the placed database.

==============  ======  =====
Unit            Cells   Plan
==============  ======  =====
u_pool          6,244   4,500
u_collect       5,289   1,500
u_passthru      2,517   1,400
u_csr           2,095   1,200
u_hash0, 1      3,491   3,600
u_ingress0, 1   1,866   1,800
u_dispatch      725     1,500
u_reset         27      none
top buffers     2,498   none
Total           24,752  16,000
==============  ======  =====

The collector is the largest miss, because four partitions with four skid
slots of 96 bits each need 1,536 flip-flops on their own. The top stays
under its ceiling of 32,000.

3. Not checked
==============

The partition abstract is taken from the placed partition with an ideal
clock, so paths that leave a partition look about 1 ns better than they are
and are not judged by this run. No clock tree, routing or extraction was
run at the top. Global routing on an earlier top placement finished with
no overflow after 16 extra rounds.
