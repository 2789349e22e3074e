=========================================
Run record: in-flight entries and size
=========================================

The partition was synthesized with the flow's own synthesis step (Yosys,
ASAP7 at the slow corner, LVT and RVT, hierarchy kept) at 2, 3, 4 and 6
in-flight entries, and the workload and hot-bucket runs of the testbench were
run at each count. Cells are standard cells after synthesis, counted by
``scripts/cells_by_unit.py`` on ``1_synth.odb`` (ties and buffers included,
the four SRAMs not).

The results are listed below.

=========  =======  ===========  ==============  ===================
Entries    Cells    Entry cells  ops_per_cycle   hot_bucket_interval
=========  =======  ===========  ==============  ===================
2          23,674   1,963        1.552           2.000
3          24,899   3,028        1.976           2.000
4          25,873   3,937        1.991           2.000
6          28,485   6,145        not run         not run
8          not run  not run      1.990           2.000
=========  =======  ===========  ==============  ===================

The fixed part of the partition (queues, claim, pool port, counters) is
about 21,700 cells, so no setting reaches the estimate of 22,000. Two entries
come nearest, but their throughput of 1.552 misses the 1.8 operations per
cycle that the limits hold, which the requirements relax to 1.5 only at two
entries. Three entries are the nearest setting that meets 1.8, at 1.976, and
all twelve testbench runs pass at three entries. ``INFLIGHT_ENTRIES`` is
therefore 3 by default.

The largest units against the plan are the input queue (5,556 cells against
2,000), which holds eight 104-bit operations with two write ports, and the
claim stage (3,850 against 2,500). Both are sized by their function, not by
an option.
