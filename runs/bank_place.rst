======================================
Run record: partition placement
======================================

1. Run
======

The partition was built from commit 7669ac2 through synthesis, floorplan,
power grid, global and detailed placement, with scan flops swapped in after
the floorplan and four chains stitched by location after global placement
(``make bank-place``, 8 threads). Timing is at SS with 5% derates, a 10%
derate on the SRAMs, 40 ps of setup uncertainty and an ideal clock.

The results are listed below.

=====================================  ==========================
Figure                                 Value
=====================================  ==========================
Cells after synthesis                  24,903 (5,327 flip-flops)
Utilization (cells, taps, SRAMs)       55.4%
WNS / TNS after global placement       +81.8 ps / 0
WNS / TNS after detailed placement     +77.3 ps / 0
Threshold voltage mix                  LVT 48%, RVT 52%, SLVT 0%
Scan chains                            4, of 1,331 to 1,332 flops
Floorplan and scan check               14 of 14 passed
=====================================  ==========================

The worst path starts at a sub-bank SRAM (240 ps clock-to-output with the
derate) and ends in an entry copy, through the read mux, the key compare,
the slot-hit reduction and a fan-out of 29 and 19 loads into the bucket
update mux::

    startpoint  g_subbank[0].../u_macro (fakeram_256x128)
    endpoint    u_inflight/g_entry[0].copy[221]
    slack       77 ps

2. Congestion
=============

Global routing of the placed database, for a first look, did not converge::

    [WARNING GRT-0115] Global routing finished with overflow.
    overflows after 10 rounds: 16,041       WNS with routing parasitics: -344 ps

The cause is the floorplan of the partition at M1 to M5. Inside the
partition nothing crosses an SRAM horizontally: the SRAMs block M2 and M4,
M5 runs vertically and M6 belongs to the top. The two SRAM channels and the
east column therefore meet only through the 46 um south band. The placer
does not know this and puts the in-flight entries and the claim stage in the
east column, so the read data of the west SRAMs (for example from x = 32 um
to x = 98 um) detours over the band.

The attempts are listed below.

==============================================  ==========  ==============
Attempt                                         Overflow    WNS at route
==============================================  ==========  ==============
1 um macro halo                                 27,100      -284 ps
7.2 um halo, no rows in the channels            16,041      -344 ps
fence for the pool port in the east column      8,700       -21 ps
  (experiment, placement only)
same fence, whole flow                          74,000      not read
placement blockages over the channels           failed      DPL-0036
fences over the channels                        failed      GPL-0304
==============================================  ==========  ==============

The 7.2 um halo is kept. The routing of the partition is open and is the
first task of the next milestone: a pin and SRAM plan that keeps the
claim-stage logic next to the SRAM pins, or region constraints that work in
this tool version.

3. Clock tree trial
===================

A first clock-tree run on an earlier netlist showed 5,686 hold violations
before repair (worst -188 ps), on scan inputs and on the -100 ps minimum
input budget. Hold repair stopped at its buffer limit (RSZ-0060) after
5,888 buffers. The SRAM clock pins were still on the register tree's macro
branch, and the clock wires were estimated at the platform's default
resistance. Both are next to change.

4. Not checked
==============

Routing, detailed routing, the clock tree and any extracted timing were not
run to completion. The abstract is taken from the placed stage, so its
timing views carry no clock latency.
