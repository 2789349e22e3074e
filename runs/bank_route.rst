======================================
Run record: partition clock tree and global route
======================================

1. Runs
=======

Both runs took the partition from synthesis through the clock tree and
global routing with the committed flow (``make bank-grt``, 8 threads), on
the 138.024 um outline. Timing is at SS and FF with placement parasitics
at the clock tree stage and global route parasitics after it.

============  ========  ===========================================================
Run           Commit    Flow
============  ========  ===========================================================
bank_route_E  c562ff5   as committed before this record
bank_route_F  5310e7e   SRAM write data drivers moved to the band; SRAM clocks fed
                        at the median register arrival
============  ========  ===========================================================

======================================  ==============  ==============
Figure                                  bank_route_E    bank_route_F
======================================  ==============  ==============
Cells after global routing              31,079          30,890
Standard cell area, um2 (global route)  4,243.7         4,226.6
Utilization (global route)              53.4%           53.3%
Hold endpoints before repair            1,623           1,398
Hold buffers inserted (clock tree)      2,968           2,784
Global route overflow (M2 / M4 / M5)    553 (543/9/1)   3 (0/3/0)
SRAM clock arrival, SS                  338 and 384 ps  280 and 281 ps
Register clock median, SS               282 ps          280 ps
Setup WNS / TNS, SS (global route)      -140 / -4,968   -145 / -24,722
Hold WNS, FF (global route)             -43.6 ps        -13.7 ps
Setup violating endpoints (GR)          185             625
======================================  ==============  ==============

2. What the runs showed
=======================

Overflow. Of the 553 overflows of run E, 510 sat at gcells with no M2
capacity over the east SRAM of the second pair (x 80 to 110 um, y 50 to
90 um). Timing-driven global placement had put 66 repair buffers on SRAM
write data in the east column, beside the pins they drive, so their wires
to the SRAM pins on the channel side crossed the SRAM, where M1 to M4 are
blocked. ``move_sram_drivers_to_band`` in ``flow/lib/legalize.tcl`` moves
each driver of an SRAM input that lies in the column above the band to the
top row of the band below the middle of its pins, after global placement.
Run F moved 70 and global routing ended with 3 overflows on M4.

SRAM clocks. In run E each SRAM clock buffer was fed from the level above
the nearest register leaf, 96 um and 50 um away, and the SRAMs were clocked
55 to 100 ps after the register median. Their read data runs through the
claim logic to the pool port and in-flight registers, so 148 of the 185
violating endpoints started at an SRAM (worst -140 ps). Each buffer is now
fed from the free-running clock net that brings its SRAMs nearest the
median register arrival (``attach_macro_clock_pins`` in
``flow/lib/clock.tcl``, which tries every such net with placement
parasitics).

Setup. With the SRAMs on time, the worst paths of run F start at claim
stage registers and end in the in-flight table (317 endpoints), the pool
port (238) and the claim stage itself (26), with the worst at -145 ps.
These are logic depth misses of the claim compare and select logic, not
clock skew. Neither the RTL nor the synthesis settings were changed for
them. About 30 further endpoints are pool response inputs into the pool
port, which miss by a few ps against their input budget.

3. Not run or not checked
=========================

The endpoint classes above come from a script run on the saved global
route database (``find_timing_paths`` with one path an endpoint), not from
sign-off. The detailed route of run F was started after this record; its
result is in the run table when it finished in the same session.
