======================================
Run record: partition congestion study
======================================

1. Runs
=======

Each experiment ran the whole placement flow of the partition on a copy of
the flow of commit 7669ac2, then ten rounds of global routing, as in the
placement record. The copy reproduced the committed result exactly (16,041
overflows, -344 ps). The flow in the repository was not changed, and no
experiment went past global routing.

2. Cause
========

The SRAM LEF blocks M1 to M4 over the whole macro, M3 included, and M5 over
an SRAM runs only vertically, so the SRAM row is closed to every horizontal
wire. Each 14.4 um channel carries 522 nets (two SRAMs of 267 pins, 11
shared) against 401 M3 and 282 M5 tracks clear of the straps, 512 after the
derate. In the committed run 95% of the overflow lies over the SRAMs, in
cells of zero capacity, from wires that could not detour:

* the claim stage and the in-flight entries are placed in the east column;
* repair buffers on SRAM nets land over the row-less SRAM area, and
  legalization moves them to the nearest row, the west edge of the east
  column behind the SRAMs (366 cells in one run).

Pairing the SRAMs by sub-bank adds to it. Each claim gate combines bit i
of both sub-banks and each write data bit drives both, so with one pair per
sub-bank about 768 wires run between the two channels along the top of the
band. Pairing by bucket half (both SRAMs of bits 255:128 in one pair, both
of bits 127:0 in the other) keeps each bit in one channel.

3. Results
==========

The main attempts are listed below. Overflow and WNS are after ten rounds
of global routing.

====  ====================================================  ========  =========
Run   Change                                                Overflow  WNS (ps)
====  ====================================================  ========  =========
P0    committed flow                                        16,041    -344
P1    region for claim and entries in the south band        31,308    -128
P7    rows in the channels and that region                  19,651    -130
P9    P1, and cells over the SRAM row moved down to the     21,941    -101
      band before legalization
P12   pairs by bucket half, and the move, no region         5,784     -226
P13   P12 and a region at the inner end of the band         6,130     -112
P15   P13 with request pins west of the clock pin and       3,369     -117
      response, configuration and scan pins east of it
P18   P15 and a 12 um halo east of the SRAMs                1,746     -134
V1    P15 as a patch, whole flow                            3,891     -85
V2    V1 and a 12 um halo east of the SRAMs                 2,651     -98
====  ====================================================  ========  =========

Wider channels changed nothing while the claim stage sat in the east
column. Rows in the channels cannot be combined with a region in this tool
version: soft or partial blockages made global placement diverge (GPL-0305),
and a region for each channel held too few cells (GPL-0304). A lower
routing derate on M3 and M5 removed only 10% to 15% of the overflow. A
derate over the channels alone came out at about fifty times the expected
capacity (GRT-0064 on a box in database units), which is a tool fault that
was not pursued.

4. Outcome
==========

No attempt routed without overflow, and none reached -60 ps at global
route. The best, V2, pairs the SRAMs by bucket half, moves the request pins
west of the clock pin and the response, configuration and scan pins east of
it, keeps the claim stage and the entries in a region at the inner end of
the south band, moves cells stranded over the SRAM row down to the band
before legalization, and widens the halo east of the SRAMs to 12 um. Its WNS
after placement is -0.8 ps, against +77 ps for the committed flow. It is not
applied, because pairing by bucket half departs from the floorplan of the
plan (one pair per sub-bank), which needs a review of its own, and because
it does not route yet. The next candidates are the pool data pins at the low
end of the east edge, and an outline grown eastward by 5 to 10 um.

5. Not checked
==============

The clock tree, the repair loop of the global routing stage, detailed
routing and a larger outline were not run.
