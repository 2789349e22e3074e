=======================================
COIBA-DHT engine: integration notes
=======================================

1. Block
========

``dht_engine`` is a hardened top-level block with its own power mesh on M8
and M9 and signal routing on M1 to M7. It contains four instances of the
hardened partition ``dht_bank`` and two pool SRAMs. The chip sees only the
top's ports, which are specified in the interface specification.

2. Hand-off views
=================

The views below are built by ``make`` from the committed sources, and
``make signoff`` builds all of them. None of them is committed; the layout
pictures in ``doc/images`` are drawn from the routed databases.

==========================================  ==================  ==================================================
View                                        Target              Location
==========================================  ==================  ==================================================
Partition abstract (LEF)                    ``bank-abstract``   ``build/dht_bank/results/dht_bank.lef``
Partition Liberty, slow, typical and fast   ``bank-abstract``   ``build/dht_bank/results/dht_bank_{slow,typ,fast}.lib``
Partition database, GDS, netlist            ``bank-final``      ``build/dht_bank/results/6_final.{odb,gds,v}``
Top database, GDS, netlist, SDC             ``engine-final``    ``build/dht_engine/results/6_final.{odb,gds,v,sdc}``
Extracted parasitics, SS, TT and FF         ``signoff``         ``build/signoff/{dht_engine,dht_bank}/parasitics``
Partition budgets                           (source)            ``constraints/dht_bank.func.sdc``
Top constraints, functional and shift       (source)            ``constraints/dht_engine.{func,shift}.sdc``
H-tree script                               (source)            ``flow/dht_engine/htree.tcl``
==========================================  ==================  ==================================================

Each partition Liberty view is written in a session of its own, with only
its corner loaded, from the committed partition SDC without a driving cell
on the clock pin. The slow and typical views are written at a 320 ps
transition on every data input, the kit's slew limit, and the fast view at
the SDC's BUFx4 driver. Every input pin but the clock carries a 320 ps
``max_transition``.

3. Placement at the chip level
==============================

The request and response channels face the NoC router on the west edge.
Clock, reset, scan and the pass-through bus input are on the north edge,
and the pass-through bus output is on the south edge. The block's port
budgets assume a BUFx4 driver and a 5 fF load at every port, with input
delays of 500 ps (690 ps for ``hif_tx_in``) and output delays of 560 ps
(625 ps for ``hif_tx_out``) after the mean clock arrival at the block's
registers.

4. Clock, reset and scan
========================

``clk`` is the only clock. ``rst_n`` is synchronous and needs no minimum
pulse width, because the block stretches any low sample to at least 16
cycles. After reset the block empties its table before it raises ready.
The edge on which the first request can transfer is given in section 7
(Reset) of the interface specification. The twenty scan chains start and
end at the north edge. In scan shift ``scan_en`` is held at 1, and a reset
must follow a shift.

5. Power
========

The block's supply mesh is on M8 and M9 and must be fed from bumps above it.
The 2% static drop limit per rail is used up inside the block, with 1.5% at
the top level and 0.5% inside each partition, so the bumps must sit on the
M9 straps without further drop between them. The SRAMs are counted at 3 mW each for the 16 partition macros and
5 mW each for the two pool macros.
